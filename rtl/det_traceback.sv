// Traceback pass engine

module det_traceback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // Pass request
  input  logic        pass_valid,
  input  logic        pass_final,
  input  logic        pass_odd,
  input  logic        pass_lower,
  input  logic [1:0]  pass_bank,
  input  logic [6:0]  pass_word,
  input  logic [8:0]  pass_base,
  input  logic [1:0]  pass_sigma,
  input  logic [4:0]  pass_e0,
  input  logic [4:0]  pass_e1,
  // Survivor read, rd_word two cycles after the request
  output logic        rd_en,
  output logic [1:0]  rd_bank,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_word,
  output logic [3:0]  release_banks,
  // Survivor word with its decoded states (steps 2w+1, 2w and 2w-1)
  output logic        tb_valid,
  output logic        tb_first,
  output logic        tb_odd,
  output logic        tb_final,
  output logic        tb_write,
  output logic        tb_last,
  output logic        tb_two,
  output logic [63:0] tb_word,
  output logic [1:0]  tb_state_high,
  output logic [1:0]  tb_state_low,
  output logic [1:0]  tb_state_next,
  output logic [8:0]  tb_base,
  output logic [6:0]  tb_offset,
  output logic [4:0]  tb_e0,
  output logic [4:0]  tb_e1
);

  typedef struct packed {
    logic       final_pass;
    logic       odd;
    logic       lower;
    logic [1:0] bank;
    logic [6:0] word;
    logic [8:0] base;
    logic [1:0] sigma;
    logic [4:0] e0;
    logic [4:0] e1;
  } pass_t;

  typedef struct packed {
    logic       first;
    logic       odd;
    logic       final_pass;
    logic       write;
    logic       last;
    logic       two;
    logic [8:0] base;
    logic [6:0] offset;
    logic [1:0] sigma;
    logic [4:0] e0;
    logic [4:0] e1;
  } read_info_t;

  logic [3:0]       gclk_queue;
  logic             gclk_pass;
  logic             gclk_word;
  logic             gclk_pointer;
  logic             gclk_address;
  logic             gclk_last;
  logic             gclk_info1;
  logic             gclk_info2;
  pass_t            queue [4];
  pass_t            request;
  pass_t            head;
  pass_t            current;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic             empty;
  logic             engine_free;
  logic             pop;
  logic             phase;
  logic             first;
  logic             last;
  logic             rd_en_next;
  logic [1:0]       rd_bank_next;
  logic [6:0]       rd_addr_next;
  logic             phase_next;
  logic             first_next;
  logic             last_next;
  read_info_t       info;
  read_info_t       info1;
  read_info_t       info2;
  logic             valid1;
  logic             valid2;
  logic [1:0]       state_high;
  logic [1:0]       state_low;
  logic [1:0]       state_next;

  // Queue passes in request order
  assign request = '{
    final_pass: pass_final,
    odd:        pass_odd,
    lower:      pass_lower,
    bank:       pass_bank,
    word:       pass_word,
    base:       pass_base,
    sigma:      pass_sigma,
    e0:         pass_e0,
    e1:         pass_e1
  };

  for (genvar i = 0; i < 4; i++) begin : g_queue
    det_clock_gate gate_entry (
      .clk         (clk),
      .enable      (pass_valid && write_ptr[1:0] == i),
      .test_enable (scan_en),
      .gclk        (gclk_queue[i])
    );

    pass_t entry;

    always_ff @(posedge gclk_queue[i]) begin
      entry <= request;
    end

    assign queue[i] = entry;
  end

  assign empty = (write_ptr == read_ptr);
  assign head = queue[read_ptr[1:0]];
  assign engine_free = !rd_en || last;
  assign pop = engine_free && !empty;

  det_clock_gate gate_pointer (
    .clk         (clk),
    .enable      (pass_valid || pop || rst),
    .test_enable (scan_en),
    .gclk        (gclk_pointer)
  );

  always_ff @(posedge gclk_pointer) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      write_ptr <= write_ptr + {2'b00, pass_valid};
      read_ptr <= read_ptr + {2'b00, pop};
    end
  end

  // Take the next pass
  det_clock_gate gate_pass (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (gclk_pass)
  );

  always_ff @(posedge gclk_pass) begin
    current <= head;
  end

  // Step the read address down through the top block, then the block before it
  always_comb begin
    rd_en_next = 1'b1;
    rd_bank_next = rd_bank;
    rd_addr_next = rd_addr - 7'd1;
    phase_next = phase;
    first_next = 1'b0;
    last_next = (rd_addr == 7'd1) && (phase || !current.lower);
    if (pop) begin
      rd_bank_next = head.bank;
      rd_addr_next = head.word;
      phase_next = 1'b0;
      first_next = 1'b1;
      last_next = (head.word == 7'd0) && !head.lower;
    end else if (engine_free) begin
      rd_en_next = 1'b0;
      last_next = 1'b0;
    end else if (rd_addr == 7'd0) begin
      rd_bank_next = current.bank - 2'd1;
      rd_addr_next = 7'd127;
      phase_next = 1'b1;
      last_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_en <= 1'b0;
    else
      rd_en <= rd_en_next;
    first <= first_next;
  end

  // Hold last while the engine idles
  det_clock_gate gate_last (
    .clk         (clk),
    .enable      (rd_en || pop || rst),
    .test_enable (scan_en),
    .gclk        (gclk_last)
  );

  always_ff @(posedge gclk_last) begin
    if (rst)
      last <= 1'b0;
    else
      last <= last_next;
  end

  // Hold the read address while the engine idles
  det_clock_gate gate_address (
    .clk         (clk),
    .enable      (rd_en_next),
    .test_enable (scan_en),
    .gclk        (gclk_address)
  );

  always_ff @(posedge gclk_address) begin
    rd_bank <= rd_bank_next;
    rd_addr <= rd_addr_next;
    phase <= phase_next;
  end

  // Free the banks after the last read of a pass
  always_comb begin
    release_banks = 4'd0;
    if (rd_en && last) begin
      if (current.final_pass)
        release_banks[current.bank] = 1'b1;
      if (current.lower)
        release_banks[current.bank - 2'd1] = 1'b1;
    end
  end

  // Carry each read's position to its data
  assign info = '{
    first:      first,
    odd:        first && current.odd,
    final_pass: current.final_pass,
    write:      current.final_pass || phase,
    last:       last,
    two:        current.final_pass && current.lower,
    base:       phase ? current.base - 9'd128 : current.base,
    offset:     rd_addr,
    sigma:      current.sigma,
    e0:         current.e0,
    e1:         current.e1
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= rd_en;
      valid2 <= valid1;
    end
  end

  det_clock_gate gate_info1 (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (gclk_info1)
  );

  det_clock_gate gate_info2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gclk        (gclk_info2)
  );

  always_ff @(posedge gclk_info1) begin
    info1 <= info;
  end

  always_ff @(posedge gclk_info2) begin
    info2 <= info1;
  end

  // Follow the decoded path two steps a cycle
  // A pass of odd length starts in the lower half of its top word, at the final state.
  always_comb begin
    if (info2.first)
      state_high = info2.final_pass ? info2.sigma : 2'd0;
    else
      state_high = tb_state_next;
    if (info2.odd)
      state_low = info2.sigma;
    else
      state_low = rd_word[32 + 8*state_high +: 2];
    state_next = rd_word[8*state_low +: 2];
  end

  det_clock_gate gate_word (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gclk        (gclk_word)
  );

  always_ff @(posedge clk) begin
    if (rst)
      tb_valid <= 1'b0;
    else
      tb_valid <= valid2;
  end

  always_ff @(posedge gclk_word) begin
    tb_first <= info2.first;
    tb_odd <= info2.odd;
    tb_final <= info2.final_pass;
    tb_write <= info2.write;
    tb_last <= info2.last;
    tb_two <= info2.two;
    tb_word <= rd_word;
    tb_state_high <= state_high;
    tb_state_low <= state_low;
    tb_state_next <= state_next;
    tb_base <= info2.base;
    tb_offset <= info2.offset;
    tb_e0 <= info2.e0;
    tb_e1 <= info2.e1;
  end

  // Check the queue depth
  always_ff @(posedge clk) begin
    if (!rst && pass_valid)
      assert (write_ptr - read_ptr != 3'd4);
  end

endmodule
