// Network unit testbench

module network_tb;

  parameter int N_HIDDEN = 6;

  localparam int HIDDEN_BITS = 66 * N_HIDDEN;
  localparam int OUTPUT_BITS = 6 * (N_HIDDEN + 1) * 16;
  localparam int DRAIN_LIMIT = 64;

  logic                   clk;
  logic                   rst;
  logic                   scan_en;
  logic                   sym_valid;
  logic                   sym_sos;
  logic                   sym_eos;
  logic [5:0]             sym_sample0;
  logic [5:0]             sym_sample1;
  logic [5:0]             sym_prior0;
  logic [5:0]             sym_prior1;
  logic [HIDDEN_BITS-1:0] w_hidden;
  logic [OUTPUT_BITS-1:0] w_output;
  logic                   win_valid;
  logic                   win_sos;
  logic                   win_eos;
  logic [59:0]            win_x;
  logic [5:0]             win_prior0;
  logic [5:0]             win_prior1;
  logic                   window_busy;
  logic                   hid_valid;
  logic                   hid_sos;
  logic                   hid_eos;
  logic [8*N_HIDDEN-1:0]  hid_h;
  logic [5:0]             hid_prior0;
  logic [5:0]             hid_prior1;
  logic                   hidden_busy;
  logic                   bm_valid;
  logic                   bm_sos;
  logic                   bm_eos;
  logic [127:0]           bm_metric;
  logic                   output_busy;
  logic                   any_busy;

  det_window u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_sos     (sym_sos),
    .sym_eos     (sym_eos),
    .sym_sample0 (sym_sample0),
    .sym_sample1 (sym_sample1),
    .sym_prior0  (sym_prior0),
    .sym_prior1  (sym_prior1),
    .win_valid   (win_valid),
    .win_sos     (win_sos),
    .win_eos     (win_eos),
    .win_x       (win_x),
    .win_prior0  (win_prior0),
    .win_prior1  (win_prior1),
    .busy        (window_busy)
  );

  det_hidden #(.N_HIDDEN(N_HIDDEN)) u_hidden (
    .clk        (clk),
    .rst        (rst),
    .win_valid  (win_valid),
    .win_sos    (win_sos),
    .win_eos    (win_eos),
    .win_x      (win_x),
    .win_prior0 (win_prior0),
    .win_prior1 (win_prior1),
    .w_hidden   (w_hidden),
    .hid_valid  (hid_valid),
    .hid_sos    (hid_sos),
    .hid_eos    (hid_eos),
    .hid_h      (hid_h),
    .hid_prior0 (hid_prior0),
    .hid_prior1 (hid_prior1),
    .busy       (hidden_busy)
  );

  det_output #(.N_HIDDEN(N_HIDDEN)) u_output (
    .clk        (clk),
    .rst        (rst),
    .hid_valid  (hid_valid),
    .hid_sos    (hid_sos),
    .hid_eos    (hid_eos),
    .hid_h      (hid_h),
    .hid_prior0 (hid_prior0),
    .hid_prior1 (hid_prior1),
    .w_output   (w_output),
    .bm_valid   (bm_valid),
    .bm_sos     (bm_sos),
    .bm_eos     (bm_eos),
    .bm_metric  (bm_metric),
    .busy       (output_busy)
  );

  assign any_busy = window_busy | hidden_busy | output_busy;

  // Run the clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  int stimulus;
  int result;
  int errors;
  int cycles;
  int lines;

  // Record every stream beat
  always @(posedge clk) begin
    if (result != 0 && !rst) begin
      if (win_valid) begin
        $fwrite(result, "X %0d %0d %h %h %h\n", win_sos, win_eos, win_x, win_prior0, win_prior1);
      end
      if (hid_valid) begin
        $fwrite(result, "H %0d %0d %h %h %h\n", hid_sos, hid_eos, hid_h, hid_prior0, hid_prior1);
      end
      if (bm_valid) begin
        $fwrite(result, "B %0d %0d %h\n", bm_sos, bm_eos, bm_metric);
      end
    end
  end

  int unknown_faults;
  int beats_checked;

  // Check that no unknown value leaves a unit
  // The data registers have no reset, so they start unknown in a four-state
  // simulator. Framing and busy must be known from the first reset on, and the
  // data of every valid beat must be known.
  always @(posedge clk) begin
    if (result != 0 && !rst) begin
      if ($isunknown({win_valid, win_sos, win_eos, window_busy, hid_valid, hid_sos, hid_eos, hidden_busy,
                      bm_valid, bm_sos, bm_eos, output_busy})) begin
        $display("ERROR: unknown framing or busy at cycle %0d", cycles);
        unknown_faults <= unknown_faults + 1;
      end
      if (win_valid === 1'b1 && $isunknown({win_x, win_prior0, win_prior1})) begin
        $display("ERROR: unknown window data at cycle %0d", cycles);
        unknown_faults <= unknown_faults + 1;
      end
      if (hid_valid === 1'b1 && $isunknown({hid_h, hid_prior0, hid_prior1})) begin
        $display("ERROR: unknown hidden values at cycle %0d", cycles);
        unknown_faults <= unknown_faults + 1;
      end
      if (bm_valid === 1'b1 && $isunknown(bm_metric)) begin
        $display("ERROR: unknown branch metrics at cycle %0d", cycles);
        unknown_faults <= unknown_faults + 1;
      end
      beats_checked <= beats_checked + int'(win_valid === 1'b1) + int'(hid_valid === 1'b1) + int'(bm_valid === 1'b1);
    end
  end

  logic window_open;
  int   hidden_held;
  int   output_held;
  int   busy_faults;

  // Check that busy covers all held data
  always @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      hidden_held <= 0;
      output_held <= 0;
    end else begin
      if ((window_open || win_valid) && !window_busy) begin
        $display("ERROR: window holds data at cycle %0d without busy", cycles);
        busy_faults <= busy_faults + 1;
      end
      if (hidden_held != 0 && !hidden_busy) begin
        $display("ERROR: hidden layer holds data at cycle %0d without busy", cycles);
        busy_faults <= busy_faults + 1;
      end
      if (output_held != 0 && !output_busy) begin
        $display("ERROR: output layer holds data at cycle %0d without busy", cycles);
        busy_faults <= busy_faults + 1;
      end
      if (sym_valid && sym_sos) begin
        window_open <= 1'b1;
      end else if (win_valid && win_eos) begin
        window_open <= 1'b0;
      end
      hidden_held <= hidden_held + int'(win_valid) - int'(hid_valid);
      output_held <= output_held + int'(hid_valid) - int'(bm_valid);
    end
  end

  // Drive one idle or symbol cycle
  task automatic drive(input logic valid, input logic sos, input logic eos,
                       input logic [5:0] sample0, input logic [5:0] sample1,
                       input logic [5:0] prior0, input logic [5:0] prior1);
    @(negedge clk);
    sym_valid = valid;
    sym_sos = sos;
    sym_eos = eos;
    sym_sample0 = sample0;
    sym_sample1 = sample1;
    sym_prior0 = prior0;
    sym_prior1 = prior1;
    cycles++;
  endtask

  // Fail when weights would change under data
  // A symbol offered in this cycle counts as well, because the window takes it at the next edge.
  task automatic load_weights(input logic [HIDDEN_BITS-1:0] hidden_weights,
                              input logic [OUTPUT_BITS-1:0] output_weights);
    if (any_busy || sym_valid) begin
      $display("ERROR: weights change at cycle %0d while busy", cycles);
      errors++;
    end
    w_hidden = hidden_weights;
    w_output = output_weights;
  endtask

  // Count a stimulus line that does not parse
  task automatic check_fields(input int found, input int wanted);
    if (found != wanted) begin
      $display("ERROR: stimulus line %0d has %0d of %0d fields", lines, found, wanted);
      errors++;
    end
  endtask

  string stimulus_file;
  string result_file;
  string kind;
  logic [HIDDEN_BITS-1:0] next_hidden;
  logic [OUTPUT_BITS-1:0] next_output;
  logic                   valid;
  logic                   sos;
  logic                   eos;
  logic [5:0]             sample0;
  logic [5:0]             sample1;
  logic [5:0]             prior0;
  logic [5:0]             prior1;
  int                     count;
  int                     waited;
  int                     fields;

  // Play the stimulus file
  initial begin
    errors = 0;
    busy_faults = 0;
    unknown_faults = 0;
    beats_checked = 0;
    cycles = 0;
    lines = 0;
    result = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    sym_valid = 1'b0;
    sym_sos = 1'b0;
    sym_eos = 1'b0;
    sym_sample0 = 6'd0;
    sym_sample1 = 6'd0;
    sym_prior0 = 6'd0;
    sym_prior1 = 6'd0;
    w_hidden = '0;
    w_output = '0;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("result=%s", result_file)) begin
      $display("ERROR: +stimulus= and +result= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $display("ERROR: cannot open %s", stimulus_file);
      $finish;
    end
    result = $fopen(result_file, "w");

    repeat (4) begin
      drive(1'b0, 1'b0, 1'b0, 6'd0, 6'd0, 6'd0, 6'd0);
    end
    rst = 1'b0;

    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%s", kind);
      if (fields != 1) begin
        break;
      end
      lines++;
      if (kind == "C") begin
        fields = $fscanf(stimulus, "%h %h %h %h %h %h %h", valid, sos, eos, sample0, sample1, prior0, prior1);
        check_fields(fields, 7);
        drive(valid, sos, eos, sample0, sample1, prior0, prior1);
      end else if (kind == "W") begin
        fields = $fscanf(stimulus, "%h %h", next_hidden, next_output);
        check_fields(fields, 2);
        waited = 0;
        while ((any_busy || sym_valid) && waited <= DRAIN_LIMIT) begin
          drive(1'b0, 1'b0, 1'b0, 6'($urandom), 6'($urandom), 6'($urandom), 6'($urandom));
          waited++;
        end
        if (waited > DRAIN_LIMIT) begin
          $display("ERROR: busy still high %0d cycles after the drain began", waited);
          errors++;
        end
        load_weights(next_hidden, next_output);
      end else if (kind == "A") begin
        fields = $fscanf(stimulus, "%h %h", next_hidden, next_output);
        check_fields(fields, 2);
        load_weights(next_hidden, next_output);
      end else if (kind == "R") begin
        fields = $fscanf(stimulus, "%d", count);
        check_fields(fields, 1);
        @(negedge clk);
        rst = 1'b1;
        $fwrite(result, "R\n");
        repeat (count) begin
          drive(1'b0, 1'b0, 1'b0, 6'($urandom), 6'($urandom), 6'($urandom), 6'($urandom));
        end
        rst = 1'b0;
        if (any_busy) begin
          $display("ERROR: busy high after reset at cycle %0d", cycles);
          errors++;
        end
      end else begin
        $display("ERROR: unknown stimulus line %s", kind);
        errors++;
        break;
      end
      if (lines % 20000 == 0) begin
        $display("  %0d stimulus lines, %0d cycles", lines, cycles);
      end
    end

    repeat (DRAIN_LIMIT) begin
      drive(1'b0, 1'b0, 1'b0, 6'd0, 6'd0, 6'd0, 6'd0);
    end
    if (any_busy) begin
      $display("ERROR: busy still high at the end");
      errors++;
    end
    @(negedge clk);
    $fclose(result);
    $fclose(stimulus);
    $display("network_tb N_HIDDEN=%0d: %0d beats checked for unknown values, %0d unknown", N_HIDDEN, beats_checked, unknown_faults);
    $display("network_tb N_HIDDEN=%0d: %0d lines, %0d cycles, %0d errors", N_HIDDEN, lines, cycles,
             errors + busy_faults + unknown_faults);
    $finish;
  end

endmodule
