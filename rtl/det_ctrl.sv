// Input and sector control

module det_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sos,
  input  logic        in_eos,
  input  logic [5:0]  in_sample0,
  input  logic [5:0]  in_sample1,
  input  logic [5:0]  in_prior0,
  input  logic [5:0]  in_prior1,

  output logic        sym_valid,
  output logic        sym_sos,
  output logic        sym_eos,
  output logic [5:0]  sym_sample0,
  output logic [5:0]  sym_sample1,
  output logic [5:0]  sym_prior0,
  output logic [5:0]  sym_prior1,

  input  logic        window_busy,
  input  logic        hidden_busy,
  input  logic        output_busy,
  input  logic        bank_ready,
  input  logic        blocks_ready,

  output logic        copy_start,
  output logic [4:0]  copy_set,
  input  logic        copy_busy,
  input  logic [4:0]  set_in_place,

  output logic        wmem_req,
  output logic        wmem_write,
  output logic [7:0]  wmem_row,
  output logic [1:0]  wmem_lane,
  output logic [3:0]  wmem_strobe,
  output logic [31:0] wmem_wdata,
  input  logic        wmem_ack,
  input  logic [31:0] wmem_rdata,

  input  logic        reg_req,
  input  logic [12:0] reg_addr,
  input  logic        reg_write,
  input  logic [2:0]  reg_size,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  localparam logic [1:0] REG_SELECT = 2'd1;
  localparam logic [1:0] REG_COMMAND = 2'd2;
  localparam logic [1:0] REG_STATUS = 2'd3;

  logic        ready_q;
  logic        sector_open;
  logic        drain_pending;
  logic        boot_pending;
  logic        cmd_pending;
  logic        copying;
  logic        quiet_q;
  logic        wmem_pending;
  logic [3:0]  select_zone;
  logic        select_head;

  logic        accept;
  logic        accept_kept;
  logic        accept_sos;
  logic        accept_eos;
  logic        quiet;
  logic        network_empty;
  logic        copy_due;
  logic        start;
  logic        copy_done;
  logic        idle_ready;
  logic        state_enable;
  logic        state_gclk;
  logic        sym_gclk;
  logic        select_gclk;
  logic        answer_gclk;

  logic        reg_weights;
  logic        reg_exists;
  logic [1:0]  reg_index;
  logic        select_write;
  logic        command_write;
  logic        reg_bad;
  logic [31:0] reg_value;

  // Gate handshake with reset
  // The reset term makes in_ready fall in the first cycle of a reset, before
  // the ready register itself has been cleared.
  assign in_ready = ready_q & ~rst;

  // Classify accepted symbol
  assign accept = in_valid & in_ready;
  assign accept_kept = accept & (sector_open | in_sos);
  assign accept_sos = accept & ~sector_open & in_sos;
  assign accept_eos = accept_kept & in_eos;

  // Check network drained
  // Two quiet cycles in a row are required, so a one-cycle gap between the
  // busy outputs of two units is not taken for an empty network.
  assign quiet = ~sector_open & ~sym_valid & ~window_busy & ~hidden_busy & ~output_busy;
  assign network_empty = quiet & quiet_q;

  // Decide copy start
  // A commanded copy never starts in a cycle that opens a sector, and no copy
  // starts while a weight access is out, so a commanded copy holds in_ready
  // low for exactly 12 cycles.
  assign copy_due = boot_pending
                  | (drain_pending & network_empty)
                  | (cmd_pending & network_empty & ~accept_sos);
  assign start = copy_due & ~copying & ~copy_busy & ~wmem_pending;
  assign copy_done = copying & ~copy_start & ~copy_busy;
  assign idle_ready = bank_ready & blocks_ready;
  assign copy_set = {select_zone, select_head};

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_start <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
      copy_start <= start;
    end
  end

  // Gate the state bits
  // Copies start and end only while no sector is open, and ready_q stays high
  // through an open sector. Within a sector the gate therefore opens only for
  // its eos, a command or a weight access.
  assign state_enable = ~sector_open | accept_eos | command_write | (reg_req & reg_weights) | wmem_ack | rst;

  det_clock_gate state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (rst) begin
      ready_q <= 1'b0;
      sector_open <= 1'b0;
      drain_pending <= 1'b0;
      boot_pending <= 1'b1;
      copying <= 1'b0;
    end else begin
      if (accept_eos)
        sector_open <= 1'b0;
      else if (accept_sos)
        sector_open <= 1'b1;

      if (start) begin
        boot_pending <= 1'b0;
        drain_pending <= 1'b0;
      end else if (accept_eos) begin
        drain_pending <= 1'b1;
      end

      if (start)
        copying <= 1'b1;
      else if (copy_done)
        copying <= 1'b0;

      if (start)
        ready_q <= 1'b0;
      else if (copying)
        ready_q <= copy_done & idle_ready;
      else if (boot_pending | drain_pending | accept_eos)
        ready_q <= 1'b0;
      else if (sector_open | accept_sos)
        ready_q <= 1'b1;
      else
        ready_q <= idle_ready;
    end
  end

  // Register accepted symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
      sym_sos <= 1'b0;
      sym_eos <= 1'b0;
    end else begin
      sym_valid <= accept_kept;
      sym_sos <= accept_sos;
      sym_eos <= accept_eos;
    end
  end

  det_clock_gate sym_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (sym_gclk)
  );

  always_ff @(posedge sym_gclk) begin
    if (rst) begin
      sym_sample0 <= '0;
      sym_sample1 <= '0;
      sym_prior0 <= '0;
      sym_prior1 <= '0;
    end else begin
      sym_sample0 <= in_sample0;
      sym_sample1 <= in_sample1;
      sym_prior0 <= in_prior0;
      sym_prior1 <= in_prior1;
    end
  end

  // Decode register access
  assign reg_weights = ~reg_addr[12];
  assign reg_exists = reg_addr[12] & (reg_addr[11:4] == 8'd0) & (reg_addr[1:0] == 2'd0) & (reg_size == 3'd2);
  assign reg_index = reg_addr[3:2];
  assign select_write = reg_req & reg_exists & reg_write & (reg_index == REG_SELECT) & (reg_wdata[3:0] <= 4'd11);
  assign command_write = reg_req & reg_exists & reg_write & (reg_index == REG_COMMAND) & reg_wdata[0];

  always_comb begin
    reg_bad = 1'b0;
    reg_value = '0;
    if (!reg_exists) begin
      reg_bad = 1'b1;
    end else begin
      case (reg_index)
        REG_SELECT: begin
          reg_bad = reg_write & (reg_wdata[3:0] > 4'd11);
          reg_value = {27'd0, select_head, select_zone};
        end
        REG_COMMAND: begin
          reg_value = '0;
        end
        REG_STATUS: begin
          reg_bad = reg_write;
          reg_value = {19'd0, set_in_place, 5'd0, sector_open, copying, cmd_pending};
        end
        default: begin
          reg_bad = 1'b1;
        end
      endcase
    end
  end

  // Hold copy command
  always_ff @(posedge state_gclk) begin
    if (rst)
      cmd_pending <= 1'b0;
    else
      cmd_pending <= (cmd_pending & ~start) | command_write;
  end

  // Update SELECT
  det_clock_gate select_gate (
    .clk         (clk),
    .enable      (select_write | rst),
    .test_enable (scan_en),
    .gclk        (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    if (rst) begin
      select_zone <= '0;
      select_head <= 1'b0;
    end else begin
      select_zone <= reg_wdata[3:0];
      select_head <= reg_wdata[4];
    end
  end

  // Forward weight access
  // The access fields come straight from the crossing's held request, which
  // stays stable until reg_done.
  assign wmem_req = wmem_pending;
  assign wmem_write = reg_write;
  assign wmem_row = reg_addr[11:4];
  assign wmem_lane = reg_addr[3:2];
  assign wmem_wdata = reg_wdata;

  always_comb begin
    case (reg_size)
      3'd0: wmem_strobe = 4'b0001 << reg_addr[1:0];
      3'd1: wmem_strobe = reg_addr[1] ? 4'b1100 : 4'b0011;
      default: wmem_strobe = 4'b1111;
    endcase
  end

  always_ff @(posedge state_gclk) begin
    if (rst)
      wmem_pending <= 1'b0;
    else if (reg_req & reg_weights)
      wmem_pending <= 1'b1;
    else if (wmem_ack)
      wmem_pending <= 1'b0;
  end

  // Answer register port
  // The answer stays nonzero only in the cycle with reg_done, so the gate also
  // opens in that cycle to clear it.
  det_clock_gate answer_gate (
    .clk         (clk),
    .enable      ((reg_req & ~reg_weights) | (wmem_pending & wmem_ack) | reg_done | rst),
    .test_enable (scan_en),
    .gclk        (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_req & ~reg_weights) begin
      reg_done <= 1'b1;
      reg_error <= reg_bad;
      reg_rdata <= (reg_bad | reg_write) ? 32'd0 : reg_value;
    end else if (wmem_pending & wmem_ack) begin
      reg_done <= 1'b1;
      reg_error <= 1'b0;
      reg_rdata <= reg_write ? 32'd0 : wmem_rdata;
    end else begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
