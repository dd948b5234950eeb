diff -u -r a/rtl/atr_backend.sv b/rtl/atr_backend.sv
--- a/rtl/atr_backend.sv	2026-12-22 15:35:44.793634138 +0000
+++ b/rtl/atr_backend.sv	2026-12-22 15:36:05.915823449 +0000
@@ -30,6 +30,7 @@
   output logic [31:0]                               tbl_rdata,
 
   // MERGED ERROR
+  input  logic [CHANNELS-1:0]                       merge_mask,
   output logic [15:0]                               err_az,
   output logic [15:0]                               err_el,
   output logic [7:0]                                err_quality,
@@ -125,6 +126,7 @@
     .pwr_i       (pwr_i),
     .pwr_q       (pwr_q),
     .locked      (locked),
+    .merge_mask  (merge_mask),
     .error       (error),
     .err_az      (err_az),
     .err_el      (err_el),
diff -u -r a/rtl/atr_regs.sv b/rtl/atr_regs.sv
--- a/rtl/atr_regs.sv	2026-12-22 15:35:44.794690559 +0000
+++ b/rtl/atr_regs.sv	2026-12-22 15:36:05.915129387 +0000
@@ -23,6 +23,7 @@
   output logic                     run,
   output logic [5:0]               dec_ratio,
   output logic [7:0]               int_period,
+  output logic [CHANNELS-1:0]      merge_mask,
 
   // CHANNEL REGISTER BUSES
   output logic [PARTS-1:0]         cfg_valid,
@@ -68,6 +69,7 @@
   logic        run_q;
   logic [5:0]  dec_ratio_q;
   logic [7:0]  int_period_q;
+  logic [CHANNELS-1:0] merge_mask_q;
   logic [15:0] period_count_q;
   logic [PARTS-1:0] cfg_valid_q;
   logic        tbl_req_q;
@@ -109,7 +111,7 @@
     end
   end
 
-  assign is_global = req_addr[15:12] == 4'h0 && req_addr[11:2] <= 10'd6;
+  assign is_global = req_addr[15:12] == 4'h0 && req_addr[11:2] <= 10'd7;
   assign is_channel = req_addr[15:12] == 4'h1 && |channel_part && req_addr[5:4] == 2'b00;
   assign is_table = req_addr[15] && req_addr[14:10] < 5'(CHANNELS);
   assign is_error = !is_global && !is_channel && !is_table;
@@ -131,6 +133,7 @@
       3'd4: global_rdata = 32'(lock_status);
       3'd5: global_rdata = {16'd0, period_count_q};
       3'd6: global_rdata = CONFIG_VALUE;
+      3'd7: global_rdata = 32'(merge_mask_q);
       default: global_rdata = 32'd0;
     endcase
   end
@@ -221,6 +224,18 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      merge_mask_q <= '0;
+    end else if (start && is_global && req_write && req_addr[4:2] == 3'd7) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (req_wstrb[c / 8]) begin
+          merge_mask_q[c] <= req_wdata[c];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       period_count_q <= 16'd0;
     end else if (err_valid) begin
       period_count_q <= period_count_q + 16'd1;
@@ -303,6 +318,7 @@
   assign run = run_q;
   assign dec_ratio = dec_ratio_q;
   assign int_period = int_period_q;
+  assign merge_mask = merge_mask_q;
 
   assign cfg_valid = cfg_valid_q;
   assign cfg_write = write_q;
diff -u -r a/rtl/atr_select.sv b/rtl/atr_select.sv
--- a/rtl/atr_select.sv	2026-12-22 15:35:44.794883711 +0000
+++ b/rtl/atr_select.sv	2026-12-22 15:36:05.915536601 +0000
@@ -14,6 +14,7 @@
   input  logic [PWR_W-1:0]    pwr_i,
   input  logic [PWR_W-1:0]    pwr_q,
   input  logic                locked,
+  input  logic [CHANNELS-1:0] merge_mask,
   input  logic [15:0]         error,      // normalized azimuth, then elevation
 
   output logic [15:0]         err_az,
@@ -42,6 +43,7 @@
   logic [4:0]          noise_zeros;
   logic [PWR_W-1:0]    signal_q;
   logic [CHANNELS-1:0] locks_q;
+  logic [CHANNELS-1:0] mask_q;     // mask bit of the next channel in bit 0
 
   logic [20:0]         snr_lo;
   logic [19:0]         snr_hi_q;
@@ -100,7 +102,7 @@
 
   // SIGNAL AND LOCK FLAGS
 
-  // An unlocked channel gets a zero signal, which gives it a zero weight.
+  // An unlocked or masked channel gets a zero signal, which gives it a zero weight.
   // This gate and the output gates also open during reset, so that a clock
   // edge applies the reset even where the reset net never had an edge, as in
   // a simulation started from a random state.
@@ -112,7 +114,7 @@
   );
 
   always_ff @(posedge signal_clk) begin
-    signal_q <= (locked && pwr_i > pwr_q) ? pwr_i - pwr_q : '0;
+    signal_q <= (locked && !mask_q[0] && pwr_i > pwr_q) ? pwr_i - pwr_q : '0;
   end
 
   always_ff @(posedge signal_clk or negedge rst_n) begin
@@ -123,6 +125,18 @@
     end
   end
 
+  // The mask is copied when the sums clear, so that a write during the
+  // sequence leaves the merged error in progress alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask_q <= '0;
+    end else if (clear) begin
+      mask_q <= merge_mask;
+    end else if (valid) begin
+      mask_q <= mask_q >> 1;
+    end
+  end
+
   // SNR
   atr_clkgate u_snr_cg (
     .clk         (clk),
diff -u -r a/rtl/atr_top.sv b/rtl/atr_top.sv
--- a/rtl/atr_top.sv	2026-12-22 15:35:44.795144951 +0000
+++ b/rtl/atr_top.sv	2026-12-22 15:36:05.916109024 +0000
@@ -173,6 +173,7 @@
   logic                    tbl_done;
   logic [31:0]             tbl_rdata;
   logic [CHANNELS-1:0]     lock_status;
+  logic [CHANNELS-1:0]     merge_mask;
 
   atr_regs u_regs (
     .clk         (clk),
@@ -192,6 +193,7 @@
     .run         (run),
     .dec_ratio   (dec_ratio),
     .int_period  (int_period),
+    .merge_mask  (merge_mask),
     .cfg_valid   (cfg_valid),
     .cfg_write   (cfg_write),
     .cfg_addr    (cfg_addr),
@@ -382,6 +384,7 @@
     .tbl_wstrb   (tbl_wstrb),
     .tbl_done    (tbl_done),
     .tbl_rdata   (tbl_rdata),
+    .merge_mask  (merge_mask),
     .err_az      (err_az),
     .err_el      (err_el),
     .err_quality (err_quality),
