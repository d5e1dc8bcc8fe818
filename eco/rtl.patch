diff -ruN a/rtl/top/dpd_ahb_slave.sv b/rtl/top/dpd_ahb_slave.sv
--- a/rtl/top/dpd_ahb_slave.sv
+++ b/rtl/top/dpd_ahb_slave.sv
@@ -277,7 +277,7 @@
   always_comb begin
     case (data_index)
       ID:
-        register_value = {16'h4450, 8'h02, 8'(NUM_NONLINEAR)};
+        register_value = {16'h4450, 8'h03, 8'(NUM_NONLINEAR)};
       STATUS:
         register_value = {25'd0, load_set, load_bank, 1'b0, compute_ready, capture_busy, load_busy};
       IRQ_STATUS:
diff -ruN a/rtl/top/dpd_swap_control.sv b/rtl/top/dpd_swap_control.sv
--- a/rtl/top/dpd_swap_control.sv
+++ b/rtl/top/dpd_swap_control.sv
@@ -4,6 +4,7 @@
   input  logic        frame_strobe,
   input  logic        tile_reset,
   input  logic        load_running,
+  input  logic        capture_running,
   output logic        swap_strobe,
   output logic        window_running,
   output logic [15:0] drop_count,
@@ -24,7 +25,8 @@
   // strobes in reset or in the tile reset hold are neither taken nor counted
   assign sampled = strobe && !tile_reset;
   assign window_running = window != '0;
-  assign accept = sampled && !window_running && !load_running;
+  // a capture takes every code and ADC word under one set, so its strobes are dropped
+  assign accept = sampled && !window_running && !load_running && !capture_running;
   assign drop = sampled && !accept;
 
   // window of 16 edges from the issue edge
diff -ruN a/rtl/top/dpd_top.sv b/rtl/top/dpd_top.sv
--- a/rtl/top/dpd_top.sv
+++ b/rtl/top/dpd_top.sv
@@ -248,6 +248,7 @@
     .frame_strobe   (frame_strobe),
     .tile_reset     (tile_reset),
     .load_running   (loader_running),
+    .capture_running (capture_enable),
     .swap_strobe    (swap_strobe),
     .window_running (window_running),
     .drop_count     (drop_count),
