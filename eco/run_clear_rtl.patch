diff -u a/rtl/atr_chan_ctrl.sv b/rtl/atr_chan_ctrl.sv
--- a/rtl/atr_chan_ctrl.sv
+++ b/rtl/atr_chan_ctrl.sv
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic run_rst_n,             // low while samp_run is 0
+  input  logic run,                   // R3 copy of samp_run, on the local reset
   input  logic pair_valid,            // pair at R3, enters R4 at the next edge
   input  logic pair_dec,
   input  logic pair_dump,
@@ -72,11 +73,15 @@
   end
 
   // RESULT STROBE
+  // The run reset clears dump_pipe through the flops' clear pins, and paths
+  // through a clear pin are not timed. res_valid is on the local reset, so it
+  // also takes run, which falls at the edge that asserts the run reset: a RUN
+  // clear then stops the strobe in that cycle, wherever the clear lands.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
     end else begin
-      res_valid <= dump_pipe[7];
+      res_valid <= dump_pipe[7] & run;
     end
   end
 
diff -u a/rtl/atr_channel.sv b/rtl/atr_channel.sv
--- a/rtl/atr_channel.sv
+++ b/rtl/atr_channel.sv
@@ -148,6 +148,7 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .run_rst_n   (run_rst_n),
+    .run         (run),
     .scan_en     (scan_en),
     .dec_pipe    (corr_dec),
     .dump_pipe   (dump_pipe),
diff -u a/rtl/atr_corr.sv b/rtl/atr_corr.sv
--- a/rtl/atr_corr.sv
+++ b/rtl/atr_corr.sv
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic run_rst_n,
+  input  logic run,                   // R3 copy of samp_run, on the local reset
   input  logic scan_en,
   input  logic [7:4] dec_pipe,         // the channel's own copy
   input  logic [7:0] dump_pipe,
@@ -83,7 +84,10 @@
 
   // The gates also open while their clear is asserted, so that a clock edge
   // applies the clear even where the clear net never had an edge, as in a
-  // simulation started from a random state.
+  // simulation started from a random state. The hold registers are on the
+  // local reset and their strobes on the run reset, whose clear arcs are not
+  // timed, so their gates also take run: a RUN clear closes them at the edge
+  // that asserts the run reset, before the accumulators clear.
   for (genvar index = 0; index < 4; index++) begin : g_gate
     atr_clkgate u_cg_acc (
       .clk         (clk),
@@ -94,7 +98,7 @@
 
     atr_clkgate u_cg_hold (
       .clk         (clk),
-      .enable      (dump_pipe[index + 4] | ~rst_n),
+      .enable      ((dump_pipe[index + 4] & run) | ~rst_n),
       .test_enable (scan_en),
       .gclk        (hold_clk[index])
     );
diff -u a/rtl/atr_part.sv b/rtl/atr_part.sv
--- a/rtl/atr_part.sv
+++ b/rtl/atr_part.sv
@@ -109,6 +109,7 @@
     .clk             (clk),
     .rst_n           (rst_local_n),
     .run_rst_n       (run_rst_n),
+    .run             (run),
     .pair_valid      (step),
     .pair_dec        (sample_dec),
     .pair_dump       (sample_dump),
