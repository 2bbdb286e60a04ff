// Trellis back end testbench

module trellis_tb;

  localparam int SLOTS = 256;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         bm_valid = 1'b0;
  logic         bm_sos = 1'b0;
  logic         bm_eos = 1'b0;
  logic [127:0] bm_metric = '0;
  logic         sym_valid = 1'b0;
  logic         sym_sos = 1'b0;
  logic         sym_eos = 1'b0;
  logic         bank_ready;
  logic         blocks_ready;
  logic         busy;
  logic         out_valid;
  logic         out_sos;
  logic         out_eos;
  logic         out_bit0;
  logic         out_bit1;
  logic [5:0]   out_llr0;
  logic [5:0]   out_llr1;

  logic [130:0] delay_line [SLOTS];
  string        stim_path;
  string        out_path;
  string        accept_path;
  int           delay;
  int           stim_file;
  int           out_file;
  int           accept_file;
  int           cycle;
  int           gap;
  int           sos;
  int           eos;
  logic [127:0] metric;
  int           symbols;
  int           outputs;
  int           stalls;
  int           dirty;
  int           unknown;
  int           idle;
  bit           have_symbol;
  bit           stim_done;

  trellis_top dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .bm_valid     (bm_valid),
    .bm_sos       (bm_sos),
    .bm_eos       (bm_eos),
    .bm_metric    (bm_metric),
    .sym_valid    (sym_valid),
    .sym_sos      (sym_sos),
    .sym_eos      (sym_eos),
    .bank_ready   (bank_ready),
    .blocks_ready (blocks_ready),
    .busy         (busy),
    .out_valid    (out_valid),
    .out_sos      (out_sos),
    .out_eos      (out_eos),
    .out_bit0     (out_bit0),
    .out_bit1     (out_bit1),
    .out_llr0     (out_llr0),
    .out_llr1     (out_llr1)
  );

  always #1 clk = ~clk;

  // Read the next symbol: idle cycles before it, flags and branch metrics
  task automatic next_symbol();
    int fields;
    fields = $fscanf(stim_file, "%d %d %d %h\n", gap, sos, eos, metric);
    have_symbol = (fields == 4);
    if (!have_symbol)
      stim_done = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_path))
      stim_path = "stim.txt";
    if (!$value$plusargs("out=%s", out_path))
      out_path = "out.txt";
    if (!$value$plusargs("accept=%s", accept_path))
      accept_path = "accept.txt";
    if (!$value$plusargs("delay=%d", delay))
      delay = 16;
    stim_file = $fopen(stim_path, "r");
    out_file = $fopen(out_path, "w");
    accept_file = $fopen(accept_path, "w");
    if (stim_file == 0 || out_file == 0 || accept_file == 0)
      $fatal(1, "cannot open the stimulus or result files");
    for (int i = 0; i < SLOTS; i++)
      delay_line[i] = '0;

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Offer symbols, holding a first symbol while the back end has no room
    next_symbol();
    cycle = 0;
    while (!stim_done || busy || idle < 64) begin
      sym_valid = 1'b0;
      sym_sos = 1'b0;
      sym_eos = 1'b0;
      if (have_symbol && gap > 0) begin
        gap--;
      end else if (have_symbol && sos != 0 && !(bank_ready && blocks_ready)) begin
        stalls++;
      end else if (have_symbol) begin
        sym_valid = 1'b1;
        sym_sos = (sos != 0);
        sym_eos = (eos != 0);
        delay_line[(cycle + delay) % SLOTS] = {1'b1, sos[0], eos[0], metric};
        $fwrite(accept_file, "%0d\n", cycle);
        symbols++;
        next_symbol();
      end

      // Branch metrics follow the accepted symbol after the network delay
      {bm_valid, bm_sos, bm_eos, bm_metric} = delay_line[cycle % SLOTS];
      delay_line[cycle % SLOTS] = '0;

      // Record outputs, which must be known and zero when out_valid is low
      if ($isunknown({out_valid, out_sos, out_eos, out_bit0, out_bit1, out_llr0, out_llr1, bank_ready, blocks_ready, busy})) begin
        unknown++;
      end else if (out_valid) begin
        $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, out_sos, out_eos, out_bit0, out_bit1, $signed(out_llr0), $signed(out_llr1));
        outputs++;
      end else if (out_sos || out_eos || out_bit0 || out_bit1 || out_llr0 != 0 || out_llr1 != 0) begin
        dirty++;
      end
      idle = (stim_done && !busy && !out_valid) ? idle + 1 : 0;

      @(negedge clk);
      cycle++;
      if (cycle > 50000000)
        $fatal(1, "no end after %0d cycles", cycle);
    end

    $fclose(out_file);
    $fclose(accept_file);
    $display("TB symbols=%0d outputs=%0d stall_cycles=%0d dirty=%0d unknown=%0d cycles=%0d", symbols, outputs, stalls, dirty, unknown, cycle);
    $finish;
  end

endmodule
