diff --git a/rtl/det_sram_128x64.sv b/rtl/det_sram_128x64.sv
index 517338f..91763f7 100644
--- a/rtl/det_sram_128x64.sv
+++ b/rtl/det_sram_128x64.sv
@@ -24,6 +24,7 @@ module det_sram_128x64 (
   logic        gclk_inverted;
   logic        gclk_fall;
   logic        ram_ce;
+  logic        ram_clk;
   logic        ram_we;
 
   // Launch macro inputs on the falling edge
@@ -65,12 +66,23 @@ module det_sram_128x64 (
   assign ram_ce = ce_fall & ~scan_en;
   assign ram_we = we_fall & ~scan_en;
 
+  // Clock the macro only for a request
+  // The enable is the chip enable that the macro sees, so the macro gets a rising edge only in a
+  // cycle that reads or writes it. This is the one gate whose test enable stays low, because the
+  // macro must stay stopped in scan shift, where its masked enable is low.
+  det_clock_gate ram_gate (
+    .clk         (clk),
+    .enable      (ram_ce),
+    .test_enable (1'b0),
+    .gclk        (ram_clk)
+  );
+
   fakeram7_128x64 ram (
     .rd_out  (ram_out),
     .addr_in (addr_fall),
     .we_in   (ram_we),
     .wd_in   (wdata_fall),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ram_ce)
   );
 
diff --git a/rtl/det_sram_256x32.sv b/rtl/det_sram_256x32.sv
index ea0fd9c..cfb4b7e 100644
--- a/rtl/det_sram_256x32.sv
+++ b/rtl/det_sram_256x32.sv
@@ -24,6 +24,7 @@ module det_sram_256x32 (
   logic        gclk_inverted;
   logic        gclk_fall;
   logic        ram_ce;
+  logic        ram_clk;
   logic        ram_we;
 
   // Launch macro inputs on the falling edge
@@ -65,12 +66,23 @@ module det_sram_256x32 (
   assign ram_ce = ce_fall & ~scan_en;
   assign ram_we = we_fall & ~scan_en;
 
+  // Clock the macro only for a request
+  // The enable is the chip enable that the macro sees, so the macro gets a rising edge only in a
+  // cycle that reads or writes it. This is the one gate whose test enable stays low, because the
+  // macro must stay stopped in scan shift, where its masked enable is low.
+  det_clock_gate ram_gate (
+    .clk         (clk),
+    .enable      (ram_ce),
+    .test_enable (1'b0),
+    .gclk        (ram_clk)
+  );
+
   fakeram7_256x32 ram (
     .rd_out  (ram_out),
     .addr_in (addr_fall),
     .we_in   (ram_we),
     .wd_in   (wdata_fall),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ram_ce)
   );
 
diff --git a/rtl/det_sram_256x64.sv b/rtl/det_sram_256x64.sv
index d691e5c..b0db076 100644
--- a/rtl/det_sram_256x64.sv
+++ b/rtl/det_sram_256x64.sv
@@ -22,6 +22,7 @@ module det_sram_256x64 (
   logic        gclk_inverted;
   logic        gclk_fall;
   logic        macro_ce;
+  logic        macro_clk;
   logic        macro_we;
 
   // Launch macro inputs on the falling edge
@@ -68,12 +69,23 @@ module det_sram_256x64 (
   assign macro_ce = ce_fall & ~test_enable;
   assign macro_we = we_fall & ~test_enable;
 
+  // Clock the macro only for a request
+  // The enable is the chip enable that the macro sees, so the macro gets a rising edge only in a
+  // cycle that reads or writes it. This is the one gate whose test enable stays low, because the
+  // macro must stay stopped in scan shift, where its masked enable is low.
+  det_clock_gate macro_gate (
+    .clk         (clk),
+    .enable      (macro_ce),
+    .test_enable (1'b0),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x64 macro (
     .rd_out  (macro_rdata),
     .addr_in (addr_fall),
     .we_in   (macro_we),
     .wd_in   (wdata_fall),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce)
   );
 
