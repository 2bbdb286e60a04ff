// SRAM wrapper, 128 x 64

module det_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // Request in cycle n, straight from registers: the falling edge in cycle n captures it
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  // Read data of a request in cycle n, valid from cycle n+2 until the next read
  output logic [63:0] rdata
);

  logic        ce_fall;
  logic        we_fall;
  logic [6:0]  addr_fall;
  logic [63:0] wdata_fall;
  logic [63:0] ram_out;
  logic        read_done;
  logic        gclk_read;
  logic        clk_inverted;
  logic        gclk_inverted;
  logic        gclk_fall;

  // Launch macro inputs on the falling edge
  // They then change half a cycle away from the macro clock, which covers the macro hold time at
  // the fast corner.
  always_ff @(negedge clk) begin
    if (rst) begin
      ce_fall <= 1'b0;
      we_fall <= 1'b0;
    end else begin
      ce_fall <= ce;
      we_fall <= we;
    end
  end

  // Gate address and data by the request
  // The gate runs on the inverted clock and its output is inverted back, so these stay
  // falling-edge flip-flops. Synthesis keeps gclk_fall as a net, or it would fold the two
  // inversions into rising-edge flip-flops that scan stitching would place as rising ones.
  assign clk_inverted = ~clk;

  det_clock_gate gate_fall (
    .clk         (clk_inverted),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk_inverted)
  );

  assign gclk_fall = ~gclk_inverted;

  always_ff @(negedge gclk_fall) begin
    addr_fall <= addr;
    wdata_fall <= wdata;
  end

  fakeram7_128x64 ram (
    .rd_out  (ram_out),
    .addr_in (addr_fall),
    .we_in   (we_fall),
    .wd_in   (wdata_fall),
    .clk     (clk),
    .ce_in   (ce_fall)
  );

  // Register read data only after a read
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= ce & !we;
  end

  det_clock_gate gate_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    rdata <= ram_out;
  end

endmodule
