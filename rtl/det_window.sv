// Sample window

module det_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic        sym_sos,
  input  logic        sym_eos,
  input  logic [5:0]  sym_sample0,
  input  logic [5:0]  sym_sample1,
  input  logic [5:0]  sym_prior0,
  input  logic [5:0]  sym_prior1,
  output logic        win_valid,
  output logic        win_sos,
  output logic        win_eos,
  output logic [59:0] win_x,
  output logic [5:0]  win_prior0,
  output logic [5:0]  win_prior1,
  output logic        busy
);

  logic        flush_first;
  logic        flush_second;
  logic        start;
  logic        shift;
  logic        emit;
  logic [1:0]  depth;
  logic [5:0]  sample0;
  logic [5:0]  sample1;
  logic        hold_clk;
  logic        window_clk;
  logic [5:0]  tap0 [4];
  logic [5:0]  tap1 [4];
  logic [5:0]  prior0_next;
  logic [5:0]  prior1_next;
  logic [5:0]  prior0_held;
  logic [5:0]  prior1_held;

  // Flush two zero samples after the last symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_first <= 1'b0;
      flush_second <= 1'b0;
    end else begin
      flush_first <= sym_valid & sym_eos;
      flush_second <= flush_first;
    end
  end

  // Select the arriving sample
  // The priors that the flush shifts in belong to no bit, so they are left as they come.
  assign start = sym_valid & sym_sos;
  assign shift = sym_valid | flush_first | flush_second;
  assign sample0 = sym_valid ? sym_sample0 : 6'd0;
  assign sample1 = sym_valid ? sym_sample1 : 6'd0;

  // Gate the depth count and the sample taps
  det_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (shift | rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // Count samples held in the sector
  // A window leaves with every sample from the third on, and the one at depth 2 is the sector's first.
  always_ff @(posedge hold_clk) begin
    if (rst) begin
      depth <= 2'd0;
    end else if (flush_second) begin
      depth <= 2'd0;
    end else if (start) begin
      depth <= 2'd1;
    end else if (shift && depth != 2'd3) begin
      depth <= depth + 2'd1;
    end
  end

  assign emit = shift & depth[1];

  // Shift samples and priors in
  // A sector start clears the three older taps, so that the samples before the
  // sector read as zero. The taps have no reset, and a reset can cut a sector short.
  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < 3; i++) begin
      tap0[i] <= start ? 6'd0 : tap0[i+1];
      tap1[i] <= start ? 6'd0 : tap1[i+1];
    end
    tap0[3] <= sample0;
    tap1[3] <= sample1;
    prior0_next <= sym_prior0;
    prior1_next <= sym_prior1;
    prior0_held <= prior0_next;
    prior1_held <= prior1_next;
  end

  // Register the window framing
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_sos <= 1'b0;
      win_eos <= 1'b0;
    end else begin
      win_valid <= emit;
      win_sos <= emit & ~depth[0];
      win_eos <= emit & flush_second;
    end
  end

  // Register the window of bit k
  det_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_x <= {sample1, tap1[3], tap1[2], tap1[1], tap1[0], sample0, tap0[3], tap0[2], tap0[1], tap0[0]};
    win_prior0 <= prior0_held;
    win_prior1 <= prior1_held;
  end

  assign busy = (depth != 2'd0) | win_valid;

endmodule
