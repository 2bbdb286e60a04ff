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
  logic        clk_inverted;
  logic        gclk_inverted;
  logic        gclk_fall;

  // Launch macro inputs on the falling edge
  // Half a cycle of launch delay covers the macro's 50 ps hold at the fast
  // corner without hold buffers.
  always_ff @(negedge clk) begin
    if (rst) begin
      ce_fall <= 1'b0;
      we_fall <= 1'b0;
    end else begin
      ce_fall <= ce;
      we_fall <= ce & we;
    end
  end

  // Gate address and data by the request
  // The gate runs on the inverted clock and its output is inverted back, so these stay
  // falling-edge flip-flops. Synthesis keeps gclk_fall as a net, or it would fold the two
  // inversions into rising-edge flip-flops that scan stitching would place as rising ones.
  assign clk_inverted = ~clk;

  det_clock_gate fall_gate (
    .clk         (clk_inverted),
    .enable      (ce | rst),
    .test_enable (test_enable),
    .gclk        (gclk_inverted)
  );

  assign gclk_fall = ~gclk_inverted;

  always_ff @(negedge gclk_fall) begin
    if (rst) begin
      addr_fall <= '0;
      wdata_fall <= '0;
    end else begin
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
