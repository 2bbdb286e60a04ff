// Survivor memory

module det_survivor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        st_valid,
  input  logic        st_sos,
  input  logic        st_eos,
  input  logic [31:0] st_word,
  input  logic [1:0]  st_final_state,
  input  logic [4:0]  st_final_e0,
  input  logic [4:0]  st_final_e1,
  // Survivor read, data on rd_word two cycles after the request
  input  logic        rd_en,
  input  logic [1:0]  rd_bank,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_word,
  // Banks whose last pass makes its last read in this cycle
  input  logic [3:0]  release_banks,
  output logic        bank_ready,
  // Pass request, in the cycle of the block's last word write
  output logic        pass_valid,
  output logic        pass_final,
  output logic        pass_odd,
  output logic        pass_lower,
  output logic [1:0]  pass_bank,
  output logic [6:0]  pass_word,
  output logic [8:0]  pass_base,
  output logic [1:0]  pass_sigma,
  output logic [4:0]  pass_e0,
  output logic [4:0]  pass_e1
);

  logic              gclk_step;
  logic              gclk_low;
  logic              gclk_high;
  logic              gclk_pass;
  logic              gclk_busy;
  logic              gclk_read;
  logic [7:0]        step_count;
  logic [7:0]        local_step;
  logic              has_prev;
  logic              has_prev_now;
  logic              block_start;
  logic              block_end;
  logic              pass_request;
  logic [1:0]        bank;
  logic [8:0]        base;
  logic [3:0]        busy;
  logic [3:0]        busy_next;
  logic [1:0]        bank_next;
  logic              write_en;
  logic [1:0]        write_bank;
  logic [6:0]        write_addr;
  logic [31:0]       low_word;
  logic [31:0]       high_word;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][6:0]   bank_addr;
  logic [3:0][63:0]  bank_rdata;
  logic [1:0]        read_bank1;
  logic [1:0]        read_bank2;

  // Locate the step in its block
  assign local_step = st_sos ? 8'd0 : step_count;
  assign has_prev_now = !st_sos && has_prev;
  assign block_start = (local_step == 8'd0);
  assign block_end = (local_step == 8'd255) || st_eos;
  assign pass_request = st_valid && block_end && (st_eos || has_prev_now);

  // Clock gates
  det_clock_gate gate_step (
    .clk         (clk),
    .enable      (st_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_step)
  );

  det_clock_gate gate_low (
    .clk         (clk),
    .enable      (st_valid & !local_step[0]),
    .test_enable (scan_en),
    .gclk        (gclk_low)
  );

  det_clock_gate gate_high (
    .clk         (clk),
    .enable      (st_valid & (local_step[0] | st_eos)),
    .test_enable (scan_en),
    .gclk        (gclk_high)
  );

  det_clock_gate gate_pass (
    .clk         (clk),
    .enable      (pass_request),
    .test_enable (scan_en),
    .gclk        (gclk_pass)
  );

  // Track blocks, banks and word bases
  always_ff @(posedge gclk_step) begin
    if (rst) begin
      step_count <= 8'd0;
      has_prev <= 1'b0;
      bank <= 2'd0;
      base <= 9'd0;
    end else begin
      step_count <= local_step + 8'd1;
      has_prev <= !st_eos && (has_prev_now || local_step == 8'd255);
      if (block_end) begin
        bank <= bank + 2'd1;
        base <= base + {2'b00, local_step[7:1]} + 9'd1;
      end
    end
  end

  always_ff @(posedge gclk_step) begin
    write_bank <= bank;
    write_addr <= local_step[7:1];
  end

  // Pack two steps into a word
  // The upper half of an odd block's last word is written as zero.
  always_ff @(posedge gclk_low) begin
    low_word <= st_word;
  end

  always_ff @(posedge gclk_high) begin
    high_word <= local_step[0] ? st_word : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_en <= 1'b0;
    else
      write_en <= st_valid && (local_step[0] || st_eos);
  end

  // Request passes
  always_ff @(posedge clk) begin
    if (rst)
      pass_valid <= 1'b0;
    else
      pass_valid <= pass_request;
  end

  always_ff @(posedge gclk_pass) begin
    pass_final <= st_eos;
    pass_odd <= !local_step[0];
    pass_lower <= has_prev_now;
    pass_bank <= bank;
    pass_word <= local_step[7:1];
    pass_base <= base;
    pass_sigma <= st_final_state;
    pass_e0 <= st_final_e0;
    pass_e1 <= st_final_e1;
  end

  // Hold banks from the first step to the last read
  always_comb begin
    busy_next = busy & ~release_banks;
    bank_next = bank;
    if (st_valid && block_start)
      busy_next[bank] = 1'b1;
    if (st_valid && block_end)
      bank_next = bank + 2'd1;
  end

  det_clock_gate gate_busy (
    .clk         (clk),
    .enable      ((st_valid && block_start) || (|release_banks) || rst),
    .test_enable (scan_en),
    .gclk        (gclk_busy)
  );

  always_ff @(posedge gclk_busy) begin
    if (rst)
      busy <= 4'd0;
    else
      busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_ready <= 1'b0;
    else
      bank_ready <= !busy_next[bank_next];
  end

  // Share each bank port between the writer and the pass engine
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = write_en && (write_bank == b[1:0]);
      bank_ce[b] = bank_we[b] || (rd_en && rd_bank == b[1:0]);
      bank_addr[b] = bank_we[b] ? write_addr : rd_addr;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    det_sram_128x64 sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   ({high_word, low_word}),
      .rdata   (bank_rdata[b])
    );
  end

  // Select read data
  // The pass engine holds rd_bank while it idles, so the bank pipeline moves
  // only with a read or while its two stages differ.
  det_clock_gate gate_read (
    .clk         (clk),
    .enable      (rd_en || read_bank1 != read_bank2),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    read_bank1 <= rd_bank;
    read_bank2 <= read_bank1;
  end

  assign rd_word = bank_rdata[read_bank2];

  // Check bank use
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_en && rd_en && write_bank == rd_bank));
      if (st_valid && block_start)
        assert (!busy[bank] || release_banks[bank]);
    end
  end

endmodule
