// Output layer and prior terms

module det_output #(
  parameter int N_HIDDEN = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  // Low by default, since the network unit bench leaves it open
  input  logic                          scan_en = 1'b0,
  input  logic                          hid_valid,
  input  logic                          hid_sos,
  input  logic                          hid_eos,
  input  logic [8*N_HIDDEN-1:0]         hid_h,
  input  logic [5:0]                    hid_prior0,
  input  logic [5:0]                    hid_prior1,
  input  logic [6*(N_HIDDEN+1)*16-1:0]  w_output,
  output logic                          bm_valid,
  output logic                          bm_sos,
  output logic                          bm_eos,
  output logic [127:0]                  bm_metric,
  output logic                          busy
);

  localparam int PAIRS = (N_HIDDEN + 1) / 2;
  localparam int SUM_BITS = N_HIDDEN > 3 ? 17 : 16;

  logic signed [8:0]          hidden [N_HIDDEN];
  logic signed [5:0]          weight [16][N_HIDDEN];
  logic signed [5:0]          bias [16];
  logic signed [14:0]         offset [16];
  logic signed [13:0]         product [16][N_HIDDEN];
  logic signed [14:0]         pair_next [16][PAIRS];
  logic signed [14:0]         pair_sum [16*PAIRS];
  logic signed [SUM_BITS-1:0] sum_next [16];
  logic signed [SUM_BITS-1:0] sum [16];
  logic [7:0]                 level_next [16];
  logic [7:0]                 level [16];
  logic signed [5:0]          pair_prior0;
  logic signed [5:0]          pair_prior1;
  logic signed [5:0]          sum_prior0;
  logic signed [5:0]          sum_prior1;
  logic [5:0]                 cost_zero_next [2];
  logic [4:0]                 cost_one_next [2];
  logic [5:0]                 cost_zero [2];
  logic [4:0]                 cost_one [2];
  logic [5:0]                 track0_cost [16];
  logic [5:0]                 track1_cost [16];
  logic [8:0]                 total [16];
  logic [2:0]                 valid_stage;
  logic [2:0]                 sos_stage;
  logic [2:0]                 eos_stage;
  logic                       gclk_pair;
  logic                       gclk_sum;
  logic                       gclk_level;
  logic                       gclk_metric;

  // Unpack hidden values and weights
  for (genvar j = 0; j < N_HIDDEN; j++) begin : g_hidden
    assign hidden[j] = $signed({1'b0, hid_h[8*j +: 8]});
  end

  for (genvar m = 0; m < 16; m++) begin : g_output_weight
    for (genvar j = 0; j < N_HIDDEN; j++) begin : g_input
      assign weight[m][j] = w_output[6*(N_HIDDEN+1)*m+6*j +: 6];
    end
    assign bias[m] = w_output[6*(N_HIDDEN+1)*m+6*N_HIDDEN +: 6];
  end

  // Multiply hidden values by weights
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int j = 0; j < N_HIDDEN; j++) begin
        product[m][j] = weight[m][j] * hidden[j];
      end
    end
  end

  // Add products in pairs
  // The bias enters as 32 * c + 16, which also rounds the shift below half up.
  // An odd N_HIDDEN leaves one product without a partner, so the bias joins it here.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      offset[m] = 15'($signed({bias[m], 5'b10000}));
      for (int p = 0; p < N_HIDDEN / 2; p++) begin
        pair_next[m][p] = 15'(product[m][2*p]) + 15'(product[m][2*p+1]);
      end
      if (N_HIDDEN % 2 == 1) begin
        pair_next[m][PAIRS-1] = 15'(product[m][N_HIDDEN-1]) + offset[m];
      end
    end
  end

  // Gate each stage by the valid of the stage before it
  det_clock_gate gate_pair (
    .clk         (clk),
    .enable      (hid_valid),
    .test_enable (scan_en),
    .gclk        (gclk_pair)
  );

  det_clock_gate gate_sum (
    .clk         (clk),
    .enable      (valid_stage[0]),
    .test_enable (scan_en),
    .gclk        (gclk_sum)
  );

  det_clock_gate gate_level (
    .clk         (clk),
    .enable      (valid_stage[1]),
    .test_enable (scan_en),
    .gclk        (gclk_level)
  );

  det_clock_gate gate_metric (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gclk        (gclk_metric)
  );

  // Register pair sums
  always_ff @(posedge gclk_pair) begin
    for (int m = 0; m < 16; m++) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[PAIRS*m+p] <= pair_next[m][p];
      end
    end
  end

  // Add pairs and the bias of an even N_HIDDEN
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      if (N_HIDDEN % 2 == 1) begin
        sum_next[m] = '0;
      end else begin
        sum_next[m] = SUM_BITS'(offset[m]);
      end
      for (int p = 0; p < PAIRS; p++) begin
        sum_next[m] = sum_next[m] + SUM_BITS'(pair_sum[PAIRS*m+p]);
      end
    end
  end

  // Register rounded sums
  always_ff @(posedge gclk_sum) begin
    for (int m = 0; m < 16; m++) begin
      sum[m] <= sum_next[m];
    end
  end

  // Shift, clip at zero and saturate
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      if (sum[m][SUM_BITS-1]) begin
        level_next[m] = 8'd0;
      end else if (sum[m][SUM_BITS-2:13] != '0) begin
        level_next[m] = 8'd255;
      end else begin
        level_next[m] = sum[m][12:5];
      end
    end
  end

  // Form prior costs of each bit
  // A positive LLR costs bit 1 up to 31 and a negative one costs bit 0 up to 32.
  always_comb begin
    cost_zero_next[0] = sum_prior0[5] ? 6'd0 - sum_prior0 : 6'd0;
    cost_zero_next[1] = sum_prior1[5] ? 6'd0 - sum_prior1 : 6'd0;
    cost_one_next[0] = sum_prior0[5] ? 5'd0 : sum_prior0[4:0];
    cost_one_next[1] = sum_prior1[5] ? 5'd0 : sum_prior1[4:0];
  end

  // Register network metrics and costs
  always_ff @(posedge gclk_level) begin
    for (int m = 0; m < 16; m++) begin
      level[m] <= level_next[m];
    end
    for (int t = 0; t < 2; t++) begin
      cost_zero[t] <= cost_zero_next[t];
      cost_one[t] <= cost_one_next[t];
    end
  end

  // Add prior costs of state s = m mod 4
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      track0_cost[m] = m % 2 == 1 ? {1'b0, cost_one[0]} : cost_zero[0];
      track1_cost[m] = (m / 2) % 2 == 1 ? {1'b0, cost_one[1]} : cost_zero[1];
      total[m] = {1'b0, level[m]} + {3'b000, track0_cost[m]} + {3'b000, track1_cost[m]};
    end
  end

  // Saturate and register branch metrics
  always_ff @(posedge gclk_metric) begin
    for (int m = 0; m < 16; m++) begin
      if (total[m][8]) begin
        bm_metric[8*m +: 8] <= 8'd255;
      end else begin
        bm_metric[8*m +: 8] <= total[m][7:0];
      end
    end
  end

  // Delay framing
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 3'd0;
      sos_stage <= 3'd0;
      eos_stage <= 3'd0;
      bm_valid <= 1'b0;
      bm_sos <= 1'b0;
      bm_eos <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], hid_valid};
      sos_stage <= {sos_stage[1:0], hid_sos};
      eos_stage <= {eos_stage[1:0], hid_eos};
      bm_valid <= valid_stage[2];
      bm_sos <= sos_stage[2];
      bm_eos <= eos_stage[2];
    end
  end

  // Delay priors with their stages
  always_ff @(posedge gclk_pair) begin
    pair_prior0 <= hid_prior0;
    pair_prior1 <= hid_prior1;
  end

  always_ff @(posedge gclk_sum) begin
    sum_prior0 <= pair_prior0;
    sum_prior1 <= pair_prior1;
  end

  assign busy = (valid_stage != 3'd0) | bm_valid;

endmodule
