// Reorder buffer and output timing

module det_reorder #(
  parameter int LATENCY = 840
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // Accepted symbol, in the cycle after the accepting edge
  input  logic        sym_valid,
  input  logic        sym_sos,
  input  logic        sym_eos,
  // Decoded word, at word wr_base + wr_offset of the buffer
  input  logic        wr_valid,
  input  logic [8:0]  wr_base,
  input  logic [6:0]  wr_offset,
  input  logic [27:0] wr_data,
  input  logic        done_valid,
  input  logic        done_two,
  output logic        blocks_ready,
  output logic        busy,
  output logic        out_valid,
  output logic        out_sos,
  output logic        out_eos,
  output logic        out_bit0,
  output logic        out_bit1,
  output logic [5:0]  out_llr0,
  output logic [5:0]  out_llr1
);

  // A block is due this many cycles after its first sym_valid cycle, less the tap register. Its
  // output then starts in the cycle after the due pointer moves and leaves the output registers
  // the cycle after that.
  localparam int DUE_DELAY = LATENCY - 4;
  localparam int TIME_BITS = $clog2(DUE_DELAY + 2);

  logic                   gclk_tap;
  logic [15:0]            gclk_start;
  logic [15:0]            gclk_end;
  logic                   gclk_write;
  logic                   gclk_fetch;
  logic [7:0]             gclk_fifo;
  logic                   gclk_block;
  logic                   gclk_step;
  logic                   gclk_list;
  logic                   gclk_queue;
  logic                   gclk_out;
  logic                   gclk_state;
  logic [TIME_BITS-1:0]   now;
  logic                   tap_valid;
  logic                   tap_sos;
  logic                   tap_eos;
  logic [7:0]             tap_count;
  logic [7:0]             tap_step;
  logic                   block_start;
  logic                   block_end;
  logic [3:0]             open_index;
  logic [3:0]             end_index;
  logic [TIME_BITS-1:0]   due_time [16];
  logic [15:0]            first_block;
  logic [7:0]             last_step [16];
  logic [15:0]            last_block;
  logic [4:0]             alloc_ptr;
  logic [4:0]             due_ptr;
  logic [4:0]             done_ptr;
  logic [4:0]             fetch_ptr;
  logic [4:0]             out_ptr;
  logic                   due_hit;
  logic                   write_valid_q;
  logic [8:0]             write_addr_q;
  logic [8:0]             write_base_q;
  logic [6:0]             write_offset_q;
  logic [27:0]            write_data_q;
  logic                   fetch;
  logic [6:0]             fetch_word;
  logic [8:0]             fetch_addr;
  logic                   fetch_block_end;
  logic                   read_valid_q;
  logic [8:0]             read_addr_q;
  logic [1:0]             bank_ce;
  logic [1:0]             bank_we;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][31:0]   bank_rdata;
  logic                   return_valid1;
  logic                   return_valid2;
  logic                   return_bank1;
  logic                   return_bank2;
  logic [27:0]            fifo_data [8];
  logic [2:0]             fifo_write_ptr;
  logic [2:0]             fifo_read_ptr;
  logic [3:0]             fifo_count;
  logic [3:0]             credit;
  logic                   pop;
  logic                   streaming;
  logic [7:0]             step;
  logic [7:0]             block_last_step;
  logic                   block_last;
  logic [3:0]             head;
  logic                   start;
  logic                   emit;
  logic [7:0]             step_now;
  logic [7:0]             last_now;
  logic                   is_last;
  logic [27:0]            head_word;
  logic [13:0]            field;

  // Count cycles
  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  // Register the tap
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_sos <= 1'b0;
      tap_eos <= 1'b0;
    end else begin
      tap_valid <= sym_valid;
      tap_sos <= sym_sos;
      tap_eos <= sym_eos;
    end
  end

  // Cut the accepted symbols into blocks
  assign tap_step = tap_sos ? 8'd0 : tap_count;
  assign block_start = tap_valid && tap_step == 8'd0;
  assign block_end = tap_valid && (tap_step == 8'd255 || tap_eos);
  assign end_index = block_start ? alloc_ptr[3:0] : open_index;

  det_clock_gate gate_tap (
    .clk         (clk),
    .enable      (tap_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_tap)
  );

  always_ff @(posedge gclk_tap) begin
    if (rst)
      tap_count <= 8'd0;
    else
      tap_count <= tap_step + 8'd1;
  end

  always_ff @(posedge gclk_tap) begin
    open_index <= end_index;
  end

  // Record each block in the list
  for (genvar i = 0; i < 16; i++) begin : g_entry
    det_clock_gate gate_start (
      .clk         (clk),
      .enable      (block_start && alloc_ptr[3:0] == i),
      .test_enable (scan_en),
      .gclk        (gclk_start[i])
    );

    det_clock_gate gate_end (
      .clk         (clk),
      .enable      (block_end && end_index == i),
      .test_enable (scan_en),
      .gclk        (gclk_end[i])
    );

    logic [TIME_BITS-1:0] entry_due;
    logic                 entry_first;
    logic [7:0]           entry_last_step;
    logic                 entry_last;

    always_ff @(posedge gclk_start[i]) begin
      entry_due <= now + TIME_BITS'(DUE_DELAY);
      entry_first <= tap_sos;
    end

    always_ff @(posedge gclk_end[i]) begin
      entry_last_step <= tap_step;
      entry_last <= tap_eos;
    end

    assign due_time[i] = entry_due;
    assign first_block[i] = entry_first;
    assign last_step[i] = entry_last_step;
    assign last_block[i] = entry_last;
  end

  // Mark blocks due, in acceptance order
  // Every entry is watched from its allocation until its due time, which is shorter than the
  // wrap of the cycle counter, and at most one entry falls due per cycle.
  assign due_hit = (due_ptr != alloc_ptr) && (now == due_time[due_ptr[3:0]]);

  // Gate the list pointers, out_ptr included
  det_clock_gate gate_list (
    .clk         (clk),
    .enable      (block_start || due_hit || done_valid || (emit && is_last) || rst),
    .test_enable (scan_en),
    .gclk        (gclk_list)
  );

  always_ff @(posedge gclk_list) begin
    if (rst) begin
      alloc_ptr <= 5'd0;
      due_ptr <= 5'd0;
      done_ptr <= 5'd0;
    end else begin
      alloc_ptr <= alloc_ptr + {4'd0, block_start};
      due_ptr <= due_ptr + {4'd0, due_hit};
      if (done_valid)
        done_ptr <= done_ptr + (done_two ? 5'd2 : 5'd1);
    end
  end

  // Register the writes
  det_clock_gate gate_write (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (gclk_write)
  );

  always_ff @(posedge clk) begin
    if (rst)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= wr_valid;
  end

  always_ff @(posedge gclk_write) begin
    write_addr_q <= wr_base + {2'b00, wr_offset};
    write_base_q <= wr_base;
    write_offset_q <= wr_offset;
    write_data_q <= wr_data;
  end

  // Fetch words of decoded blocks in order
  // A fetch waits for a cycle in which the other bank is written. The writer alternates banks
  // within a pass, so the wait is one cycle, two at the start of a pass. Eight words in flight
  // or queued keep the queue from running low at a block boundary while a pass writes.
  assign fetch_block_end = (fetch_word == last_step[fetch_ptr[3:0]][7:1]);
  assign fetch = (fetch_ptr != done_ptr) && (credit < 4'd8) && !(wr_valid && (wr_base[0] ^ wr_offset[0]) == fetch_addr[0]);

  det_clock_gate gate_fetch (
    .clk         (clk),
    .enable      (fetch | rst),
    .test_enable (scan_en),
    .gclk        (gclk_fetch)
  );

  always_ff @(posedge gclk_fetch) begin
    if (rst) begin
      fetch_ptr <= 5'd0;
      fetch_word <= 7'd0;
      fetch_addr <= 9'd0;
    end else begin
      fetch_addr <= fetch_addr + 9'd1;
      if (fetch_block_end) begin
        fetch_ptr <= fetch_ptr + 5'd1;
        fetch_word <= 7'd0;
      end else begin
        fetch_word <= fetch_word + 7'd1;
      end
    end
  end

  always_ff @(posedge gclk_fetch) begin
    read_addr_q <= fetch_addr;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= fetch;
  end

  // Share each bank port between the writer and the reader
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = write_valid_q && write_addr_q[0] == b[0];
      bank_ce[b] = bank_we[b] || (read_valid_q && read_addr_q[0] == b[0]);
      bank_addr[b] = bank_we[b] ? write_addr_q[8:1] : read_addr_q[8:1];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    det_sram_256x32 sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   ({4'd0, write_data_q}),
      .rdata   (bank_rdata[b])
    );
  end

  // Gate the return banks and streaming
  // The return banks load only behind a read, and streaming changes only
  // while words are emitted.
  det_clock_gate gate_state (
    .clk         (clk),
    .enable      (read_valid_q || return_valid1 || emit || rst),
    .test_enable (scan_en),
    .gclk        (gclk_state)
  );

  // Queue the words read
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid1 <= 1'b0;
      return_valid2 <= 1'b0;
    end else begin
      return_valid1 <= read_valid_q;
      return_valid2 <= return_valid1;
    end
  end

  always_ff @(posedge gclk_state) begin
    return_bank1 <= read_addr_q[0];
    return_bank2 <= return_bank1;
  end

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    det_clock_gate gate_fifo (
      .clk         (clk),
      .enable      (return_valid2 && fifo_write_ptr == i),
      .test_enable (scan_en),
      .gclk        (gclk_fifo[i])
    );

    logic [27:0]          entry_data;

    always_ff @(posedge gclk_fifo[i]) begin
      entry_data <= bank_rdata[return_bank2][27:0];
    end

    assign fifo_data[i] = entry_data;
  end

  det_clock_gate gate_queue (
    .clk         (clk),
    .enable      (return_valid2 || pop || fetch || rst),
    .test_enable (scan_en),
    .gclk        (gclk_queue)
  );

  always_ff @(posedge gclk_queue) begin
    if (rst) begin
      fifo_write_ptr <= 3'd0;
      fifo_read_ptr <= 3'd0;
      fifo_count <= 4'd0;
      credit <= 4'd0;
    end else begin
      fifo_write_ptr <= fifo_write_ptr + {2'd0, return_valid2};
      fifo_read_ptr <= fifo_read_ptr + {2'd0, pop};
      fifo_count <= fifo_count + {3'd0, return_valid2} - {3'd0, pop};
      credit <= credit + {3'd0, fetch} - {3'd0, pop};
    end
  end

  // Start a block when it is due and its first words are queued
  assign head = out_ptr[3:0];
  assign start = !streaming && (out_ptr != due_ptr) && (fifo_count >= 4'd2 || (fifo_count != 4'd0 && last_step[head] <= 8'd1));
  assign emit = start || streaming;
  assign step_now = start ? 8'd0 : step;
  assign last_now = start ? last_step[head] : block_last_step;
  assign is_last = (step_now == last_now);
  assign pop = emit && (step_now[0] || is_last);
  assign head_word = fifo_data[fifo_read_ptr];
  assign field = step_now[0] ? head_word[27:14] : head_word[13:0];

  det_clock_gate gate_block (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (gclk_block)
  );

  always_ff @(posedge gclk_block) begin
    block_last_step <= last_step[head];
    block_last <= last_block[head];
  end

  det_clock_gate gate_step (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (gclk_step)
  );

  always_ff @(posedge gclk_step) begin
    step <= step_now + 8'd1;
  end

  always_ff @(posedge gclk_state) begin
    if (rst)
      streaming <= 1'b0;
    else
      streaming <= emit && !is_last;
  end

  always_ff @(posedge gclk_list) begin
    if (rst)
      out_ptr <= 5'd0;
    else
      out_ptr <= out_ptr + {4'd0, emit && is_last};
  end

  // Drive the output
  // Every output is zero while out_valid is low, so the gate opens for a step
  // and for the cycle after the last one.
  det_clock_gate gate_out (
    .clk         (clk),
    .enable      (emit || out_valid || rst),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (rst || !emit) begin
      out_valid <= 1'b0;
      out_sos <= 1'b0;
      out_eos <= 1'b0;
      out_bit0 <= 1'b0;
      out_bit1 <= 1'b0;
      out_llr0 <= 6'd0;
      out_llr1 <= 6'd0;
    end else begin
      out_valid <= 1'b1;
      out_sos <= start && first_block[head];
      out_eos <= is_last && (start ? last_block[head] : block_last);
      out_bit0 <= field[0];
      out_llr0 <= field[6:1];
      out_bit1 <= field[7];
      out_llr1 <= field[13:8];
    end
  end

  // Report room and activity
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      blocks_ready <= (alloc_ptr - out_ptr) < 5'd16;
      busy <= (alloc_ptr != out_ptr);
    end
  end

  // Check the buffer
  // A write must fall outside the words between the read pointer and the base of its own block,
  // which hold older steps not yet read.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid_q && read_valid_q && write_addr_q[0] == read_addr_q[0]));
      if (write_valid_q)
        assert ({1'b0, write_base_q - fetch_addr} + {3'd0, write_offset_q} < 10'd512);
      if (emit)
        assert (fifo_count != 4'd0);
      if (block_start)
        assert ((alloc_ptr - out_ptr) != 5'd16);
      if (done_valid)
        assert ((alloc_ptr - done_ptr) >= (done_two ? 5'd2 : 5'd1));
    end
  end

endmodule
