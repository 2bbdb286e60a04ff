// Weight bank wrapper

module det_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_fall;
  logic        we_fall;
  logic [7:0]  addr_fall;
  logic [63:0] wdata_fall;
  logic [63:0] macro_rdata;
  logic        read_q;
  logic        rdata_gclk;

  // Launch macro inputs on the falling edge
  // Half a cycle of launch delay covers the macro's 50 ps hold at the fast
  // corner without hold buffers.
  always_ff @(negedge clk) begin
    if (rst) begin
      ce_fall <= 1'b0;
      we_fall <= 1'b0;
      addr_fall <= '0;
      wdata_fall <= '0;
    end else begin
      ce_fall <= ce;
      we_fall <= ce & we;
      addr_fall <= addr;
      wdata_fall <= wdata;
    end
  end

  fakeram_256x64 macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_fall),
    .we_in   (we_fall),
    .wd_in   (wdata_fall),
    .clk     (clk),
    .ce_in   (ce_fall)
  );

  // Mark a read in progress
  always_ff @(posedge clk) begin
    if (rst)
      read_q <= 1'b0;
    else
      read_q <= ce_fall & ~we_fall;
  end

  // Register read data
  // The macro output is unknown after a cycle without ce_in, so the register
  // loads only in the cycle after a read.
  det_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (read_q | rst),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (rst)
      rdata <= '0;
    else
      rdata <= macro_rdata;
  end

endmodule
