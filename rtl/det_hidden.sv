// Hidden layer

module det_hidden #(
  parameter int N_HIDDEN = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  // Low by default, since the network unit bench leaves it open
  input  logic                   scan_en = 1'b0,
  input  logic                   win_valid,
  input  logic                   win_sos,
  input  logic                   win_eos,
  input  logic [59:0]            win_x,
  input  logic [5:0]             win_prior0,
  input  logic [5:0]             win_prior1,
  input  logic [66*N_HIDDEN-1:0] w_hidden,
  output logic                   hid_valid,
  output logic                   hid_sos,
  output logic                   hid_eos,
  output logic [8*N_HIDDEN-1:0]  hid_h,
  output logic [5:0]             hid_prior0,
  output logic [5:0]             hid_prior1,
  output logic                   busy
);

  logic signed [5:0]  sample [10];
  logic signed [5:0]  weight [N_HIDDEN][10];
  logic signed [5:0]  bias [N_HIDDEN];
  logic signed [11:0] product [N_HIDDEN][10];
  logic signed [12:0] pair_sum [5*N_HIDDEN];
  logic signed [14:0] offset [N_HIDDEN];
  logic signed [14:0] sum_next [N_HIDDEN];
  logic signed [14:0] sum [N_HIDDEN];
  logic [7:0]         level [N_HIDDEN];
  logic [1:0]         valid_stage;
  logic [1:0]         sos_stage;
  logic [1:0]         eos_stage;
  logic [5:0]         pair_prior0;
  logic [5:0]         pair_prior1;
  logic [5:0]         sum_prior0;
  logic [5:0]         sum_prior1;
  logic               gclk_pair;
  logic               gclk_sum;
  logic               gclk_level;

  // Unpack samples and weights
  for (genvar i = 0; i < 10; i++) begin : g_sample
    assign sample[i] = win_x[6*i +: 6];
  end

  for (genvar j = 0; j < N_HIDDEN; j++) begin : g_neuron_weight
    for (genvar i = 0; i < 10; i++) begin : g_input
      assign weight[j][i] = w_hidden[66*j+6*i +: 6];
    end
    assign bias[j] = w_hidden[66*j+60 +: 6];
  end

  // Multiply samples by weights
  always_comb begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      for (int i = 0; i < 10; i++) begin
        product[j][i] = weight[j][i] * sample[i];
      end
    end
  end

  // Gate each stage by the valid of the stage before it
  det_clock_gate gate_pair (
    .clk         (clk),
    .enable      (win_valid),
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

  // Add products in pairs
  always_ff @(posedge gclk_pair) begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      for (int p = 0; p < 5; p++) begin
        pair_sum[5*j+p] <= product[j][2*p] + product[j][2*p+1];
      end
    end
  end

  // Add pairs and the bias
  // The bias enters as 16 * a + 8, which also rounds the shift below half up.
  always_comb begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      offset[j] = 15'($signed({bias[j], 4'b1000}));
      sum_next[j] = (15'(pair_sum[5*j+0]) + 15'(pair_sum[5*j+1]))
                  + (15'(pair_sum[5*j+2]) + 15'(pair_sum[5*j+3]))
                  + (15'(pair_sum[5*j+4]) + offset[j]);
    end
  end

  // Register rounded sums
  always_ff @(posedge gclk_sum) begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      sum[j] <= sum_next[j];
    end
  end

  // Shift, clip at zero and saturate
  always_comb begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      if (sum[j][14]) begin
        level[j] = 8'd0;
      end else if (sum[j][13:12] != 2'd0) begin
        level[j] = 8'd255;
      end else begin
        level[j] = sum[j][11:4];
      end
    end
  end

  // Register hidden values
  always_ff @(posedge gclk_level) begin
    for (int j = 0; j < N_HIDDEN; j++) begin
      hid_h[8*j +: 8] <= level[j];
    end
  end

  // Delay framing
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 2'd0;
      sos_stage <= 2'd0;
      eos_stage <= 2'd0;
      hid_valid <= 1'b0;
      hid_sos <= 1'b0;
      hid_eos <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[0], win_valid};
      sos_stage <= {sos_stage[0], win_sos};
      eos_stage <= {eos_stage[0], win_eos};
      hid_valid <= valid_stage[1];
      hid_sos <= sos_stage[1];
      hid_eos <= eos_stage[1];
    end
  end

  // Delay priors with their stages
  always_ff @(posedge gclk_pair) begin
    pair_prior0 <= win_prior0;
    pair_prior1 <= win_prior1;
  end

  always_ff @(posedge gclk_sum) begin
    sum_prior0 <= pair_prior0;
    sum_prior1 <= pair_prior1;
  end

  always_ff @(posedge gclk_level) begin
    hid_prior0 <= sum_prior0;
    hid_prior1 <= sum_prior1;
  end

  assign busy = (valid_stage != 2'd0) | hid_valid;

endmodule
