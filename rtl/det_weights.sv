// Weight store and weight registers

module det_weights #(
  parameter int N_HIDDEN = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     copy_start,
  input  logic [4:0]               copy_set,
  output logic                     copy_busy,
  output logic [4:0]               set_in_place,

  input  logic                     wmem_req,
  input  logic                     wmem_write,
  input  logic [7:0]               wmem_row,
  input  logic [1:0]               wmem_lane,
  input  logic [3:0]               wmem_strobe,
  input  logic [31:0]              wmem_wdata,
  output logic                     wmem_ack,
  output logic [31:0]              wmem_rdata,

  output logic [66*N_HIDDEN-1:0]   w_hidden,
  output logic [96*N_HIDDEN+95:0]  w_output
);

  localparam int ROWS = 10;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ,
    OP_WAIT,
    OP_MERGE
  } op_state_t;

  // Find set-vector bit of an output-layer weight bit
  // Hidden-layer weight bit b is set-vector bit b.
  function automatic int output_source(int index);
    int m;
    int j;
    m = index / (6 * (N_HIDDEN + 1));
    j = (index % (6 * (N_HIDDEN + 1))) / 6;
    if (j == N_HIDDEN)
      j = 7;
    return 6 * (77 + 8 * m + j) + index % 6;
  endfunction

  // Check that a row feeds any register
  function automatic bit row_used(int row);
    bit used;
    used = 1'b0;
    if (row * 128 < 66 * N_HIDDEN)
      used = 1'b1;
    for (int b = 0; b < 96 * N_HIDDEN + 96; b++)
      if (output_source(b) / 128 == row)
        used = 1'b1;
    return used;
  endfunction

  logic            copy_pending;
  logic            copy_go;
  logic [ROWS-1:0] copy_onehot;
  logic            copy_active;
  logic            row_ready;
  logic [ROWS-1:0] read_mask;
  logic [ROWS-1:0] stage1_mask;
  logic [ROWS-1:0] stage2_mask;
  logic [4:0]      base_set;
  logic [7:0]      copy_row;
  logic [4:0]      copy_set_q;
  logic            copy_reading;
  logic            copy_gclk;
  logic            state_gclk;

  op_state_t       op_state;
  logic            op_accept;
  logic            op_gclk;
  logic [7:0]      op_row;
  logic            op_bank;
  logic            op_upper;
  logic            op_write;
  logic [7:0]      op_mask;
  logic [63:0]     op_wdata;
  logic            rdata_gclk;

  logic [1:0]      bank_ce;
  logic [1:0]      bank_we;
  logic [7:0]      bank_addr;
  logic [63:0]     bank_wdata [2];
  logic [63:0]     bank_rdata [2];
  logic [127:0]    row_data;
  logic [ROWS-1:0] row_gclk;

  // Start copy when no access holds the banks
  // Between copies copy_row holds the first row of the selected set, so the
  // falling-edge address registers see only a multiplexer of registers.
  // row_ready marks that it has been reloaded since the last copy.
  assign copy_go = (copy_start | copy_pending) & (op_state == OP_IDLE) & ~copy_active & row_ready;
  assign copy_reading = copy_go | copy_active;
  assign read_mask = copy_go ? ROWS'(1) : copy_onehot;
  assign copy_busy = copy_pending | copy_active | (|stage1_mask);

  // Gate the copy registers
  // Between copies they only reload copy_row and base_set, which change once
  // after a copy (row_ready low) and when the selected set changes.
  det_clock_gate copy_gate (
    .clk         (clk),
    .enable      (copy_start | copy_busy | (|stage2_mask) | ~row_ready | (copy_set != base_set) | rst),
    .test_enable (scan_en),
    .gclk        (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (rst) begin
      copy_pending <= 1'b0;
      copy_onehot <= '0;
      copy_active <= 1'b0;
      copy_row <= '0;
      row_ready <= 1'b0;
      base_set <= '0;
      copy_set_q <= '0;
      stage1_mask <= '0;
      stage2_mask <= '0;
      set_in_place <= '0;
    end else begin
      copy_pending <= (copy_start | copy_pending) & ~copy_go;
      row_ready <= ~copy_go & ~copy_active;
      if (copy_go) begin
        copy_onehot <= ROWS'(2);
        copy_active <= 1'b1;
        copy_row <= copy_row + 8'd1;
        copy_set_q <= base_set;
      end else if (copy_active) begin
        copy_onehot <= copy_onehot << 1;
        copy_active <= ~copy_onehot[ROWS-1];
        copy_row <= copy_row + 8'd1;
      end else begin
        copy_row <= {copy_set, 3'b000} + {2'b00, copy_set, 1'b0};
        base_set <= copy_set;
      end
      stage1_mask <= read_mask;
      stage2_mask <= stage1_mask;
      if (stage2_mask[ROWS-1])
        set_in_place <= copy_set_q;
    end
  end

  // Accept access between copies
  assign op_accept = (op_state == OP_IDLE) & wmem_req & ~wmem_ack & ~copy_start & ~copy_busy & ~copy_go;

  always_ff @(posedge clk) begin
    if (rst)
      wmem_ack <= 1'b0;
    else
      wmem_ack <= (op_state == OP_MERGE);
  end

  // Hold the access state while idle
  det_clock_gate state_gate (
    .clk         (clk),
    .enable      (op_accept | (op_state != OP_IDLE) | rst),
    .test_enable (scan_en),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (rst) begin
      op_state <= OP_IDLE;
    end else begin
      case (op_state)
        OP_IDLE:
          if (op_accept)
            op_state <= OP_READ;
        OP_READ:
          op_state <= OP_WAIT;
        OP_WAIT:
          op_state <= OP_MERGE;
        default:
          op_state <= OP_IDLE;
      endcase
    end
  end

  // Hold access fields
  det_clock_gate op_gate (
    .clk         (clk),
    .enable      (op_accept | rst),
    .test_enable (scan_en),
    .gclk        (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    if (rst) begin
      op_row <= '0;
      op_bank <= 1'b0;
      op_upper <= 1'b0;
      op_write <= 1'b0;
      op_mask <= '0;
      op_wdata <= '0;
    end else begin
      op_row <= wmem_row;
      op_bank <= wmem_lane[1];
      op_upper <= wmem_lane[0];
      op_write <= wmem_write;
      op_mask <= wmem_lane[0] ? {wmem_strobe, 4'b0000} : {4'b0000, wmem_strobe};
      op_wdata <= {wmem_wdata, wmem_wdata};
    end
  end

  // Drive bank controls
  // A write reads its 64-bit word and writes the merged word back two cycles
  // later. A copy waits for the write-back, so it never sees a partial word.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = copy_reading | (op_bank == b[0] & (op_state == OP_READ | (op_state == OP_MERGE & op_write)));
      bank_we[b] = op_bank == b[0] & op_state == OP_MERGE & op_write;
      for (int byte_index = 0; byte_index < 8; byte_index++)
        bank_wdata[b][8*byte_index +: 8] = op_mask[byte_index] ? op_wdata[8*byte_index +: 8] : bank_rdata[b][8*byte_index +: 8];
    end
    if (op_state == OP_IDLE)
      bank_addr = copy_row;
    else
      bank_addr = op_row;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    det_sram_256x64 bank (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b])
    );
  end

  // Return read word
  det_clock_gate rdata_gate (
    .clk         (clk),
    .enable      ((op_state == OP_MERGE) | rst),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (rst)
      wmem_rdata <= '0;
    else if (op_upper)
      wmem_rdata <= bank_rdata[op_bank][63:32];
    else
      wmem_rdata <= bank_rdata[op_bank][31:0];
  end

  // Gate weight registers by row
  assign row_data = {bank_rdata[1], bank_rdata[0]};

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (row_used(r)) begin : g_used
      det_clock_gate row_gate (
        .clk         (clk),
        .enable      (stage2_mask[r] | rst),
        .test_enable (scan_en),
        .gclk        (row_gclk[r])
      );
    end else begin : g_unused
      assign row_gclk[r] = 1'b0;
    end
  end

  // Load hidden-layer weights
  for (genvar b = 0; b < 66 * N_HIDDEN; b++) begin : g_hidden
    logic weight_bit;

    always_ff @(posedge row_gclk[b / 128]) begin
      if (rst)
        weight_bit <= 1'b0;
      else
        weight_bit <= row_data[b % 128];
    end

    assign w_hidden[b] = weight_bit;
  end

  // Load output-layer weights
  for (genvar b = 0; b < 96 * N_HIDDEN + 96; b++) begin : g_output
    localparam int SOURCE = output_source(b);
    logic weight_bit;

    always_ff @(posedge row_gclk[SOURCE / 128]) begin
      if (rst)
        weight_bit <= 1'b0;
      else
        weight_bit <= row_data[SOURCE % 128];
    end

    assign w_output[b] = weight_bit;
  end

endmodule
