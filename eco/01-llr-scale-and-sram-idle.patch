diff --git a/rtl/det_ahb.sv b/rtl/det_ahb.sv
index 513ebf1..da5861c 100644
--- a/rtl/det_ahb.sv
+++ b/rtl/det_ahb.sv
@@ -31,7 +31,7 @@ module det_ahb #(
   input  logic        cross_error
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5444, 8'h01, 8'(N_HIDDEN)};
+  localparam logic [31:0] ID_VALUE = {16'h5444, 8'h02, 8'(N_HIDDEN)};
   localparam logic [1:0] REG_ID = 2'd0;
   localparam logic [1:0] REG_COMMAND = 2'd2;
   localparam logic [1:0] REG_STATUS = 2'd3;
@@ -52,6 +52,8 @@ module det_ahb #(
   logic [2:0]  phase_size;
 
   logic        is_register;
+  logic        base_registers;
+  logic        scale_register;
   logic [1:0]  reg_index;
   logic        bad_size;
   logic        bad_alignment;
@@ -91,10 +93,12 @@ module det_ahb #(
   assign reg_index = phase_addr[3:2];
   assign bad_size = phase_size > 3'd2;
   assign bad_alignment = (phase_size == 3'd1 & phase_addr[0]) | (phase_size == 3'd2 & phase_addr[1:0] != 2'd0);
-  assign bad_register = is_register & ((phase_addr[11:4] != 8'd0) | (phase_size != 3'd2));
-  assign read_only = is_register & phase_write & (reg_index == REG_ID | reg_index == REG_STATUS);
+  assign base_registers = phase_addr[11:4] == 8'd0;
+  assign scale_register = phase_addr[11:2] == 10'h004;
+  assign bad_register = is_register & ((~base_registers & ~scale_register) | (phase_size != 3'd2));
+  assign read_only = is_register & base_registers & phase_write & (reg_index == REG_ID | reg_index == REG_STATUS);
   assign static_error = bad_size | bad_alignment | bad_register | read_only;
-  assign local_read = is_register & ~phase_write & (reg_index == REG_ID | reg_index == REG_COMMAND);
+  assign local_read = is_register & base_registers & ~phase_write & (reg_index == REG_ID | reg_index == REG_COMMAND);
 
   // Start crossing
   assign cross_start = (state == DECODE) & ~hrst & ~static_error & ~local_read & ~rst_hclk & cross_ready;
diff --git a/rtl/det_ctrl.sv b/rtl/det_ctrl.sv
index 6e1f852..d6f82f7 100644
--- a/rtl/det_ctrl.sv
+++ b/rtl/det_ctrl.sv
@@ -30,6 +30,7 @@ module det_ctrl (
 
   output logic        copy_start,
   output logic [4:0]  copy_set,
+  output logic [2:0]  sector_scale,
   input  logic        copy_busy,
   input  logic [4:0]  set_in_place,
 
@@ -66,6 +67,7 @@ module det_ctrl (
   logic        wmem_pending;
   logic [3:0]  select_zone;
   logic        select_head;
+  logic [2:0]  llr_scale;
 
   logic        accept;
   logic        accept_kept;
@@ -81,12 +83,16 @@ module det_ctrl (
   logic        state_gclk;
   logic        sym_gclk;
   logic        select_gclk;
+  logic        scale_gclk;
+  logic        sector_scale_gclk;
   logic        answer_gclk;
 
   logic        reg_weights;
   logic        reg_exists;
+  logic        reg_scale;
   logic [1:0]  reg_index;
   logic        select_write;
+  logic        scale_write;
   logic        command_write;
   logic        reg_bad;
   logic [31:0] reg_value;
@@ -217,16 +223,20 @@ module det_ctrl (
 
   // Decode register access
   assign reg_weights = ~reg_addr[12];
-  assign reg_exists = reg_addr[12] & (reg_addr[11:4] == 8'd0) & (reg_addr[1:0] == 2'd0) & (reg_size == 3'd2);
+  assign reg_scale = reg_addr[11:2] == 10'h004;
+  assign reg_exists = reg_addr[12] & ((reg_addr[11:4] == 8'd0) | reg_scale) & (reg_addr[1:0] == 2'd0) & (reg_size == 3'd2);
   assign reg_index = reg_addr[3:2];
   assign select_write = reg_req & reg_exists & reg_write & (reg_index == REG_SELECT) & (reg_wdata[3:0] <= 4'd11);
   assign command_write = reg_req & reg_exists & reg_write & (reg_index == REG_COMMAND) & reg_wdata[0];
+  assign scale_write = reg_req & reg_exists & reg_write & reg_scale;
 
   always_comb begin
     reg_bad = 1'b0;
     reg_value = '0;
     if (!reg_exists) begin
       reg_bad = 1'b1;
+    end else if (reg_scale) begin
+      reg_value = {29'd0, llr_scale};
     end else begin
       case (reg_index)
         REG_SELECT: begin
@@ -273,6 +283,38 @@ module det_ctrl (
     end
   end
 
+  // Update LLR_SCALE
+  det_clock_gate scale_gate (
+    .clk         (clk),
+    .enable      (scale_write | rst),
+    .test_enable (scan_en),
+    .gclk        (scale_gclk)
+  );
+
+  always_ff @(posedge scale_gclk) begin
+    if (rst)
+      llr_scale <= '0;
+    else
+      llr_scale <= reg_wdata[2:0];
+  end
+
+  // Sample the scale for each sector
+  // The sample is taken at the edge that accepts in_sos, so a write that lands
+  // on that same edge applies from the next sector on.
+  det_clock_gate sector_scale_gate (
+    .clk         (clk),
+    .enable      (accept_sos | rst),
+    .test_enable (scan_en),
+    .gclk        (sector_scale_gclk)
+  );
+
+  always_ff @(posedge sector_scale_gclk) begin
+    if (rst)
+      sector_scale <= '0;
+    else
+      sector_scale <= llr_scale;
+  end
+
   // Forward weight access
   // The access fields come straight from the crossing's held request, which
   // stays stable until reg_done.
diff --git a/rtl/det_reorder.sv b/rtl/det_reorder.sv
index 6419e4d..438445d 100644
--- a/rtl/det_reorder.sv
+++ b/rtl/det_reorder.sv
@@ -10,6 +10,8 @@ module det_reorder #(
   input  logic        sym_valid,
   input  logic        sym_sos,
   input  logic        sym_eos,
+  // LLR scale of the sector open at the input
+  input  logic [2:0]  sector_scale,
   // Decoded word, at word wr_base + wr_offset of the buffer
   input  logic        wr_valid,
   input  logic [8:0]  wr_base,
@@ -58,6 +60,7 @@ module det_reorder #(
   logic [3:0]             end_index;
   logic [TIME_BITS-1:0]   due_time [16];
   logic [15:0]            first_block;
+  logic [2:0]             block_scale [16];
   logic [7:0]             last_step [16];
   logic [15:0]            last_block;
   logic [4:0]             alloc_ptr;
@@ -95,6 +98,8 @@ module det_reorder #(
   logic [7:0]             step;
   logic [7:0]             block_last_step;
   logic                   block_last;
+  logic [2:0]             scale_now;
+  logic [13:0]            llr_field;
   logic [3:0]             head;
   logic                   start;
   logic                   emit;
@@ -167,12 +172,14 @@ module det_reorder #(
 
     logic [TIME_BITS-1:0] entry_due;
     logic                 entry_first;
+    logic [2:0]           entry_scale;
     logic [7:0]           entry_last_step;
     logic                 entry_last;
 
     always_ff @(posedge gclk_start[i]) begin
       entry_due <= now + TIME_BITS'(DUE_DELAY);
       entry_first <= tap_sos;
+      entry_scale <= sector_scale;
     end
 
     always_ff @(posedge gclk_end[i]) begin
@@ -182,6 +189,7 @@ module det_reorder #(
 
     assign due_time[i] = entry_due;
     assign first_block[i] = entry_first;
+    assign block_scale[i] = entry_scale;
     assign last_step[i] = entry_last_step;
     assign last_block[i] = entry_last;
   end
@@ -409,6 +417,26 @@ module det_reorder #(
       out_ptr <= out_ptr + {4'd0, emit && is_last};
   end
 
+  // Scale an LLR
+  // The magnitude m leaves as floor((m * (8 - scale) + 4) / 8) with its sign.
+  // A magnitude of at most 31 keeps the product within 8 bits.
+  function automatic logic [5:0] scale_llr(input logic [5:0] llr, input logic [2:0] scale);
+    logic [5:0] magnitude;
+    logic [7:0] product;
+    logic [7:0] rounded;
+    magnitude = llr[5] ? -llr : llr;
+    product = {3'd0, magnitude[4:0]} * (8'd8 - {5'd0, scale});
+    rounded = (product + 8'd4) >> 3;
+    return llr[5] ? -rounded[5:0] : rounded[5:0];
+  endfunction
+
+  // Select the scaler's input
+  // Keep start off the scaler's path. The head's list entry holds still until
+  // its last step, and a block's first step reads the low field while
+  // streaming is low, so neither needs the start term.
+  assign scale_now = block_scale[head];
+  assign llr_field = (streaming && step[0]) ? head_word[27:14] : head_word[13:0];
+
   // Drive the output
   // Every output is zero while out_valid is low, so the gate opens for a step
   // and for the cycle after the last one.
@@ -433,9 +461,9 @@ module det_reorder #(
       out_sos <= start && first_block[head];
       out_eos <= is_last && (start ? last_block[head] : block_last);
       out_bit0 <= field[0];
-      out_llr0 <= field[6:1];
+      out_llr0 <= scale_llr(llr_field[6:1], scale_now);
       out_bit1 <= field[7];
-      out_llr1 <= field[13:8];
+      out_llr1 <= scale_llr(llr_field[13:8], scale_now);
     end
   end
 
@@ -460,6 +488,10 @@ module det_reorder #(
         assert ({1'b0, write_base_q - fetch_addr} + {3'd0, write_offset_q} < 10'd512);
       if (emit)
         assert (fifo_count != 4'd0);
+      if (emit)
+        assert (llr_field == field);
+      if (emit && block_start)
+        assert (alloc_ptr[3:0] != head);
       if (block_start)
         assert ((alloc_ptr - out_ptr) != 5'd16);
       if (done_valid)
diff --git a/rtl/det_sram_128x64.sv b/rtl/det_sram_128x64.sv
index 030369f..517338f 100644
--- a/rtl/det_sram_128x64.sv
+++ b/rtl/det_sram_128x64.sv
@@ -23,6 +23,8 @@ module det_sram_128x64 (
   logic        clk_inverted;
   logic        gclk_inverted;
   logic        gclk_fall;
+  logic        ram_ce;
+  logic        ram_we;
 
   // Launch macro inputs on the falling edge
   // They then change half a cycle away from the macro clock, which covers the macro hold time at
@@ -57,13 +59,19 @@ module det_sram_128x64 (
     wdata_fall <= wdata;
   end
 
+  // Hold the macro idle in scan shift
+  // The enable registers are on the chains, so shift would otherwise read and
+  // write the macro at random addresses.
+  assign ram_ce = ce_fall & ~scan_en;
+  assign ram_we = we_fall & ~scan_en;
+
   fakeram7_128x64 ram (
     .rd_out  (ram_out),
     .addr_in (addr_fall),
-    .we_in   (we_fall),
+    .we_in   (ram_we),
     .wd_in   (wdata_fall),
     .clk     (clk),
-    .ce_in   (ce_fall)
+    .ce_in   (ram_ce)
   );
 
   // Register read data only after a read
diff --git a/rtl/det_sram_256x32.sv b/rtl/det_sram_256x32.sv
index 7e33dfe..ea0fd9c 100644
--- a/rtl/det_sram_256x32.sv
+++ b/rtl/det_sram_256x32.sv
@@ -23,6 +23,8 @@ module det_sram_256x32 (
   logic        clk_inverted;
   logic        gclk_inverted;
   logic        gclk_fall;
+  logic        ram_ce;
+  logic        ram_we;
 
   // Launch macro inputs on the falling edge
   // They then change half a cycle away from the macro clock, which covers the macro hold time at
@@ -57,13 +59,19 @@ module det_sram_256x32 (
     wdata_fall <= wdata;
   end
 
+  // Hold the macro idle in scan shift
+  // The enable registers are on the chains, so shift would otherwise read and
+  // write the macro at random addresses.
+  assign ram_ce = ce_fall & ~scan_en;
+  assign ram_we = we_fall & ~scan_en;
+
   fakeram7_256x32 ram (
     .rd_out  (ram_out),
     .addr_in (addr_fall),
-    .we_in   (we_fall),
+    .we_in   (ram_we),
     .wd_in   (wdata_fall),
     .clk     (clk),
-    .ce_in   (ce_fall)
+    .ce_in   (ram_ce)
   );
 
   // Register read data only after a read
diff --git a/rtl/det_sram_256x64.sv b/rtl/det_sram_256x64.sv
index e0e3bfa..d691e5c 100644
--- a/rtl/det_sram_256x64.sv
+++ b/rtl/det_sram_256x64.sv
@@ -21,6 +21,8 @@ module det_sram_256x64 (
   logic        clk_inverted;
   logic        gclk_inverted;
   logic        gclk_fall;
+  logic        macro_ce;
+  logic        macro_we;
 
   // Launch macro inputs on the falling edge
   // Half a cycle of launch delay covers the macro's 50 ps hold at the fast
@@ -60,13 +62,19 @@ module det_sram_256x64 (
     end
   end
 
+  // Hold the macro idle in scan shift
+  // The enable registers are on the chains, so shift would otherwise read and
+  // write the macro at random addresses.
+  assign macro_ce = ce_fall & ~test_enable;
+  assign macro_we = we_fall & ~test_enable;
+
   fakeram_256x64 macro (
     .rd_out  (macro_rdata),
     .addr_in (addr_fall),
-    .we_in   (we_fall),
+    .we_in   (macro_we),
     .wd_in   (wdata_fall),
     .clk     (clk),
-    .ce_in   (ce_fall)
+    .ce_in   (macro_ce)
   );
 
   // Mark a read in progress
diff --git a/rtl/tellurite_det.sv b/rtl/tellurite_det.sv
index 45546fe..5f5246a 100644
--- a/rtl/tellurite_det.sv
+++ b/rtl/tellurite_det.sv
@@ -171,6 +171,7 @@ module tellurite_det #(
   logic [4:0]  copy_set;
   logic        copy_busy;
   logic [4:0]  set_in_place;
+  logic [2:0]  sector_scale;
 
   logic        wmem_req;
   logic        wmem_write;
@@ -207,6 +208,7 @@ module tellurite_det #(
     .blocks_ready (blocks_ready),
     .copy_start   (copy_start),
     .copy_set     (copy_set),
+    .sector_scale (sector_scale),
     .copy_busy    (copy_busy),
     .set_in_place (set_in_place),
     .wmem_req     (wmem_req),
@@ -508,6 +510,7 @@ module tellurite_det #(
     .sym_valid    (sym_valid),
     .sym_sos      (sym_sos),
     .sym_eos      (sym_eos),
+    .sector_scale (sector_scale),
     .wr_valid     (wr_valid),
     .wr_base      (wr_base),
     .wr_offset    (wr_offset),
