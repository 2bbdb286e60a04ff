// Control, weights and AHB unit testbench

module ctrl_tb;

  localparam int N_HIDDEN = 6;
  localparam int HIDDEN_BITS = 66 * N_HIDDEN;
  localparam int OUTPUT_BITS = 96 * N_HIDDEN + 96;

  localparam logic [12:0] ADDR_ID = 13'h1000;
  localparam logic [12:0] ADDR_SELECT = 13'h1004;
  localparam logic [12:0] ADDR_COMMAND = 13'h1008;
  localparam logic [12:0] ADDR_STATUS = 13'h100C;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  // Drive clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.45 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Declare channel input
  logic       in_valid = 1'b0;
  logic       in_ready;
  logic       in_sos = 1'b0;
  logic       in_eos = 1'b0;
  logic [5:0] in_sample0 = '0;
  logic [5:0] in_sample1 = '0;
  logic [5:0] in_prior0 = '0;
  logic [5:0] in_prior1 = '0;

  // Declare AHB bus with one slave
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  wire         ahb_hready = ahb_hreadyout;

  // Declare network stub signals
  logic window_busy = 1'b0;
  logic hidden_busy = 1'b0;
  logic output_busy = 1'b0;
  logic bank_ready = 1'b1;
  logic blocks_ready = 1'b1;

  // Declare unit connections
  logic rst;
  logic hrst;
  logic rst_hclk;
  logic hrst_clk;

  logic sym_valid;
  logic sym_sos;
  logic sym_eos;
  logic [5:0] sym_sample0;
  logic [5:0] sym_sample1;
  logic [5:0] sym_prior0;
  logic [5:0] sym_prior1;

  logic        copy_start;
  logic [4:0]  copy_set;
  logic        copy_busy;
  logic [4:0]  set_in_place;
  logic        wmem_req;
  logic        wmem_write;
  logic [7:0]  wmem_row;
  logic [1:0]  wmem_lane;
  logic [3:0]  wmem_strobe;
  logic [31:0] wmem_wdata;
  logic        wmem_ack;
  logic [31:0] wmem_rdata;
  logic [HIDDEN_BITS-1:0] w_hidden;
  logic [OUTPUT_BITS-1:0] w_output;

  logic        reg_req;
  logic [12:0] reg_addr;
  logic        reg_write;
  logic [2:0]  reg_size;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        cross_start;
  logic [12:0] cross_addr;
  logic        cross_write;
  logic [2:0]  cross_size;
  logic [31:0] cross_wdata;
  logic        cross_ready;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        cross_error;

  // Build resets as the top does
  det_reset_sync u_rst_clk (.clk(clk), .rst_n_raw(rst_n), .test_mode(test_mode), .rst(rst));
  det_reset_sync u_rst_hclk (.clk(hclk), .rst_n_raw(hresetn), .test_mode(test_mode), .rst(hrst));
  det_reset_sync u_rst_clk_in_hclk (.clk(hclk), .rst_n_raw(rst_n), .test_mode(test_mode), .rst(rst_hclk));
  det_reset_sync u_rst_hclk_in_clk (.clk(clk), .rst_n_raw(hresetn), .test_mode(test_mode), .rst(hrst_clk));

  det_ahb #(.N_HIDDEN(N_HIDDEN)) u_ahb (
    .hclk, .hresetn, .hrst, .rst_hclk, .scan_en,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .cross_start, .cross_addr, .cross_write, .cross_size, .cross_wdata,
    .cross_ready, .cross_done, .cross_rdata, .cross_error
  );

  det_cdc u_cdc (
    .hclk, .hrst, .rst_hclk,
    .cross_start, .cross_addr, .cross_write, .cross_size, .cross_wdata,
    .cross_ready, .cross_done, .cross_rdata, .cross_error,
    .clk, .rst, .hrst_clk,
    .reg_req, .reg_addr, .reg_write, .reg_size, .reg_wdata,
    .reg_done, .reg_rdata, .reg_error,
    .scan_en
  );

  det_ctrl u_ctrl (
    .clk, .rst, .scan_en,
    .in_valid, .in_ready, .in_sos, .in_eos, .in_sample0, .in_sample1, .in_prior0, .in_prior1,
    .sym_valid, .sym_sos, .sym_eos, .sym_sample0, .sym_sample1, .sym_prior0, .sym_prior1,
    .window_busy, .hidden_busy, .output_busy, .bank_ready, .blocks_ready,
    .copy_start, .copy_set, .copy_busy, .set_in_place,
    .wmem_req, .wmem_write, .wmem_row, .wmem_lane, .wmem_strobe, .wmem_wdata,
    .wmem_ack, .wmem_rdata,
    .reg_req, .reg_addr, .reg_write, .reg_size, .reg_wdata,
    .reg_done, .reg_rdata, .reg_error
  );

  det_weights #(.N_HIDDEN(N_HIDDEN)) u_weights (
    .clk, .rst, .scan_en,
    .copy_start, .copy_set, .copy_busy, .set_in_place,
    .wmem_req, .wmem_write, .wmem_row, .wmem_lane, .wmem_strobe, .wmem_wdata,
    .wmem_ack, .wmem_rdata,
    .w_hidden, .w_output
  );

  // Count checks
  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %0t ns: %s", $time, message);
    end
  endtask

  function automatic void monitor_fail(input string message);
    failures++;
    if (failures < 40)
      $display("FAIL %0t ns: %s", $time, message);
  endfunction

  // Mirror weight store
  logic [127:0] shadow [256];

  function automatic logic [1279:0] set_vector(input int set);
    logic [1279:0] vector;
    for (int r = 0; r < 10; r++)
      vector[128*r +: 128] = shadow[10*set + r];
    return vector;
  endfunction

  function automatic logic [HIDDEN_BITS-1:0] expected_hidden(input logic [1279:0] vector);
    return vector[HIDDEN_BITS-1:0];
  endfunction

  function automatic logic [OUTPUT_BITS-1:0] expected_output(input logic [1279:0] vector);
    logic [OUTPUT_BITS-1:0] result;
    for (int m = 0; m < 16; m++) begin
      for (int j = 0; j <= N_HIDDEN; j++) begin
        int index;
        index = (j == N_HIDDEN) ? 77 + 8*m + 7 : 77 + 8*m + j;
        result[6*(N_HIDDEN+1)*m + 6*j +: 6] = vector[6*index +: 6];
      end
    end
    return result;
  endfunction

  function automatic bit weights_match(input logic [1279:0] vector);
    return w_hidden === expected_hidden(vector) && w_output === expected_output(vector);
  endfunction

  function automatic logic [31:0] shadow_word(input logic [12:0] addr);
    return shadow[addr[11:4]][32*addr[3:2] +: 32];
  endfunction

  function automatic logic [3:0] strobe_of(input logic [12:0] addr, input logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << addr[1:0];
      3'd1: return addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic void shadow_write(input logic [12:0] addr, input logic [2:0] size, input logic [31:0] data);
    logic [3:0] strobe;
    strobe = strobe_of(addr, size);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        shadow[addr[11:4]][32*addr[3:2] + 8*b +: 8] = data[8*b +: 8];
  endfunction

  // Preload macros and mirror
  task automatic preload_store();
    for (int row = 0; row < 256; row++) begin
      shadow[row] = {$urandom, $urandom, $urandom, $urandom};
      u_weights.g_bank[0].bank.macro.mem[row] = shadow[row][63:0];
      u_weights.g_bank[1].bank.macro.mem[row] = shadow[row][127:64];
    end
  endtask

  // Run AHB transfer from a falling edge
  task automatic ahb_now(input logic [12:0] addr, input bit write, input logic [2:0] size,
                         input logic [31:0] wdata, output logic [31:0] rdata, output int response,
                         output int waits);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    response = OKAY;
    rdata = '0;
    while (!ahb_hreadyout && hresetn && waits < 4000) begin
      waits++;
      @(negedge hclk);
    end
    if (!hresetn) begin
      response = ABORTED;
    end else if (!ahb_hreadyout) begin
      response = TIMEOUT;
      monitor_fail($sformatf("AHB transfer to %h hangs", addr));
    end else begin
      response = ahb_hresp ? ERROR : OKAY;
      rdata = ahb_hrdata;
    end
  endtask

  task automatic ahb(input logic [12:0] addr, input bit write, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output int response,
                     output int waits);
    @(negedge hclk);
    while (!hresetn || !ahb_hreadyout)
      @(negedge hclk);
    ahb_now(addr, write, size, wdata, rdata, response, waits);
  endtask

  task automatic register_read(input logic [12:0] addr, output logic [31:0] data, output int response);
    int waits;
    ahb(addr, 1'b0, 3'd2, 32'd0, data, response, waits);
  endtask

  task automatic register_write(input logic [12:0] addr, input logic [31:0] data, output int response);
    logic [31:0] unused;
    int waits;
    ahb(addr, 1'b1, 3'd2, data, unused, response, waits);
  endtask

  task automatic weight_write(input logic [12:0] addr, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    int waits;
    ahb(addr, 1'b1, size, data, unused, response, waits);
    check(response == OKAY, $sformatf("weight write %h size %0d answered %0d", addr, size, response));
    if (response == OKAY)
      shadow_write(addr, size, data);
  endtask

  task automatic weight_read_check(input logic [12:0] addr, input logic [2:0] size);
    logic [31:0] data;
    int response;
    int waits;
    ahb(addr, 1'b0, size, 32'd0, data, response, waits);
    check(response == OKAY && data === shadow_word(addr),
          $sformatf("weight read %h size %0d: response %0d data %h, expected %h", addr, size, response, data, shadow_word(addr)));
  endtask

  function automatic logic [12:0] random_weight_addr(input logic [2:0] size, input int row);
    logic [12:0] addr;
    addr = {1'b0, 8'(row), 4'($urandom)};
    if (size == 3'd1)
      addr[0] = 1'b0;
    if (size == 3'd2)
      addr[1:0] = 2'b00;
    return addr;
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Wait for copies to finish
  task automatic wait_copies_idle();
    logic [31:0] status;
    int response;
    int guard;
    guard = 0;
    do begin
      register_read(ADDR_STATUS, status, response);
      guard++;
    end while ((response != OKAY || status[1:0] != 2'b00) && guard < 200);
    check(guard < 200, "copies never went idle");
  endtask

  // Drive channel source
  bit source_junk = 1'b0;

  task automatic send_symbol(input bit sos, input bit eos);
    do begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sos = sos;
      in_eos = eos;
      in_sample0 = 6'($urandom);
      in_sample1 = 6'($urandom);
      in_prior0 = 6'($urandom);
      in_prior1 = 6'($urandom);
    end while (!in_ready);
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = source_junk ? 1'($urandom) : 1'b0;
      in_sos = 1'b0;
      in_eos = source_junk ? 1'($urandom) : 1'b0;
      in_sample0 = 6'($urandom);
    end
  endtask

  task automatic send_sector(input int length, input int gap_percent);
    for (int k = 0; k < length; k++) begin
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_sos = 1'($urandom);
      end
      send_symbol(k == 0, k == length - 1);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sos = 1'b0;
    in_eos = 1'b0;
  endtask

  // Model network busy outputs
  // With busy_gap set, no unit is busy for one cycle between the hidden and
  // the output stage, as a unit handing over a registered stream may do.
  logic [15:0] busy_line = '0;
  bit          busy_gap = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      busy_line <= '0;
      window_busy <= 1'b0;
      hidden_busy <= 1'b0;
      output_busy <= 1'b0;
    end else begin
      busy_line <= {busy_line[14:0], sym_valid};
      window_busy <= |busy_line[2:0] | sym_valid;
      hidden_busy <= |busy_line[6:2];
      output_busy <= busy_gap ? |busy_line[11:8] : |busy_line[11:6];
    end
  end

  // Monitor channel and copies
  bit          model_open = 1'b0;
  bit          expect_valid = 1'b0;
  bit          expect_sos;
  bit          expect_eos;
  logic [23:0] expect_data;
  int          kept_symbols = 0;
  int          sectors_closed = 0;
  int          dropped_symbols = 0;
  int          low_run = 0;
  int          last_low_run = 0;
  int          max_eos_low = 0;
  int          max_command_low = 0;
  int          commanded_runs = 0;
  bit          run_after_eos = 1'b0;
  bit          run_commanded = 1'b0;
  bit          auto_weight_check = 1'b1;
  int          copies_done = 0;
  int          weight_checks = 0;
  bit          copying_q = 1'b0;
  logic [HIDDEN_BITS-1:0] w_hidden_q;
  logic [OUTPUT_BITS-1:0] w_output_q;
  bit          bank_ready_q = 1'b1;
  bit          blocks_ready_q = 1'b1;
  bit          net_busy_q = 1'b0;

  always begin
    @(negedge clk);
    #0.05;
    if (rst) begin
      model_open = 1'b0;
      expect_valid = 1'b0;
      low_run = 0;
      run_after_eos = 1'b0;
      run_commanded = 1'b0;
      if (in_ready)
        monitor_fail("in_ready high in reset");
    end else begin
      // Compare registered symbol
      if (sym_valid !== expect_valid)
        monitor_fail($sformatf("sym_valid %b, expected %b", sym_valid, expect_valid));
      else if (expect_valid && (sym_sos !== expect_sos || sym_eos !== expect_eos
                                || {sym_sample0, sym_sample1, sym_prior0, sym_prior1} !== expect_data))
        monitor_fail("sym stream differs from the accepted symbol");
      if (!sym_valid && (sym_sos || sym_eos))
        monitor_fail("sym_sos or sym_eos without sym_valid");

      // Check in_ready rules
      if (model_open && !in_ready)
        monitor_fail("in_ready low inside a sector");
      if (!model_open && !(bank_ready_q && blocks_ready_q) && in_ready)
        monitor_fail("in_ready high while the survivor or block list is full");

      // Check copy rules
      if (copy_start && (model_open || sym_sos))
        monitor_fail("copy started in an open sector");
      if (copy_start && (net_busy_q || window_busy || hidden_busy || output_busy))
        monitor_fail("copy started before the network drained");
      if ((w_hidden !== w_hidden_q || w_output !== w_output_q) && (model_open || sym_valid || net_busy_q))
        monitor_fail("weights changed while a sector was in the network");

      // Measure in_ready low runs
      if (!in_ready) begin
        if (low_run == 0)
          run_commanded = copy_start && !run_after_eos;
        low_run++;
      end else if (low_run != 0) begin
        last_low_run = low_run;
        if (run_after_eos && low_run > max_eos_low)
          max_eos_low = low_run;
        if (run_commanded) begin
          commanded_runs++;
          if (low_run > max_command_low)
            max_command_low = low_run;
        end
        low_run = 0;
        run_after_eos = 1'b0;
        run_commanded = 1'b0;
      end

      // Predict next registered symbol
      expect_valid = 1'b0;
      if (in_valid && in_ready) begin
        if (model_open || in_sos) begin
          expect_valid = 1'b1;
          expect_sos = !model_open && in_sos;
          expect_eos = in_eos;
          expect_data = {in_sample0, in_sample1, in_prior0, in_prior1};
          kept_symbols++;
          if (in_eos) begin
            sectors_closed++;
            model_open = 1'b0;
            run_after_eos = 1'b1;
          end else begin
            model_open = 1'b1;
          end
        end else begin
          dropped_symbols++;
        end
      end
    end

    // Check weights after every copy
    if (copying_q && !u_ctrl.copying && !rst) begin
      copies_done++;
      if (auto_weight_check) begin
        weight_checks++;
        if (!weights_match(set_vector(set_in_place)))
          monitor_fail($sformatf("weights after copy differ from set %0d", set_in_place));
      end
    end
    copying_q = u_ctrl.copying;
    w_hidden_q = w_hidden;
    w_output_q = w_output;
    bank_ready_q = bank_ready;
    blocks_ready_q = blocks_ready;
    net_busy_q = window_busy || hidden_busy || output_busy;
  end

  // Monitor AHB responses
  bit dp_active = 1'b0;
  bit dp_read = 1'b0;
  bit hresp_q = 1'b0;
  bit hreadyout_q = 1'b1;
  bit hresetn_q = 1'b0;
  int error_responses = 0;

  always begin
    @(negedge hclk);
    #0.05;
    if (!hresetn) begin
      // The reset is synchronous, so the outputs settle after one edge
      if (!hresetn_q && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0))
        monitor_fail("slave not idle OKAY in hclk reset");
      dp_active = 1'b0;
    end else begin
      if (ahb_hrdata != 0 && !(dp_active && dp_read && ahb_hreadyout && !ahb_hresp))
        monitor_fail("hrdata not zero outside the last cycle of an OKAY read");
      if (ahb_hresp && ahb_hreadyout && !(hresp_q && !hreadyout_q))
        monitor_fail("ERROR response without its first cycle");
      if (ahb_hresp && !ahb_hreadyout && hresp_q)
        monitor_fail("ERROR first cycle longer than one cycle");
      if (!ahb_hresp && hresp_q && !hreadyout_q)
        monitor_fail("ERROR response cut short");
      if (ahb_hresp && !dp_active)
        monitor_fail("hresp outside a data phase");
      if (ahb_hresp && ahb_hreadyout)
        error_responses++;
      if (ahb_hreadyout)
        dp_active = 1'b0;
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        dp_active = 1'b1;
        dp_read = !ahb_hwrite;
      end
    end
    hresp_q = ahb_hresp;
    hreadyout_q = ahb_hreadyout;
    hresetn_q = hresetn;
  end

  // Pulse resets
  task automatic pulse_rst_n(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input int cycles);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic wait_boot_done();
    int guard;
    guard = 0;
    while ((rst || u_ctrl.boot_pending || u_ctrl.copying) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 1000, "reset-end copy never finished");
  endtask

  // Check reset-end copy
  task automatic test_boot();
    int low_cycles;
    $display("test boot: reset-end copy of set 0");
    rst_n = 1'b0;
    hresetn = 1'b0;
    #30;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    low_cycles = 0;
    while (rst)
      @(negedge clk);
    while (!in_ready && low_cycles < 100) begin
      @(negedge clk);
      low_cycles++;
    end
    #0.1;
    check(low_cycles >= 12 && low_cycles <= 14, $sformatf("in_ready low %0d cycles after reset", low_cycles));
    check(weights_match(set_vector(0)), "weights after reset differ from set 0");
    check(set_in_place == 5'd0, "set in place not 0 after reset");
    $display("  in_ready rose %0d cycles after the clk domain left reset", low_cycles);
  endtask

  // Check register reads
  task automatic test_registers();
    logic [31:0] data;
    int response;
    int waits;
    $display("test registers: ID, SELECT, COMMAND, STATUS");
    ahb(ADDR_ID, 1'b0, 3'd2, 32'd0, data, response, waits);
    check(response == OKAY && data == {16'h5444, 8'h01, 8'(N_HIDDEN)}, $sformatf("ID read %h", data));
    check(waits == 1, $sformatf("ID read took %0d wait states", waits));
    ahb(ADDR_COMMAND, 1'b0, 3'd2, 32'd0, data, response, waits);
    check(response == OKAY && data == 0 && waits == 1, "COMMAND read");
    ahb(ADDR_SELECT, 1'b0, 3'd2, 32'd0, data, response, waits);
    check(response == OKAY && data == 0, $sformatf("SELECT after reset %h", data));
    $display("  SELECT read took %0d wait states", waits);
    register_read(ADDR_STATUS, data, response);
    check(response == OKAY && data == 0, $sformatf("STATUS after reset %h", data));
    register_write(ADDR_SELECT, 32'hFFFF_FFFB, response);
    register_read(ADDR_SELECT, data, response);
    check(response == OKAY && data == 32'h0000_001B, $sformatf("SELECT write and read back %h", data));
    register_write(ADDR_SELECT, 32'd0, response);
    check(response == OKAY, "SELECT write 0");
  endtask

  // Check weight accesses with strobes
  task automatic test_weight_access(input int count);
    int min_waits;
    int max_waits;
    $display("test weights: %0d random reads and writes with byte strobes", count);
    min_waits = 1000;
    max_waits = 0;
    for (int n = 0; n < count; n++) begin
      logic [2:0]  size;
      logic [12:0] addr;
      logic [31:0] data;
      logic [31:0] wdata;
      int response;
      int waits;
      size = 3'($urandom_range(2));
      addr = random_weight_addr(size, $urandom_range(255));
      if ($urandom_range(1)) begin
        wdata = $urandom;
        ahb(addr, 1'b1, size, wdata, data, response, waits);
        check(response == OKAY, $sformatf("write %h answered %0d", addr, response));
        if (response == OKAY)
          shadow_write(addr, size, wdata);
      end else begin
        ahb(addr, 1'b0, size, 32'd0, data, response, waits);
        check(response == OKAY && data === shadow_word(addr),
              $sformatf("read %h size %0d: %h, expected %h", addr, size, data, shadow_word(addr)));
      end
      if (waits < min_waits)
        min_waits = waits;
      if (waits > max_waits)
        max_waits = waits;
    end
    check(min_waits >= 3, "crossing access without wait states");
    $display("  wait states per weight access: %0d to %0d", min_waits, max_waits);
    for (int row = 0; row < 256; row += 37)
      for (int word = 0; word < 4; word++)
        weight_read_check({1'b0, 8'(row), 2'(word), 2'b00}, 3'd2);
  endtask

  // Check every ERROR case
  task automatic expect_error(input logic [12:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input string name);
    logic [31:0] data;
    int response;
    int waits;
    ahb(addr, write, size, wdata, data, response, waits);
    check(response == ERROR && data == 0, $sformatf("%s: response %0d", name, response));
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] select_before;
    logic [127:0] row_before;
    int response;
    int errors_before;
    $display("test errors: sizes, alignment, registers, zones");
    register_write(ADDR_SELECT, 32'h0000_0015, response);
    register_read(ADDR_SELECT, select_before, response);
    row_before = shadow[8'h21];
    errors_before = error_responses;
    expect_error(13'h0210, 1'b0, 3'd3, 0, "64-bit read");
    expect_error(13'h0210, 1'b1, 3'd3, 32'hDEAD_BEEF, "64-bit write");
    expect_error(13'h0210, 1'b1, 3'd7, 32'hDEAD_BEEF, "1024-bit write");
    expect_error(13'h0211, 1'b1, 3'd1, 32'hDEAD_BEEF, "misaligned halfword write");
    expect_error(13'h0213, 1'b0, 3'd1, 0, "misaligned halfword read");
    expect_error(13'h0212, 1'b1, 3'd2, 32'hDEAD_BEEF, "misaligned word write");
    expect_error(13'h0219, 1'b0, 3'd2, 0, "misaligned word read");
    expect_error(13'h1010, 1'b0, 3'd2, 0, "read of missing register 0x1010");
    expect_error(13'h1FFC, 1'b1, 3'd2, 32'h1, "write of missing register 0x1FFC");
    expect_error(13'h1100, 1'b0, 3'd2, 0, "read of missing register 0x1100");
    expect_error(ADDR_ID, 1'b1, 3'd2, 32'h1, "ID write");
    expect_error(ADDR_STATUS, 1'b1, 3'd2, 32'h1, "STATUS write");
    expect_error(ADDR_STATUS, 1'b0, 3'd0, 0, "STATUS byte read");
    expect_error(ADDR_SELECT, 1'b1, 3'd1, 32'h3, "SELECT halfword write");
    expect_error(ADDR_SELECT, 1'b1, 3'd0, 32'h3, "SELECT byte write");
    expect_error(ADDR_ID, 1'b0, 3'd1, 0, "ID halfword read");
    expect_error(ADDR_COMMAND, 1'b1, 3'd0, 32'h1, "COMMAND byte write");
    expect_error(ADDR_SELECT, 1'b1, 3'd2, 32'h0000_000C, "SELECT zone 12");
    expect_error(ADDR_SELECT, 1'b1, 3'd2, 32'h0000_001F, "SELECT zone 15");
    wait_hclk(1);
    check(error_responses - errors_before == 19, $sformatf("%0d ERROR responses seen", error_responses - errors_before));
    register_read(ADDR_SELECT, data, response);
    check(response == OKAY && data == select_before, "SELECT changed by an ERROR transfer");
    check(!u_ctrl.cmd_pending && !u_ctrl.copying, "COMMAND byte write started a copy");
    for (int word = 0; word < 4; word++)
      weight_read_check({1'b0, 8'h21, 2'(word), 2'b00}, 3'd2);
    check(shadow[8'h21] == row_before, "shadow changed");
    register_write(ADDR_SELECT, 32'd0, response);
  endtask

  // Check ERROR in clk reset
  task automatic test_clk_reset_errors();
    logic [31:0] data;
    int response;
    int waits;
    $display("test errors in clk reset: accesses that need clk");
    fork
      pulse_rst_n(120.0);
      begin
        wait (rst_hclk);
        ahb(13'h0100, 1'b0, 3'd2, 0, data, response, waits);
        check(response == ERROR, "weight read in clk reset");
        ahb(13'h0100, 1'b1, 3'd2, 32'h1234_5678, data, response, waits);
        check(response == ERROR, "weight write in clk reset");
        register_read(ADDR_SELECT, data, response);
        check(response == ERROR, "SELECT read in clk reset");
        register_read(ADDR_STATUS, data, response);
        check(response == ERROR, "STATUS read in clk reset");
        register_write(ADDR_COMMAND, 32'h1, response);
        check(response == ERROR, "COMMAND write in clk reset");
        register_read(ADDR_ID, data, response);
        check(response == OKAY && data[31:16] == 16'h5444, "ID read in clk reset");
        register_read(ADDR_COMMAND, data, response);
        check(response == OKAY && data == 0, "COMMAND read in clk reset");
        check(rst_hclk, "clk reset ended before the checks were done");
      end
    join
    wait_boot_done();
    weight_read_check(13'h0100, 3'd2);
  endtask

  // Check commanded copies
  task automatic test_select_copy(input int count);
    logic [31:0] data;
    int response;
    $display("test copy: %0d commanded copies of random sets", count);
    for (int n = 0; n < count; n++) begin
      int zone;
      int head;
      zone = $urandom_range(11);
      head = $urandom_range(1);
      register_write(ADDR_SELECT, {27'd0, 1'(head), 4'(zone)}, response);
      check(response == OKAY, "SELECT write");
      register_write(ADDR_COMMAND, 32'h1, response);
      check(response == OKAY, "COMMAND write");
      weight_read_check(random_weight_addr(3'd2, 10 * (2*zone + head)), 3'd2);
      wait_copies_idle();
      register_read(ADDR_STATUS, data, response);
      check(response == OKAY && data[12:8] == 5'(2*zone + head) && data[2] == 1'b0,
            $sformatf("STATUS %h after copy of set %0d", data, 2*zone + head));
      check(weights_match(set_vector(2*zone + head)), $sformatf("weights of set %0d", 2*zone + head));
      check(last_low_run == 12, $sformatf("commanded copy held in_ready low %0d cycles", last_low_run));
    end
  endtask

  // Check sectors and sector-end copies
  task automatic test_sectors(input int count);
    int kept_before;
    int expected_kept;
    $display("test sectors: %0d sectors with gaps, junk between sectors", count);
    kept_before = kept_symbols;
    expected_kept = 0;
    source_junk = 1'b1;
    for (int n = 0; n < count; n++) begin
      int length;
      int response;
      register_write(ADDR_SELECT, $urandom_range(0, 31) & 32'h1B, response);
      busy_gap = (n % 4 == 0) || (n % 2 == 1);
      length = (n % 4 == 0) ? 1 : $urandom_range(2, 300);
      send_sector(length, (n % 3 == 0) ? 20 : 0);
      expected_kept += length;
      send_idle($urandom_range(64, 90));
    end
    source_junk = 1'b0;
    busy_gap = 1'b0;
    send_idle(80);
    check(kept_symbols - kept_before == expected_kept,
          $sformatf("%0d symbols kept, %0d sent in sectors", kept_symbols - kept_before, expected_kept));
    check(dropped_symbols > 0, "no symbol outside a sector was offered and dropped");
    check(max_eos_low > 12 && max_eos_low <= 40, $sformatf("in_ready low up to %0d cycles after in_eos", max_eos_low));
    $display("  in_ready low at most %0d cycles after in_eos, %0d symbols dropped so far", max_eos_low, dropped_symbols);
  endtask

  // Check framing rules
  task automatic test_framing();
    int kept_before;
    $display("test framing: in_sos inside a sector, in_eos outside");
    kept_before = kept_symbols;
    send_symbol(1'b1, 1'b0);
    send_symbol(1'b0, 1'b0);
    send_symbol(1'b1, 1'b0);
    send_symbol(1'b1, 1'b1);
    send_idle(60);
    send_symbol(1'b0, 1'b1);
    send_symbol(1'b0, 1'b0);
    send_idle(10);
    check(kept_symbols - kept_before == 4, $sformatf("framing kept %0d symbols", kept_symbols - kept_before));
    check(!u_ctrl.sector_open, "sector open after in_eos");
  endtask

  // Check bank and block flow control
  task automatic test_flow_control();
    $display("test flow control: bank_ready and blocks_ready at in_sos");
    send_idle(2);
    bank_ready = 1'b0;
    send_idle(5);
    check(!in_ready, "in_ready high with no free survivor bank");
    bank_ready = 1'b1;
    blocks_ready = 1'b0;
    send_idle(5);
    check(!in_ready, "in_ready high with the block list full");
    fork
      send_sector(20, 0);
      begin
        wait_clk(30);
        blocks_ready = 1'b1;
      end
    join
    send_idle(70);
    check(in_ready, "in_ready low once both are free");
  endtask

  // Check command inside a sector
  task automatic test_command_in_sector();
    logic [31:0] data;
    int response;
    int copies_before;
    $display("test copy in sector: command waits for the gap");
    register_write(ADDR_SELECT, 32'h0000_0007, response);
    fork
      send_sector(400, 0);
      begin
        wait (model_open);
        copies_before = copies_done;
        register_write(ADDR_COMMAND, 32'h1, response);
        check(response == OKAY, "COMMAND write in a sector");
        register_read(ADDR_STATUS, data, response);
        check(data[0] == 1'b1 && data[2] == 1'b1, $sformatf("STATUS %h in a sector with a command", data));
        register_write(ADDR_COMMAND, 32'h1, response);
        check(copies_done == copies_before, "copy ran inside the sector");
      end
    join
    send_idle(70);
    wait_copies_idle();
    check(copies_done == copies_before + 1, $sformatf("%0d copies for one sector and two commands", copies_done - copies_before));
    check(set_in_place == 5'd14, "sector-end copy did not take the new set");
  endtask

  // Sweep command arrival over the gap
  task automatic test_command_sweep(input int steps);
    int response;
    $display("test command sweep: COMMAND from in_eos to %0d hclk cycles later", steps);
    for (int delay = 0; delay < steps; delay++) begin
      register_write(ADDR_SELECT, {27'd0, 1'(delay), 4'(delay % 12)}, response);
      fork
        begin
          send_sector(40, 0);
          send_idle(64);
          send_sector(30, 0);
          send_idle(64);
        end
        begin
          wait (model_open);
          wait (!model_open);
          wait_hclk(delay);
          register_write(ADDR_COMMAND, 32'h1, response);
          check(response == OKAY, "COMMAND write in sweep");
        end
      join
      wait_copies_idle();
      check(set_in_place == 5'(2*(delay % 12) + (delay & 1)), $sformatf("sweep %0d: set %0d in place", delay, set_in_place));
    end
    check(max_command_low <= 12, $sformatf("commanded copies held in_ready low up to %0d cycles", max_command_low));
    $display("  %0d commanded copies held in_ready low, at most %0d cycles", commanded_runs, max_command_low);
  endtask

  // Race writes against sector-end copies
  task automatic test_copy_priority(input int count);
    int took_new;
    int took_old;
    $display("test copy priority: %0d writes into the copied set around sector-end copies", count);
    took_new = 0;
    took_old = 0;
    auto_weight_check = 1'b0;
    for (int n = 0; n < count; n++) begin
      int set;
      int response;
      int waits;
      int closed;
      logic [12:0] addr;
      logic [31:0] wdata;
      logic [31:0] data;
      logic [1279:0] vector_before;
      logic [1279:0] vector_after;
      set = $urandom_range(23);
      addr = random_weight_addr(3'd2, 10 * set + $urandom_range(9));
      register_write(ADDR_SELECT, {27'd0, 1'(set), 4'(set / 2)}, response);
      vector_before = set_vector(set);
      wdata = $urandom;
      closed = sectors_closed;
      fork
        begin
          send_sector($urandom_range(1, 8), 0);
          send_idle(70);
        end
        begin
          wait (sectors_closed != closed);
          wait_clk(n % 40);
          ahb(addr, 1'b1, 3'd2, wdata, data, response, waits);
          check(response == OKAY, "weight write racing a copy");
        end
      join
      shadow_write(addr, 3'd2, wdata);
      vector_after = set_vector(set);
      check(set_in_place == 5'(set), "sector-end copy took another set");
      check(weights_match(vector_before) || weights_match(vector_after),
            $sformatf("race %0d: copy took neither the old nor the new row", n));
      if (vector_after != vector_before && weights_match(vector_after))
        took_new++;
      else
        took_old++;
      weight_read_check(addr, 3'd2);
    end
    auto_weight_check = 1'b1;
    check(took_new > 0 && took_old > 0, "race never went both ways");
    $display("  copy took the new word %0d times and the old word %0d times", took_new, took_old);
  endtask

  // Access weights during drains
  task automatic test_access_during_drain(input int count);
    $display("test access during drain: %0d sectors with reads and writes in the gap", count);
    for (int n = 0; n < count; n++) begin
      int closed;
      closed = sectors_closed;
      fork
        begin
          send_sector($urandom_range(1, 50), 0);
          send_idle(70);
        end
        begin
          wait (sectors_closed != closed);
          wait_clk(n % 40);
          for (int k = 0; k < 4; k++) begin
            logic [12:0] addr;
            logic [2:0] size;
            size = 3'($urandom_range(2));
            addr = random_weight_addr(size, $urandom_range(240, 255));
            weight_write(addr, size, $urandom);
            weight_read_check({addr[12:2], 2'b00}, 3'd2);
          end
        end
      join
    end
  endtask

  // Sweep clk reset over a transfer
  task automatic test_clk_reset_sweep(input int steps);
    int outcomes [4];
    int landed_errors;
    $display("test clk reset sweep: rst_n pulsed at %0d offsets of a weight access", steps);
    outcomes = '{0, 0, 0, 0};
    landed_errors = 0;
    for (int n = 0; n < steps; n++) begin
      logic [12:0] addr;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] data;
      int response;
      int read_response;
      int waits;
      bit reading;
      addr = random_weight_addr(3'd2, 240 + n % 16);
      old_word = shadow_word(addr);
      new_word = $urandom;
      reading = (n % 3 == 2);
      fork
        ahb(addr, !reading, 3'd2, new_word, data, response, waits);
        begin
          #(0.3 * n);
          pulse_rst_n(18.5 + 0.05 * (n % 11));
        end
      join
      outcomes[response]++;
      check(response == OKAY || response == ERROR, "transfer around a clk reset did not end");
      if (reading && response == OKAY)
        check(data == old_word, "read around a clk reset returned a wrong word");
      wait_boot_done();
      wait_hclk(3);
      ahb(addr, 1'b0, 3'd2, 0, data, read_response, waits);
      check(read_response == OKAY, $sformatf("offset %0d: first read after clk reset answered %0d", n, read_response));
      if (reading) begin
        check(data == old_word, "word changed by a read");
      end else begin
        check(data == old_word || data == new_word, $sformatf("offset %0d: word %h is neither old nor new", n, data));
        if (response == OKAY)
          check(data == new_word, $sformatf("offset %0d: an OKAY write was lost", n));
        if (response == ERROR && data == new_word && new_word != old_word)
          landed_errors++;
        shadow[addr[11:4]][32*addr[3:2] +: 32] = data;
      end
    end
    $display("  outcomes: %0d OKAY, %0d ERROR, %0d ERROR writes that still landed", outcomes[OKAY], outcomes[ERROR], landed_errors);
    check(outcomes[OKAY] > 0 && outcomes[ERROR] > 0, "sweep did not reach both outcomes");
  endtask

  // Finish a presented transfer
  task automatic finish_first_access(output int response, output logic [31:0] data, output int waits);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (!ahb_hreadyout && waits < 1000) begin
      waits++;
      @(negedge hclk);
    end
    response = ahb_hresp ? ERROR : OKAY;
    data = ahb_hrdata;
    if (response == ERROR)
      @(negedge hclk);
  endtask

  task automatic present_read(input logic [12:0] addr);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // Check first access after clk reset
  task automatic test_first_access_after_clk_reset();
    $display("test first access after clk reset: address phase at hclk edge 1 to 6 after release");
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      logic [31:0] data;
      int response;
      int waits;
      rst_n = 1'b0;
      #25;
      @(posedge hclk);
      #1.0;
      rst_n = 1'b1;
      repeat (edge_count) @(negedge hclk);
      present_read(13'h0F00);
      finish_first_access(response, data, waits);
      if (edge_count >= 2)
        check(response == OKAY && data == shadow_word(13'h0F00),
              $sformatf("access at edge %0d after clk reset answered %0d", edge_count, response));
      else
        check(response == ERROR || data == shadow_word(13'h0F00), "access at edge 1 returned a wrong word");
      $display("  address phase at edge %0d: %s after %0d wait states", edge_count, response == OKAY ? "OKAY" : "ERROR", waits);
      wait_boot_done();
    end
  endtask

  // Sweep hclk reset over a transfer
  task automatic test_hclk_reset_sweep(input int steps);
    int min_waits;
    $display("test hclk reset sweep: hresetn pulsed at %0d offsets, then an access in the first cycle", steps);
    min_waits = 1000;
    for (int n = 0; n < steps; n++) begin
      logic [12:0] addr;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] data;
      int response;
      int first_response;
      int waits;
      addr = random_weight_addr(3'd2, 240 + n % 16);
      old_word = shadow_word(addr);
      new_word = $urandom;
      fork
        ahb(addr, 1'b1, 3'd2, new_word, data, response, waits);
        begin
          wait_hclk(n % 12);
          #(0.3 * (n / 12));
          pulse_hresetn(7);
        end
      join
      check(response != TIMEOUT, "transfer around an hclk reset hangs");
      @(negedge hclk);
      present_read(addr);
      finish_first_access(first_response, data, waits);
      if (waits < min_waits)
        min_waits = waits;
      check(first_response == OKAY && waits >= 2,
            $sformatf("offset %0d: first access after hclk reset answered %0d after %0d waits", n, first_response, waits));
      check(data == old_word || data == new_word, $sformatf("offset %0d: word %h is neither old nor new", n, data));
      if (response == OKAY)
        check(data == new_word, $sformatf("offset %0d: an OKAY write was lost", n));
      shadow[addr[11:4]][32*addr[3:2] +: 32] = data;
      weight_read_check(addr, 3'd2);
    end
    $display("  first access after release took at least %0d wait states", min_waits);
  endtask

  // Overlap both resets
  task automatic test_both_resets(input int steps);
    $display("test both resets: %0d random overlaps with traffic on both sides", steps);
    for (int n = 0; n < steps; n++) begin
      logic [12:0] addr;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] data;
      int response;
      int waits;
      addr = random_weight_addr(3'd2, 240 + n % 16);
      old_word = shadow_word(addr);
      new_word = $urandom;
      fork
        send_sector(200, 0);
        ahb(addr, 1'b1, 3'd2, new_word, data, response, waits);
        begin
          wait_hclk(n % 9);
          #(0.37 * n);
          fork
            pulse_rst_n(20.0 + 0.4 * (n % 5));
            begin
              #(0.9 * (n % 4));
              pulse_hresetn(8);
            end
          join
        end
      join
      check(response != TIMEOUT, "transfer around both resets hangs");
      in_valid = 1'b0;
      wait_boot_done();
      wait_hclk(3);
      ahb(addr, 1'b0, 3'd2, 0, data, response, waits);
      check(response == OKAY && (data == old_word || data == new_word),
            $sformatf("both resets %0d: read answered %0d with %h", n, response, data));
      shadow[addr[11:4]][32*addr[3:2] +: 32] = data;
      check(weights_match(set_vector(0)), "weights after both resets differ from set 0");
      send_sector(20, 0);
      send_idle(70);
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("ctrl_tb: seed %0d", seed);
    preload_store();
    test_boot();
    test_registers();
    test_weight_access(400);
    test_errors();
    test_clk_reset_errors();
    test_select_copy(12);
    test_framing();
    test_sectors(24);
    test_flow_control();
    test_command_in_sector();
    test_command_sweep(30);
    test_copy_priority(30);
    test_access_during_drain(20);
    test_clk_reset_sweep(60);
    test_first_access_after_clk_reset();
    test_hclk_reset_sweep(36);
    test_both_resets(12);
    send_idle(100);
    $display("copies %0d, weight checks after copies %0d, symbols kept %0d, dropped %0d",
             copies_done, weight_checks, kept_symbols, dropped_symbols);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: simulation time limit");
    $display("%0d passed, %0d failed", passes, failures + 1);
    $finish;
  end

endmodule
