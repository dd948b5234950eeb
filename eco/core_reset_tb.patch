--- a/tb/atr_tb.sv
+++ b/tb/atr_tb.sv
@@ -1715,6 +1715,106 @@
     end
   endtask
 
+  // CORE RESET AROUND THE MERGED ERROR
+  // Each run has periods of PULSE_PERIOD dec pairs and a rst_n pulse that only
+  // edge L + offset of period 1 samples low. The top's domain reset asserts
+  // three edges after that sample. The merged error due at edge
+  // E = L + MERGE_LATENCY is dropped when that reset asserts at or before E,
+  // and emitted at E otherwise. No err_valid follows the reset.
+  localparam int MERGE_LATENCY = 2 * CHANNELS + 24;
+  localparam int DOMAIN_RESET_EDGES = 3;      // from the first low sample of rst_n
+  localparam int PULSE_RATIO = 8;
+  localparam int PULSE_PERIOD = 4;
+  localparam int PULSE_LAST_OFFSET = MERGE_LATENCY + 4;
+  localparam int PULSE_TAIL_PAIRS = 2;        // pairs after the pulse
+  int pulse_dropped = 0;
+  int pulse_emitted = 0;
+
+  // The workload case's FREQ writes on short periods. Channel CTRL and LOCK_MIN
+  // keep their reset values, so that the writes after each reset stay few. No
+  // channel can lock in a first period of fewer than 8 dec pairs, so its merged
+  // error is zero whatever they hold. The tables keep the words that the case
+  // loaded earlier in the run.
+  task automatic load_pulse_case();
+    logic [15:0] addr;
+    int kept;
+    load_case("workload");
+    kept = 0;
+    for (int i = 0; i < setup_count; i++) begin
+      addr = case_setup[i][47:32];
+      if (addr[15] || addr < 16'h1000 || addr[5:0] != 6'h00) continue;
+      case_setup[kept] = case_setup[i];
+      kept++;
+    end
+    case_setup[kept] = {DEC_RATIO_ADDR, 32'(PULSE_RATIO - 1)};
+    case_setup[kept + 1] = {INT_PERIOD_ADDR, 32'(PULSE_PERIOD - 1)};
+    setup_count = kept + 2;
+    expect_count = 1;
+    case_expect[0] = '0;
+  endtask
+
+  // one-cycle rst_n pulse
+  task automatic core_reset_pulse(input int offset);
+    int target;
+    do @(pair_done); while (pairs_in_period != period_pairs - 1);
+    target = final_pair_edge + 2 + offset;
+    repeat (target - 1 - edge_count) @(negedge clk);
+    start_core_reset();
+    @(negedge clk);
+    end_core_reset();
+  endtask
+
+  task automatic pulse_run(input int offset);
+    bit dropped;
+    int merge_edge;
+    int domain_edge;
+    logic [31:0] data;
+    logic [1:0] resp;
+    case_name = $sformatf("core reset at L + %0d", offset);
+
+    // The reads after a merged error would meet the reset, so they are left out.
+    start_run();
+    lock_check_on = 1'b0;
+    err_limit = 1;
+    fork
+      drive_pairs(1, last_pair_of(1) + offset / 2 + PULSE_TAIL_PAIRS);
+      core_reset_pulse(offset);
+    join
+    merge_edge = last_pair_edge[1] + MERGE_LATENCY;
+    domain_edge = core_low_edge + DOMAIN_RESET_EDGES;
+    dropped = domain_edge <= merge_edge;
+    if (core_low_edge != last_pair_edge[1] + offset || core_high_edge != core_low_edge + 1) begin
+      fail($sformatf("%s: rst_n sampled low from edge %0d to edge %0d, planned for edge %0d only", case_name,
+                     core_low_edge, core_high_edge - 1, last_pair_edge[1] + offset));
+    end
+
+    // registers after the reset
+    while (edge_count < core_high_edge + 3) @(negedge clk);
+    check_read(CTRL_ADDR, $sformatf("(%s)", case_name));
+    setup_case(1'b0);
+    while (edge_count < last_pair_edge[1] + LATENCY_LIMIT) @(negedge clk);
+    axi_read(PERIOD_COUNT_ADDR, data, resp);
+    if (resp != OKAY || data != 32'h0) begin
+      fail($sformatf("%s: PERIOD_COUNT 0x%08h resp %0d after the reset, expected 0", case_name, data, resp));
+    end
+
+    // merged error of period 1
+    if (dropped && err_count > 0) begin
+      fail($sformatf("%s: err_valid at edge %0d, but the domain reset asserted at edge %0d, at or before the merged error's edge %0d",
+                     case_name, err_edge[1], domain_edge, merge_edge));
+    end else if (!dropped && err_count == 0) begin
+      fail($sformatf("%s: no err_valid at edge %0d, ahead of the domain reset at edge %0d", case_name, merge_edge, domain_edge));
+    end else if (!dropped && err_edge[1] != merge_edge) begin
+      fail($sformatf("%s: err_valid at edge %0d, expected at edge %0d", case_name, err_edge[1], merge_edge));
+    end
+    if (err_count == 0) pulse_dropped++;
+    else pulse_emitted++;
+    if (verbose) begin
+      $display("%s: last pair at edge %0d, rst_n low at edge %0d, domain reset at edge %0d, %0d merged errors",
+               case_name, last_pair_edge[1], core_low_edge, domain_edge, err_count);
+    end
+  endtask
+
   task automatic test_resets();
     logic [15:0] freq_addr;
     int periods_kept;
@@ -1786,6 +1886,14 @@
     end
     check_read(table_addr(2, used_word(2, 0)), "(table word after AXI resets)");
     check_read(PERIOD_COUNT_ADDR, "at the end");
+
+    // one-cycle core reset pulses
+    load_pulse_case();
+    reset_between_cases();
+    setup_case(1'b0);
+    for (int offset = 0; offset <= PULSE_LAST_OFFSET; offset++) pulse_run(offset);
+    $display("core reset pulses at L + 0 to L + %0d: %0d merged errors dropped, %0d emitted", PULSE_LAST_OFFSET,
+             pulse_dropped, pulse_emitted);
     $display("worst merge latency %0d cycles", worst_latency);
   endtask
 
