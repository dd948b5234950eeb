diff --git a/tb/atr_tb.sv b/tb/atr_tb.sv
index d907908..1ed47c3 100644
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
@@ -1007,6 +1010,7 @@ module atr_tb;
   function automatic int last_acting_offset(input logic [15:0] addr, input logic [3:0] strb);
     if (addr[15]) return 1;
     if (addr == DEC_RATIO_ADDR || addr == INT_PERIOD_ADDR) return -1;
+    if (addr == MERGE_MASK_ADDR) return 12;
     if (addr >= 16'h1000 && addr[5:0] == 6'h00) return (strb == 4'hF) ? 0 : -3;
     return NEVER;
   endfunction
@@ -1252,6 +1256,19 @@ module atr_tb;
     $display("worst merge latency %0d cycles", worst_latency);
   endtask
 
+  // TEST: MERGE MASK
+  // The case's mask writes, then a core reset clears the mask and an AXI reset alone keeps it.
+  task automatic test_merge_mask();
+    run_case("merge_mask", 1'b0);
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
@@ -1649,6 +1666,7 @@ module atr_tb;
     check_read(LOCK_STATUS_ADDR, what);
     check_read(PERIOD_COUNT_ADDR, what);
     check_read(CONFIG_ADDR, what);
+    check_read(MERGE_MASK_ADDR, what);
   endtask
 
   task automatic read_all_registers(input string what);
@@ -1674,6 +1692,7 @@ module atr_tb;
     // all ones, then a pattern
     check_write(DEC_RATIO_ADDR, 32'hFFFF_FFFF);
     check_write(INT_PERIOD_ADDR, 32'hFFFF_FFFF);
+    check_write(MERGE_MASK_ADDR, 32'hFFFF_FFFF);
     for (int c = 0; c < CHANNELS; c++) begin
       check_write(16'h1000 + 16'(64 * c), 32'hFFFF_FFFF);
       check_write(16'h1004 + 16'(64 * c), 32'hFFFF_FFFF);
@@ -1687,6 +1706,7 @@ module atr_tb;
     end
     check_write(DEC_RATIO_ADDR, 32'h0000_0005);
     check_write(INT_PERIOD_ADDR, 32'h0000_0063);
+    check_write(MERGE_MASK_ADDR, 32'h5A5A_5A5A);
     read_all_registers("(pattern written)");
 
     // read-only registers
@@ -1703,6 +1723,7 @@ module atr_tb;
     partial_writes(16'h1004 + 16'(64 * (CHANNELS - 2)), "channel CTRL");
     partial_writes(16'h1008 + 16'(64 * (CHANNELS / 2)), "LOCK_MIN");
     partial_writes(INT_PERIOD_ADDR, "INT_PERIOD");
+    partial_writes(MERGE_MASK_ADDR, "MERGE_MASK");
     check_write(16'h100C + 16'(64 * (CHANNELS / 2)), 32'hFFFF_FFFF, 4'b0010);
     check_read(16'h100C + 16'(64 * (CHANNELS / 2)), "(STATUS after a partial write)");
     check_write(16'h1000 + 16'(64 * (9 % CHANNELS)), 32'hDEAD_BEEF, 4'b0000);
@@ -1715,7 +1736,7 @@ module atr_tb;
 
     // decode errors and aliasing
     first_absent = 16'h1000 + 16'(64 * CHANNELS);
-    decode_errors = '{16'h001C, 16'h0020, 16'h0100, 16'h0404, 16'h0FFC,
+    decode_errors = '{16'h0020, 16'h0024, 16'h0100, 16'h0404, 16'h0FFC,
                       16'h1010, 16'h1014, 16'h103C, first_absent - 16'h30, first_absent - 16'h04,
                       first_absent, first_absent + 16'h04, first_absent + 16'h08, first_absent + 16'h0C,
                       16'h7000, 16'h7FFC, table_addr(CHANNELS, 0), table_addr(CHANNELS, 255), table_addr(31, 3), 16'hFFFC};
@@ -1784,6 +1805,7 @@ module atr_tb;
     end
 
     // short run
+    check_write(MERGE_MASK_ADDR, 32'h0);
     load_case("workload");
     kept = (expect_count > 3) ? 3 : expect_count;
     setup_case(1'b1);
@@ -1862,8 +1884,14 @@ module atr_tb;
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
