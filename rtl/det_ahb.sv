// AHB-Lite slave

module det_ahb #(
  parameter int N_HIDDEN = 6
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst,
  input  logic        rst_hclk,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cross_start,
  output logic [12:0] cross_addr,
  output logic        cross_write,
  output logic [2:0]  cross_size,
  output logic [31:0] cross_wdata,
  input  logic        cross_ready,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  localparam logic [31:0] ID_VALUE = {16'h5444, 8'h01, 8'(N_HIDDEN)};
  localparam logic [1:0] REG_ID = 2'd0;
  localparam logic [1:0] REG_COMMAND = 2'd2;
  localparam logic [1:0] REG_STATUS = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CROSS,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        phase_gclk;
  logic [12:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;

  logic        is_register;
  logic [1:0]  reg_index;
  logic        bad_size;
  logic        bad_alignment;
  logic        bad_register;
  logic        read_only;
  logic        static_error;
  logic        local_read;
  logic        response_gclk;

  // Capture address phase
  // The capture registers and the response outputs are reset by hresetn
  // itself, which is released in step with hclk, so a transfer in the first
  // cycle after the release is taken. It waits in DECODE until hrst ends.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  det_clock_gate phase_gate (
    .clk         (hclk),
    .enable      (address_phase | ~hresetn),
    .test_enable (scan_en),
    .gclk        (phase_gclk)
  );

  always_ff @(posedge phase_gclk) begin
    if (!hresetn) begin
      phase_addr <= '0;
      phase_write <= 1'b0;
      phase_size <= '0;
    end else begin
      phase_addr <= ahb_haddr;
      phase_write <= ahb_hwrite;
      phase_size <= ahb_hsize;
    end
  end

  // Check transfer
  assign is_register = phase_addr[12];
  assign reg_index = phase_addr[3:2];
  assign bad_size = phase_size > 3'd2;
  assign bad_alignment = (phase_size == 3'd1 & phase_addr[0]) | (phase_size == 3'd2 & phase_addr[1:0] != 2'd0);
  assign bad_register = is_register & ((phase_addr[11:4] != 8'd0) | (phase_size != 3'd2));
  assign read_only = is_register & phase_write & (reg_index == REG_ID | reg_index == REG_STATUS);
  assign static_error = bad_size | bad_alignment | bad_register | read_only;
  assign local_read = is_register & ~phase_write & (reg_index == REG_ID | reg_index == REG_COMMAND);

  // Start crossing
  assign cross_start = (state == DECODE) & ~hrst & ~static_error & ~local_read & ~rst_hclk & cross_ready;
  assign cross_addr = phase_addr;
  assign cross_write = phase_write;
  assign cross_size = phase_size;
  assign cross_wdata = ahb_hwdata;

  // Sequence data phase
  // The gate stays closed only while the slave idles with its outputs at rest,
  // which holds ahb_hrdata at zero outside the last cycle of a read.
  det_clock_gate response_gate (
    .clk         (hclk),
    .enable      (address_phase | (state != IDLE) | (|ahb_hrdata) | ~hresetn),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (address_phase) begin
      state <= DECODE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        DECODE: begin
          if (hrst) begin
            state <= DECODE;
          end else if (static_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (local_read) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= (reg_index == REG_ID) ? ID_VALUE : 32'd0;
          end else if (rst_hclk) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (cross_ready) begin
            state <= CROSS;
          end
        end
        CROSS: begin
          if (cross_done & ~cross_error) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= phase_write ? 32'd0 : cross_rdata;
          end else if (cross_done | rst_hclk) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
        end
      endcase
    end
  end

endmodule
