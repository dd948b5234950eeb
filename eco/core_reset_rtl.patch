--- a/rtl/atr_top.sv
+++ b/rtl/atr_top.sv
@@ -86,10 +86,14 @@
   assign core_open = core_req_n && &core_req_late_n;
   assign axi_open = axi_req_n && &axi_req_late_n;
 
+  // The partitions' copy is taken from the request, one edge ahead of the domain reset, and
+  // their local stage adds the other edge. So the partitions enter and leave the core reset at
+  // the same edges as the top, and no result, snapshot or register answer from before the
+  // reset reaches a back end or register file that has already left it.
   atr_reset_retime u_rst_part (
     .clk       (clk),
     .scan_mode (scan_mode),
-    .rst_in_n  (core_rst_n),
+    .rst_in_n  (core_req_n),
     .rst_out_n (part_rst_n)
   );
 
