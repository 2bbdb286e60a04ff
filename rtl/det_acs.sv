// Add-compare-select

module det_acs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bm_valid,
  input  logic         bm_sos,
  input  logic         bm_eos,
  input  logic [127:0] bm_metric,
  output logic         st_valid,
  output logic         st_sos,
  output logic         st_eos,
  output logic [31:0]  st_word,
  // Final state and differences, valid with the st_eos step
  output logic [1:0]   st_final_state,
  output logic [4:0]   st_final_e0,
  output logic [4:0]   st_final_e1
);

  // Comparison pairs (high, low): (1,0) (2,0) (3,0) (2,1) (3,1) (3,2)
  function automatic int pair_high(input int pair);
    return (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;
  endfunction

  function automatic int pair_low(input int pair);
    return (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
  endfunction

  // One-hot minimum from the six "high is smaller than low" flags, ties to the lowest index
  function automatic logic [3:0] select_min(input logic [5:0] less);
    logic [3:0] select;
    select[0] = !less[0] && !less[1] && !less[2];
    select[1] = less[0] && !less[3] && !less[4];
    select[2] = less[1] && less[3] && !less[5];
    select[3] = less[2] && less[4] && less[5];
    return select;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] select);
    return {select[3] | select[2], select[3] | select[1]};
  endfunction

  // Code of a difference of 0 to 510 at step offset 0 to 3
  // min(7, max(0, d - o) >> 2) is (d >> 2) less a borrow when d mod 4 is below o, so the offset
  // costs a 3-bit decrement instead of a second 10-bit subtraction.
  function automatic logic [2:0] quantize(input logic [9:0] difference, input logic [1:0] offset);
    logic borrow;
    borrow = (difference[1:0] < offset);
    if (|difference[8:5])
      return 3'd7;
    else if (difference[4:2] == 3'd0)
      return 3'd0;
    else
      return difference[4:2] - {2'd0, borrow};
  endfunction

  logic                      gclk_input;
  logic                      gclk_metric;
  logic                      gclk_cand;
  logic                      gclk_word;
  logic                      gclk_final;
  logic                      valid1;
  logic                      sos1;
  logic                      eos1;
  logic [1:0]                step_count;
  logic [1:0]                offset0;
  logic [1:0]                offset1;
  logic [3:0][3:0][7:0]      metric1;
  logic [3:0][5:0][8:0]      metric_diff0;
  logic [3:0][5:0][8:0]      metric_diff1;
  logic [3:0][9:0]           pm_q;
  logic [3:0][9:0]           pm_next;
  logic [3:0][3:0][9:0]      cand;
  logic [3:0][5:0]           less;
  logic [3:0][3:0]           select;
  logic                      clear;
  logic                      valid2;
  logic                      sos2;
  logic                      eos2;
  logic [1:0]                offset2;
  logic [3:0][3:0][9:0]      cand2;
  logic [3:0][3:0]           select2;
  logic [31:0]               word_next;
  logic [5:0]                final_less;
  logic [3:0]                final_select;
  logic [7:0][9:0]           final_diff;
  logic [9:0]                final_diff0;
  logic [9:0]                final_diff1;

  // Clock gates
  det_clock_gate gate_input (
    .clk         (clk),
    .enable      (bm_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_input)
  );

  det_clock_gate gate_metric (
    .clk         (clk),
    .enable      (valid1 | clear | rst),
    .test_enable (scan_en),
    .gclk        (gclk_metric)
  );

  det_clock_gate gate_cand (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gclk        (gclk_cand)
  );

  det_clock_gate gate_word (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gclk        (gclk_word)
  );

  det_clock_gate gate_final (
    .clk         (clk),
    .enable      (valid2 & eos2),
    .test_enable (scan_en),
    .gclk        (gclk_final)
  );

  // Step offset within four steps
  assign offset0 = bm_sos ? 2'd0 : step_count;

  // Take branch metric differences ahead of the loop
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int pair = 0; pair < 6; pair++) begin
        metric_diff0[s][pair] = {1'b0, bm_metric[8*(4*pair_high(pair)+s) +: 8]} - {1'b0, bm_metric[8*(4*pair_low(pair)+s) +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      sos1 <= 1'b0;
      eos1 <= 1'b0;
    end else begin
      valid1 <= bm_valid;
      sos1 <= bm_sos;
      eos1 <= bm_eos;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (rst)
      step_count <= 2'd0;
    else
      step_count <= offset0 + 2'd1;
  end

  always_ff @(posedge gclk_input) begin
    offset1 <= offset0;
    metric1 <= bm_metric;
    metric_diff1 <= metric_diff0;
  end

  // Form candidates in parallel with the comparisons
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        cand[s][p] = pm_q[p] + {2'b00, metric1[p][s]};
      end
    end
  end

  // Compare candidates by the sign of a carry-save sum
  // pm[high] - pm[low] + (bm[high][s] - bm[low][s]) is formed as pm[high] + ~pm[low] + diff
  // with the +1 of the negation in the free carry-in bit, so one 10-bit carry chain gives the sign.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int pair = 0; pair < 6; pair++) begin
        logic [9:0] term_a;
        logic [9:0] term_b;
        logic [9:0] term_c;
        logic [9:0] save_sum;
        logic [9:0] save_carry;
        logic [9:0] total;
        term_a = pm_q[pair_high(pair)];
        term_b = ~pm_q[pair_low(pair)];
        term_c = {metric_diff1[s][pair][8], metric_diff1[s][pair]};
        save_sum = term_a ^ term_b ^ term_c;
        save_carry = {(term_a[8:0] & term_b[8:0]) | (term_a[8:0] & term_c[8:0]) | (term_b[8:0] & term_c[8:0]), 1'b1};
        total = save_sum + save_carry;
        less[s][pair] = total[9];
      end
    end
  end

  // Select the survivor metric one-hot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      select[s] = select_min(less[s]);
      pm_next[s] = '0;
      for (int p = 0; p < 4; p++) begin
        pm_next[s] = pm_next[s] | ({10{select[s][p]}} & cand[s][p]);
      end
    end
  end

  // Update path metrics
  // The metrics are cleared the cycle after the last step, once the final metrics are taken,
  // so every sector starts from zero.
  assign clear = valid2 & eos2;

  always_ff @(posedge gclk_metric) begin
    if (rst || clear) begin
      pm_q <= '0;
    end else begin
      pm_q <= pm_next;
    end
  end

  // Register candidates and selections
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      sos2 <= 1'b0;
      eos2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      sos2 <= sos1;
      eos2 <= eos1;
    end
  end

  always_ff @(posedge gclk_cand) begin
    cand2 <= cand;
    select2 <= select;
    offset2 <= offset1;
  end

  // Code the metric differences
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [9:0] best;
      logic [9:0] rival0;
      logic [9:0] rival1;
      best = '0;
      rival0 = '0;
      rival1 = '0;
      for (int p = 0; p < 4; p++) begin
        best = best | ({10{select2[s][p]}} & cand2[s][p]);
        rival0 = rival0 | ({10{select2[s][p ^ 1]}} & cand2[s][p]);
        rival1 = rival1 | ({10{select2[s][p ^ 2]}} & cand2[s][p]);
      end
      word_next[8*s +: 2] = encode(select2[s]);
      word_next[8*s+2 +: 3] = quantize(rival0 - best, offset2);
      word_next[8*s+5 +: 3] = quantize(rival1 - best, offset2);
    end
  end

  // Find the final state and differences
  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      logic [9:0] difference;
      difference = pm_q[pair_high(pair)] - pm_q[pair_low(pair)];
      final_less[pair] = difference[9];
    end
    final_select = select_min(final_less);
    for (int s = 0; s < 4; s++) begin
      final_diff[s] = pm_q[s ^ 1] - pm_q[s];
      final_diff[4 + s] = pm_q[s ^ 2] - pm_q[s];
    end
    final_diff0 = '0;
    final_diff1 = '0;
    for (int s = 0; s < 4; s++) begin
      final_diff0 = final_diff0 | ({10{final_select[s]}} & final_diff[s]);
      final_diff1 = final_diff1 | ({10{final_select[s]}} & final_diff[4 + s]);
    end
  end

  // Register the step output
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      st_sos <= 1'b0;
      st_eos <= 1'b0;
    end else begin
      st_valid <= valid2;
      st_sos <= sos2;
      st_eos <= eos2;
    end
  end

  always_ff @(posedge gclk_word) begin
    st_word <= word_next;
  end

  always_ff @(posedge gclk_final) begin
    st_final_state <= encode(final_select);
    st_final_e0 <= (|final_diff0[9:5]) ? 5'd31 : final_diff0[4:0];
    st_final_e1 <= (|final_diff1[9:5]) ? 5'd31 : final_diff1[4:0];
  end

endmodule
