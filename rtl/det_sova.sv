// Soft output tracers

module det_sova (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // Survivor word with its decoded states (steps 2w+1, 2w and 2w-1)
  input  logic        tb_valid,
  input  logic        tb_first,
  input  logic        tb_odd,
  input  logic        tb_final,
  input  logic        tb_write,
  input  logic        tb_last,
  input  logic        tb_two,
  input  logic [63:0] tb_word,
  input  logic [1:0]  tb_state_high,
  input  logic [1:0]  tb_state_low,
  input  logic [1:0]  tb_state_next,
  input  logic [8:0]  tb_base,
  input  logic [6:0]  tb_offset,
  input  logic [4:0]  tb_e0,
  input  logic [4:0]  tb_e1,
  // Reorder word write, step 2w in bits 13:0 and step 2w+1 in bits 27:14
  output logic        wr_valid,
  output logic [8:0]  wr_base,
  output logic [6:0]  wr_offset,
  output logic [27:0] wr_data,
  // One or two blocks decoded, with the write of their last word
  output logic        done_valid,
  output logic        done_two
);

  function automatic logic [4:0] min2(input logic [4:0] a, input logic [4:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [13:0] step_field(input logic [1:0] state, input logic [4:0] reliability0, input logic [4:0] reliability1);
    logic [5:0] llr0;
    logic [5:0] llr1;
    llr0 = state[0] ? -{1'b0, reliability0} : {1'b0, reliability0};
    llr1 = state[1] ? -{1'b0, reliability1} : {1'b0, reliability1};
    return {llr1, state[1], llr0, state[0]};
  endfunction

  localparam logic [4:0] NONE = 5'd31;

  logic                        gclk_tracer;
  logic                        gclk_stage;
  logic                        gclk_out;
  logic [1:0][15:0][1:0]       tracer_state;
  logic [1:0][15:0][4:0]       tracer_diff;
  logic [1:0][15:0][1:0]       entry_state;
  logic [1:0][15:0][4:0]       entry_diff;
  logic [1:0][15:0][1:0]       middle_state;
  logic [1:0][15:0][1:0]       bottom_state;
  logic [1:0][4:0]             final_diff;
  logic [1:0][4:0]             diff_high;
  logic [1:0][4:0]             diff_low;
  logic [1:0][1:0]             rival_low;
  logic [1:0][1:0]             rival_next;
  logic [1:0][31:0][4:0]       cand_high;
  logic [1:0][31:0][4:0]       cand_low;
  logic [1:0][7:0][4:0]        part_high;
  logic [1:0][7:0][4:0]        part_low;
  logic [1:0][7:0][4:0]        part_high_q;
  logic [1:0][7:0][4:0]        part_low_q;
  logic                        valid_q;
  logic                        write_q;
  logic                        last_q;
  logic                        two_q;
  logic                        odd_q;
  logic [1:0]                  state_high_q;
  logic [1:0]                  state_low_q;
  logic [8:0]                  base_q;
  logic [6:0]                  offset_q;
  logic [1:0][4:0]             reliability_high;
  logic [1:0][4:0]             reliability_low;

  assign final_diff[0] = tb_e0;
  assign final_diff[1] = tb_e1;

  // Start each pass with empty tracers
  // An empty tracer carries 31, which never lowers a reliability, so only its difference is
  // forced and its state is left as it is. A final pass that starts in the upper half of its top
  // word places the final tracers in slot 0, as if they had started a step above the pass.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 16; j++) begin
        entry_state[t][j] = tracer_state[t][j];
        entry_diff[t][j] = tracer_diff[t][j] | {5{tb_first}};
      end
      if (tb_first) begin
        entry_state[t][0] = tb_state_high ^ 2'(1 << t);
        entry_diff[t][0] = (tb_final && !tb_odd) ? final_diff[t] : NONE;
      end
    end
  end

  // Follow every tracer down two steps
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 16; j++) begin
        middle_state[t][j] = tb_word[32 + 8*entry_state[t][j] +: 2];
        bottom_state[t][j] = tb_word[8*middle_state[t][j] +: 2];
      end
    end
  end

  // Start two tracers per track
  // In a pass that starts in the lower half, the tracer of the upper step is the final tracer.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (tb_odd)
        diff_high[t] = final_diff[t];
      else
        diff_high[t] = {tb_word[32 + 8*tb_state_high + 2 + 3*t +: 3], tb_offset[0], 1'b1};
      diff_low[t] = {tb_word[8*tb_state_low + 2 + 3*t +: 3], tb_offset[0], 1'b0};
      rival_low[t] = tb_state_low ^ 2'(1 << t);
      rival_next[t] = tb_state_next ^ 2'(1 << t);
    end
  end

  // Shift the window by two steps
  det_clock_gate gate_tracer (
    .clk         (clk),
    .enable      (tb_valid),
    .test_enable (scan_en),
    .gclk        (gclk_tracer)
  );

  always_ff @(posedge gclk_tracer) begin
    for (int t = 0; t < 2; t++) begin
      tracer_state[t][0] <= rival_next[t];
      tracer_diff[t][0] <= diff_low[t];
      tracer_state[t][1] <= tb_word[8*rival_low[t] +: 2];
      tracer_diff[t][1] <= diff_high[t];
      for (int j = 2; j < 16; j++) begin
        tracer_state[t][j] <= bottom_state[t][j - 2];
        tracer_diff[t][j] <= entry_diff[t][j - 2];
      end
    end
  end

  // Mask the tracers that agree with the decoded path
  // Step 2w+1 sees all 16 tracers of each track. Step 2w sees 15 of them and the tracer that
  // starts at 2w+1, which differs in its own track only.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 16; j++) begin
          logic [1:0] flips_high;
          logic [1:0] flips_low;
          flips_high = entry_state[t][j] ^ tb_state_high;
          flips_low = middle_state[t][j] ^ tb_state_low;
          cand_high[u][16*t + j] = flips_high[u] ? entry_diff[t][j] : NONE;
          cand_low[u][16*t + j] = flips_low[u] ? entry_diff[t][j] : NONE;
        end
      end
      cand_low[u][15] = diff_high[u];
      cand_low[u][31] = NONE;
    end
  end

  // Reduce each group of four
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int g = 0; g < 8; g++) begin
        part_high[u][g] = min2(min2(cand_high[u][4*g], cand_high[u][4*g + 1]), min2(cand_high[u][4*g + 2], cand_high[u][4*g + 3]));
        part_low[u][g] = min2(min2(cand_low[u][4*g], cand_low[u][4*g + 1]), min2(cand_low[u][4*g + 2], cand_low[u][4*g + 3]));
      end
    end
  end

  det_clock_gate gate_stage (
    .clk         (clk),
    .enable      (tb_valid),
    .test_enable (scan_en),
    .gclk        (gclk_stage)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= tb_valid;
  end

  always_ff @(posedge gclk_stage) begin
    part_high_q <= part_high;
    part_low_q <= part_low;
    write_q <= tb_write;
    last_q <= tb_last;
    two_q <= tb_two;
    odd_q <= tb_odd;
    state_high_q <= tb_state_high;
    state_low_q <= tb_state_low;
    base_q <= tb_base;
    offset_q <= tb_offset;
  end

  // Reduce the groups as a balanced tree
  function automatic logic [4:0] min8(input logic [7:0][4:0] value);
    logic [3:0][4:0] level1;
    logic [1:0][4:0] level2;
    for (int i = 0; i < 4; i++) begin
      level1[i] = min2(value[2*i], value[2*i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = min2(level1[2*i], level1[2*i + 1]);
    end
    return min2(level2[0], level2[1]);
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      reliability_high[u] = min8(part_high_q[u]);
      reliability_low[u] = min8(part_low_q[u]);
    end
  end

  // Assemble the reorder word
  det_clock_gate gate_out (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      wr_valid <= valid_q && write_q;
      done_valid <= valid_q && last_q;
    end
  end

  always_ff @(posedge gclk_out) begin
    done_two <= two_q;
    wr_base <= base_q;
    wr_offset <= offset_q;
    wr_data[13:0] <= step_field(state_low_q, reliability_low[0], reliability_low[1]);
    wr_data[27:14] <= odd_q ? 14'd0 : step_field(state_high_q, reliability_high[0], reliability_high[1]);
  end

endmodule
