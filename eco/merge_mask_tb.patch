diff --git a/tb/atr_tb.sv b/tb/atr_tb.sv
index b46cafb..3b03640 100644
--- a/tb/atr_tb.sv
+++ b/tb/atr_tb.sv
@@ -30,6 +30,7 @@ module atr_tb;
   localparam logic [15:0] LOCK_STATUS_ADDR = 16'h0010;
   localparam logic [15:0] PERIOD_COUNT_ADDR = 16'h0014;
   localparam logic [15:0] CONFIG_ADDR = 16'h0018;
+  localparam logic [15:0] MERGE_MASK_ADDR = 16'h001C;
   localparam logic [31:0] ID_VALUE = 32'h41545231;
   localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(CHANNELS_PER_PART), 8'(CHANNELS)};
 
@@ -591,6 +592,7 @@ module atr_tb;
       CTRL_ADDR: begin mask = 32'h1; return KIND_RW; end
       DEC_RATIO_ADDR: begin mask = 32'h3F; return KIND_RW; end
       INT_PERIOD_ADDR: begin mask = 32'hFF; return KIND_RW; end
+      MERGE_MASK_ADDR: begin mask = 32'((64'(1) << CHANNELS) - 1); return KIND_RW; end
       default: return KIND_DECERR;
     endcase
   endfunction
@@ -600,6 +602,7 @@ module atr_tb;
     register_model[int'(CTRL_ADDR)] = 32'h0;
     register_model[int'(DEC_RATIO_ADDR)] = 32'h7;
     register_model[int'(INT_PERIOD_ADDR)] = 32'h1F;
+    register_model[int'(MERGE_MASK_ADDR)] = 32'h0;
     for (int c = 0; c < CHANNELS; c++) begin
       register_model[32'h1000 + 64 * c] = 32'h0;
       register_model[32'h1004 + 64 * c] = 32'h0;
@@ -1012,6 +1015,7 @@ module atr_tb;
   function automatic int last_acting_offset(input logic [15:0] addr, input logic [3:0] strb);
     if (addr[15]) return 1;
     if (addr == DEC_RATIO_ADDR || addr == INT_PERIOD_ADDR) return -1;
+    if (addr == MERGE_MASK_ADDR) return 12;
     if (addr >= 16'h1000 && addr[5:0] == 6'h00) return (strb == 4'hF) ? 0 : -3;
     return NEVER;
   endfunction
@@ -1336,6 +1340,67 @@ module atr_tb;
     $display("worst merge latency %0d cycles", worst_latency);
   endtask
 
+  // TEST: MERGE MASK
+  // A merged error that a RUN clear drops takes no copy of the mask. With every
+  // channel masked, RUN is cleared at L + 2 of period 1 and the case's own mask
+  // is written after it, in time for the dropped merged error. The next run's
+  // first merged error must use that mask. Then come the case's mask writes,
+  // and a core reset clears the mask while an AXI reset alone keeps it.
+  localparam int MASK_CLEAR_OFFSET = 2;
+  localparam int MASK_LAST_SEEN = 12;
+
+  task automatic test_merge_mask();
+    logic [31:0] case_mask;
+    int run_writes_kept;
+    int id;
+    load_case("merge_mask");
+    if (case_expect[0][39:0] == 40'h0) fail($sformatf("%s: the first merged error is zero, so a stale mask would not show", case_name));
+    setup_case(1'b1);
+    case_mask = register_model[int'(MERGE_MASK_ADDR)];
+    check_write(MERGE_MASK_ADDR, 32'hFFFF_FFFF);
+
+    // Run stopped in period 1. Its run writes are held back, so that the next run starts with the case's INT_PERIOD.
+    run_writes_kept = run_write_count;
+    run_write_count = 0;
+    start_run();
+    err_limit = 0;
+    fork
+      drive_pairs(1, last_pair_of(1) + STOP_TAIL_PAIRS);
+      begin
+        write_at_edge({16'd1, 8'(MASK_CLEAR_OFFSET), 4'h0, 4'hF, CTRL_ADDR, 32'h0});
+        model_write(CTRL_ADDR, 32'h0, 4'hF);
+        axi_issue(1'b1, MERGE_MASK_ADDR, case_mask, 4'hF, id);
+        axi_wait(id);
+        model_write(MERGE_MASK_ADDR, case_mask, 4'hF);
+        if (transfers[id].resp != OKAY || transfers[id].accept_edge > last_pair_edge[1] + MASK_LAST_SEEN) begin
+          fail($sformatf("%s: mask write after the RUN clear accepted at edge %0d resp %0d, last pair at edge %0d",
+                         case_name, transfers[id].accept_edge, transfers[id].resp, last_pair_edge[1]));
+        end
+      end
+    join
+    while (edge_count < last_pair_edge[1] + LATENCY_LIMIT) @(negedge clk);
+    finish_outputs();
+    run_write_count = run_writes_kept;
+
+    // the case from pair 1
+    start_run();
+    status_checked = 0;
+    fork
+      drive_pairs(1, pair_count);
+      write_at_edges();
+    join
+    finish_outputs();
+    if (status_checked == 0) fail($sformatf("%s: no channel STATUS read while running", case_name));
+
+    check_write(MERGE_MASK_ADDR, 32'h0000_3C5A);
+    start_axi_reset();
+    repeat (5) @(negedge clk);
+    end_axi_reset();
+    check_read(MERGE_MASK_ADDR, "(after an AXI reset)");
+    reset_between_cases();
+    check_read(MERGE_MASK_ADDR, "(after a core reset)");
+  endtask
+
   // TEST: TABLES
   function automatic int free_word(input int t, input int start);
     for (int i = 0; i < 256; i++) begin
@@ -1733,6 +1798,7 @@ module atr_tb;
     check_read(LOCK_STATUS_ADDR, what);
     check_read(PERIOD_COUNT_ADDR, what);
     check_read(CONFIG_ADDR, what);
+    check_read(MERGE_MASK_ADDR, what);
   endtask
 
   task automatic read_all_registers(input string what);
@@ -1758,6 +1824,7 @@ module atr_tb;
     // all ones, then a pattern
     check_write(DEC_RATIO_ADDR, 32'hFFFF_FFFF);
     check_write(INT_PERIOD_ADDR, 32'hFFFF_FFFF);
+    check_write(MERGE_MASK_ADDR, 32'hFFFF_FFFF);
     for (int c = 0; c < CHANNELS; c++) begin
       check_write(16'h1000 + 16'(64 * c), 32'hFFFF_FFFF);
       check_write(16'h1004 + 16'(64 * c), 32'hFFFF_FFFF);
@@ -1771,6 +1838,7 @@ module atr_tb;
     end
     check_write(DEC_RATIO_ADDR, 32'h0000_0005);
     check_write(INT_PERIOD_ADDR, 32'h0000_0063);
+    check_write(MERGE_MASK_ADDR, 32'h5A5A_5A5A);
     read_all_registers("(pattern written)");
 
     // read-only registers
@@ -1787,6 +1855,7 @@ module atr_tb;
     partial_writes(16'h1004 + 16'(64 * (CHANNELS - 2)), "channel CTRL");
     partial_writes(16'h1008 + 16'(64 * (CHANNELS / 2)), "LOCK_MIN");
     partial_writes(INT_PERIOD_ADDR, "INT_PERIOD");
+    partial_writes(MERGE_MASK_ADDR, "MERGE_MASK");
     check_write(16'h100C + 16'(64 * (CHANNELS / 2)), 32'hFFFF_FFFF, 4'b0010);
     check_read(16'h100C + 16'(64 * (CHANNELS / 2)), "(STATUS after a partial write)");
     check_write(16'h1000 + 16'(64 * (9 % CHANNELS)), 32'hDEAD_BEEF, 4'b0000);
@@ -1799,7 +1868,7 @@ module atr_tb;
 
     // decode errors and aliasing
     first_absent = 16'h1000 + 16'(64 * CHANNELS);
-    decode_errors = '{16'h001C, 16'h0020, 16'h0100, 16'h0404, 16'h0FFC,
+    decode_errors = '{16'h0020, 16'h0024, 16'h0100, 16'h0404, 16'h0FFC,
                       16'h1010, 16'h1014, 16'h103C, first_absent - 16'h30, first_absent - 16'h04,
                       first_absent, first_absent + 16'h04, first_absent + 16'h08, first_absent + 16'h0C,
                       16'h7000, 16'h7FFC, table_addr(CHANNELS, 0), table_addr(CHANNELS, 255), table_addr(31, 3), 16'hFFFC};
@@ -1868,6 +1937,7 @@ module atr_tb;
     end
 
     // short run
+    check_write(MERGE_MASK_ADDR, 32'h0);
     load_case("workload");
     kept = (expect_count > 3) ? 3 : expect_count;
     setup_case(1'b1);
@@ -1946,8 +2016,14 @@ module atr_tb;
     initial_reset();
     case (test_name)
       "workload": run_case("workload", 1'b1);
-      "band_edges", "unlocked", "muted_sum", "saturation", "weak_locked", "fast_loop", "config_edges", "table_edges":
+      "band_edges", "muted_sum", "saturation", "weak_locked", "fast_loop", "config_edges", "table_edges":
         run_case(test_name, 1'b0);
+      "unlocked": begin
+        run_case("unlocked", 1'b0);
+        reset_between_cases();
+        test_merge_mask();
+      end
+      "merge_mask": test_merge_mask();
       "midperiod": begin
         run_case("midperiod", 1'b0);
         reset_between_cases();
