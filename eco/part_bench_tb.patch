--- /dev/null
+++ b/tb/atr_part_tb.sv
@@ -0,0 +1,1097 @@
+module atr_part_tb;
+
+  import atr_pkg::*;
+
+  // RUN LIMITS
+  localparam int FAIL_LIMIT = 8;
+  localparam int WATCHDOG_CYCLES = 20000;
+  localparam int NEVER = 32'h7FFFFFFF;
+
+  // PORT TIMING
+  // Cycles are counted at falling edges, so a value driven in cycle t is taken at rising edge t + 1.
+  localparam int POS_DELAY = 2;                // dump pair on the port to pos_valid
+  localparam int RES_AFTER_POS = 8;            // pos_valid to res_valid in the pipeline
+  localparam int RES_AFTER_POS_MIN = 6;        // what the back end needs
+  localparam int HOLD_KEEP = 4;                // cycles after pos_valid that still show the old hold registers
+  localparam int CFG_LATENCY = 2;
+  localparam int CFG_SPACING = 3;              // the register file's read-modify-write spacing
+  localparam int STATUS_LAG = 5;               // a dec pair reaches STATUS reads driven this many cycles later
+  localparam int RUN_SETTLE = 4;
+  localparam int RESET_SETTLE = 3;
+
+  // CHANNEL REGISTERS
+  localparam int FREQ_WORD = 0;
+  localparam int CTRL_WORD = 1;
+  localparam int LOCK_MIN_WORD = 2;
+  localparam int STATUS_WORD = 3;
+  localparam logic [31:0] WORD_MASK [4] = '{32'hFFFF_FFFF, 32'h011F_1F0F, 32'h0000_7FFF, 32'h0000_00F1};
+  localparam logic [31:0] WORD_RESET [4] = '{32'h0, 32'h0, 32'h0000_7FFF, 32'h0};
+  localparam string WORD_NAME [4] = '{"FREQ", "CTRL", "LOCK_MIN", "STATUS"};
+
+  localparam int CHAN_VALUES = 1 << CHAN_SEL_W;
+  localparam real TWO_PI = 6.283185307179586;
+
+  // DUT PORTS
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic [47:0] samp_data = '0;
+  logic samp_valid = 1'b0;
+  logic samp_dec = 1'b0;
+  logic samp_dump = 1'b0;
+  logic samp_run = 1'b0;
+  logic cfg_valid = 1'b0;
+  logic cfg_write = 1'b0;
+  logic [7:0] cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic [31:0] cfg_rdata;
+  logic cfg_rvalid;
+  logic [16*CHANNELS_PER_PART-1:0] pos_freq;
+  logic pos_valid;
+  logic res_valid;
+  logic [CHAN_SEL_W-1:0] res_chan = '0;
+  logic [CORR_W-1:0] res_corr_i;
+  logic [CORR_W-1:0] res_corr_q;
+  logic [PWR_W-1:0] res_pwr_i;
+  logic [PWR_W-1:0] res_pwr_q;
+  logic res_locked;
+  logic scan_mode = 1'b0;
+  logic scan_en = 1'b0;
+  logic [SCAN_CHAINS_PART-1:0] scan_in = '0;
+  logic [SCAN_CHAINS_PART-1:0] scan_out;
+
+  atr_part dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .samp_data  (samp_data),
+    .samp_valid (samp_valid),
+    .samp_dec   (samp_dec),
+    .samp_dump  (samp_dump),
+    .samp_run   (samp_run),
+    .cfg_valid  (cfg_valid),
+    .cfg_write  (cfg_write),
+    .cfg_addr   (cfg_addr),
+    .cfg_wdata  (cfg_wdata),
+    .cfg_rdata  (cfg_rdata),
+    .cfg_rvalid (cfg_rvalid),
+    .pos_freq   (pos_freq),
+    .pos_valid  (pos_valid),
+    .res_valid  (res_valid),
+    .res_chan   (res_chan),
+    .res_corr_i (res_corr_i),
+    .res_corr_q (res_corr_q),
+    .res_pwr_i  (res_pwr_i),
+    .res_pwr_q  (res_pwr_q),
+    .res_locked (res_locked),
+    .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  // FAILURES
+  int cycle = 0;                               // rising clk edges so far
+  int fail_count = 0;
+  bit verbose = 1'b0;
+
+  task automatic fail(input string message);
+    fail_count++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    if (fail_count >= FAIL_LIMIT) begin
+      $display("BENCH FAIL stopping after %0d failures", fail_count);
+      $fatal(1, "bench stopped");
+    end
+  endtask
+
+  // CLOCK
+  real period_ns = 6.451;
+  real high_ns;
+  real low_ns;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.451;
+    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    low_ns = period_ns - high_ns;
+    forever begin
+      #(low_ns * 1ns);
+      clk = 1'b1;
+      cycle++;
+      #(high_ns * 1ns);
+      clk = 1'b0;
+    end
+  end
+
+  // RANDOM NUMBERS
+  function automatic int random_below(input int limit);
+    return int'($urandom % 32'(limit));
+  endfunction
+
+  // REGISTER MODEL
+  typedef struct {
+    int chan;
+    int stamp;                                 // cycle, or pair number for loop corrections
+    logic [31:0] value;
+  } stamped_t;
+
+  logic [31:0] reg_value [CHANNELS_PER_PART][3];
+  stamped_t freq_log [$];                      // FREQ writes by the cycle they were driven
+  stamped_t status_log [$];                    // STATUS after each dec pair, by the cycle the pair was driven
+
+  function automatic void reset_register_model();
+    freq_log.delete();
+    status_log.delete();
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      for (int w = 0; w < 3; w++) reg_value[k][w] = WORD_RESET[w];
+    end
+  endfunction
+
+  function automatic logic [31:0] freq_at(input int k, input int when);
+    logic [31:0] value;
+    value = WORD_RESET[FREQ_WORD];
+    foreach (freq_log[i]) begin
+      if (freq_log[i].chan == k && freq_log[i].stamp <= when) value = freq_log[i].value;
+    end
+    return value;
+  endfunction
+
+  function automatic logic [31:0] status_at(input int k, input int when);
+    logic [31:0] value;
+    value = '0;
+    foreach (status_log[i]) begin
+      if (status_log[i].chan == k && status_log[i].stamp <= when) value = status_log[i].value;
+    end
+    return value;
+  endfunction
+
+  // CHANNEL MODEL
+  int sine_table [65];
+  logic [31:0] model_phase [CHANNELS_PER_PART];
+  logic [31:0] model_integ [CHANNELS_PER_PART][4][3];
+  logic [17:0] model_comb [CHANNELS_PER_PART][4][3];
+  logic [3:0] model_lcnt [CHANNELS_PER_PART];
+  logic [31:0] model_loop_integ [CHANNELS_PER_PART];
+  logic [31:0] model_corr [CHANNELS_PER_PART];
+  stamped_t corr_due [$];                      // loop corrections by the pair from which they act
+  logic [CORR_W-1:0] model_aci [CHANNELS_PER_PART];
+  logic [CORR_W-1:0] model_acq [CHANNELS_PER_PART];
+  logic [PWR_W-1:0] model_api [CHANNELS_PER_PART];
+  logic [PWR_W-1:0] model_apq [CHANNELS_PER_PART];
+  logic [31:0] model_shadow [CHANNELS_PER_PART];
+  int shadow_load_cycle = NEVER;               // dump pair whose FREQ load is still to be applied
+  bit run_starting = 1'b1;
+  int pair_number = 0;
+
+  function automatic void build_sine_table();
+    for (int a = 0; a <= 64; a++) sine_table[a] = int'($floor(2047.0 * $sin(TWO_PI * real'(a) / 256.0) + 0.5));
+  endfunction
+
+  function automatic int phasor_cos(input logic [7:0] p);
+    int a;
+    a = int'(p[5:0]);
+    case (p[7:6])
+      2'd0: return sine_table[64 - a];
+      2'd1: return -sine_table[a];
+      2'd2: return -sine_table[64 - a];
+      default: return sine_table[a];
+    endcase
+  endfunction
+
+  function automatic int phasor_sin(input logic [7:0] p);
+    int a;
+    a = int'(p[5:0]);
+    case (p[7:6])
+      2'd0: return sine_table[a];
+      2'd1: return sine_table[64 - a];
+      2'd2: return -sine_table[a];
+      default: return -sine_table[64 - a];
+    endcase
+  endfunction
+
+  function automatic logic [31:0] status_word(input logic [3:0] count);
+    logic [31:0] word;
+    word = '0;
+    word[7:4] = count;
+    word[0] = count >= 4'd8;
+    return word;
+  endfunction
+
+  function automatic int sat16(input int x);
+    if (x > 32767) return 32767;
+    if (x < -32768) return -32768;
+    return x;
+  endfunction
+
+  function automatic void reset_channel_model();
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      model_phase[k] = '0;
+      for (int r = 0; r < 4; r++) begin
+        for (int s = 0; s < 3; s++) begin
+          model_integ[k][r][s] = '0;
+          model_comb[k][r][s] = '0;
+        end
+      end
+      model_lcnt[k] = '0;
+      model_loop_integ[k] = '0;
+      model_corr[k] = '0;
+      model_aci[k] = '0;
+      model_acq[k] = '0;
+      model_api[k] = '0;
+      model_apq[k] = '0;
+    end
+    corr_due.delete();
+    status_log.delete();
+    shadow_load_cycle = NEVER;
+    run_starting = 1'b1;
+    pair_number = 0;
+  endfunction
+
+  // PERIOD RESULTS
+  typedef struct {
+    int number;
+    int pos_cycle;
+    int res_cycle;
+    logic [CHANNELS_PER_PART-1:0][15:0] snap;
+    logic [CHANNELS_PER_PART-1:0][CORR_W-1:0] corr_i;
+    logic [CHANNELS_PER_PART-1:0][CORR_W-1:0] corr_q;
+    logic [CHANNELS_PER_PART-1:0][PWR_W-1:0] pwr_i;
+    logic [CHANNELS_PER_PART-1:0][PWR_W-1:0] pwr_q;
+    logic [CHANNELS_PER_PART-1:0] locked;
+  } period_t;
+
+  period_t period_queue [$];
+  period_t period_next;
+  int period_total = 0;
+
+  function automatic void model_pair(input int rail [4], input bit dec, input bit dump, input int now);
+    pair_number++;
+    if (run_starting) begin
+      for (int k = 0; k < CHANNELS_PER_PART; k++) model_shadow[k] = reg_value[k][FREQ_WORD];
+      run_starting = 1'b0;
+    end
+    if (shadow_load_cycle != NEVER) begin
+      for (int k = 0; k < CHANNELS_PER_PART; k++) model_shadow[k] = freq_at(k, shadow_load_cycle);
+      shadow_load_cycle = NEVER;
+    end
+    while (corr_due.size() > 0 && corr_due[0].stamp <= pair_number) begin
+      stamped_t due;
+      due = corr_due.pop_front();
+      model_corr[due.chan] = due.value;
+    end
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      logic [31:0] ctrl;
+      logic [31:0] freq;
+      logic [7:0] index;
+      int cosine;
+      int sine;
+      int mixed [4];
+      int z [4];
+      int shift;
+      bit loop_on;
+
+      ctrl = reg_value[k][CTRL_WORD];
+      loop_on = ctrl[24];
+      shift = (ctrl[3:0] == 4'd15) ? 14 : int'(ctrl[3:0]);
+
+      // NCO
+      freq = model_shadow[k] + (loop_on ? model_corr[k] : 32'h0);
+      index = model_phase[k][31:24];
+      cosine = phasor_cos(index);
+      sine = phasor_sin(index);
+      model_phase[k] = model_phase[k] + freq;
+
+      // MIXER
+      mixed[0] = (rail[0] * cosine + rail[1] * sine) >>> 11;
+      mixed[1] = (rail[1] * cosine - rail[0] * sine) >>> 11;
+      mixed[2] = (rail[2] * cosine + rail[3] * sine) >>> 11;
+      mixed[3] = (rail[3] * cosine - rail[2] * sine) >>> 11;
+
+      // CIC INTEGRATORS
+      for (int r = 0; r < 4; r++) begin
+        logic [31:0] old1;
+        logic [31:0] old2;
+        old1 = model_integ[k][r][0];
+        old2 = model_integ[k][r][1];
+        model_integ[k][r][0] = old1 + 32'(mixed[r]);
+        model_integ[k][r][1] = old2 + old1;
+        model_integ[k][r][2] = model_integ[k][r][2] + old2;
+      end
+
+      if (dec) begin
+        int magnitude;
+        bit good;
+        longint term_ci;
+        longint term_cq;
+        longint term_pi;
+        longint term_pq;
+
+        // CIC COMBS
+        for (int r = 0; r < 4; r++) begin
+          logic [17:0] u;
+          logic [17:0] c1;
+          logic [17:0] c2;
+          logic [17:0] c3;
+          u = 18'(model_integ[k][r][2] >> shift);
+          c1 = u - model_comb[k][r][0];
+          c2 = c1 - model_comb[k][r][1];
+          c3 = c2 - model_comb[k][r][2];
+          model_comb[k][r][0] = u;
+          model_comb[k][r][1] = c1;
+          model_comb[k][r][2] = c2;
+          z[r] = sat16(int'($signed(c3)));
+        end
+
+        // LOCK DETECTOR
+        magnitude = (z[1] < 0) ? -z[1] : z[1];
+        good = (z[0] > int'(reg_value[k][LOCK_MIN_WORD][14:0])) && (z[0] > 2 * magnitude);
+        if (good && model_lcnt[k] != 4'd15) model_lcnt[k] = model_lcnt[k] + 4'd1;
+        if (!good && model_lcnt[k] != 4'd0) model_lcnt[k] = model_lcnt[k] - 4'd1;
+        status_log.push_back('{chan: k, stamp: now, value: status_word(model_lcnt[k])});
+
+        // CARRIER LOOP
+        if (loop_on) begin
+          logic [31:0] detector;
+          detector = 32'(z[1]);
+          model_loop_integ[k] = model_loop_integ[k] + (detector << ctrl[20:16]);
+          corr_due.push_back('{chan: k, stamp: pair_number + 8, value: model_loop_integ[k] + (detector << ctrl[12:8])});
+        end
+
+        // CORRELATOR
+        term_ci = (longint'(z[2]) * z[0] + longint'(z[3]) * z[1]) >>> 16;
+        term_cq = (longint'(z[3]) * z[0] - longint'(z[2]) * z[1]) >>> 16;
+        term_pi = (longint'(z[0]) * z[0]) >> 16;
+        term_pq = (longint'(z[1]) * z[1]) >> 16;
+        model_aci[k] = model_aci[k] + CORR_W'(term_ci);
+        model_acq[k] = model_acq[k] + CORR_W'(term_cq);
+        model_api[k] = model_api[k] + PWR_W'(term_pi);
+        model_apq[k] = model_apq[k] + PWR_W'(term_pq);
+      end
+
+      // HOLD REGISTERS
+      if (dump) begin
+        period_next.snap[k] = freq[31:16];
+        period_next.corr_i[k] = model_aci[k];
+        period_next.corr_q[k] = model_acq[k];
+        period_next.pwr_i[k] = model_api[k];
+        period_next.pwr_q[k] = model_apq[k];
+        period_next.locked[k] = model_lcnt[k] >= 4'd8;
+        model_aci[k] = '0;
+        model_acq[k] = '0;
+        model_api[k] = '0;
+        model_apq[k] = '0;
+      end
+    end
+    if (dump) begin
+      period_total++;
+      period_next.number = period_total;
+      period_next.pos_cycle = now + POS_DELAY;
+      period_next.res_cycle = now + POS_DELAY + RES_AFTER_POS;
+      period_queue.push_back(period_next);
+      shadow_load_cycle = now;
+      if (verbose) begin
+        for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+          $display("period %0d channel %0d: snap %04h corr %07h %07h pwr %06h %06h locked %0d", period_total, k,
+                   period_next.snap[k], period_next.corr_i[k], period_next.corr_q[k], period_next.pwr_i[k],
+                   period_next.pwr_q[k], period_next.locked[k]);
+        end
+      end
+    end
+  endfunction
+
+  // INPUT SIGNAL
+  // Each channel gets a carrier of its own on the sum port, with a scaled and turned copy on the difference port.
+  logic [31:0] tone_freq [CHANNELS_PER_PART];
+  real tone_amp [CHANNELS_PER_PART];
+  real tone_gain [CHANNELS_PER_PART];
+  real tone_turn [CHANNELS_PER_PART];
+  int noise_amp = 24;
+
+  function automatic int clamp12(input real x);
+    int v;
+    v = int'(x);
+    if (v > 2047) return 2047;
+    if (v < -2048) return -2048;
+    return v;
+  endfunction
+
+  function automatic void make_pair(input int n, output int rail [4]);
+    real sum_i;
+    real sum_q;
+    real diff_i;
+    real diff_q;
+    sum_i = 0.0;
+    sum_q = 0.0;
+    diff_i = 0.0;
+    diff_q = 0.0;
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      logic [31:0] phase;
+      real angle;
+      phase = tone_freq[k] * 32'(n - 1);
+      angle = TWO_PI * real'(phase) / 4294967296.0;
+      sum_i += tone_amp[k] * $cos(angle);
+      sum_q += tone_amp[k] * $sin(angle);
+      diff_i += tone_amp[k] * tone_gain[k] * $cos(angle + tone_turn[k]);
+      diff_q += tone_amp[k] * tone_gain[k] * $sin(angle + tone_turn[k]);
+    end
+    rail[0] = clamp12(sum_i + real'(random_below(2 * noise_amp + 1) - noise_amp));
+    rail[1] = clamp12(sum_q + real'(random_below(2 * noise_amp + 1) - noise_amp));
+    rail[2] = clamp12(diff_i + real'(random_below(2 * noise_amp + 1) - noise_amp));
+    rail[3] = clamp12(diff_q + real'(random_below(2 * noise_amp + 1) - noise_amp));
+  endfunction
+
+  // PAIR DRIVER
+  typedef struct {
+    int period;                                // dump pairs since the run started, before the write
+    int offset;                                // cycles after the dump pair
+    int chan;
+    logic [31:0] value;
+  } edge_write_t;
+
+  int ratio = 4;
+  int period_length = 8;
+  int pairs_left = 0;
+  int pair_gap_max = 0;
+  int pair_next_cycle = 0;
+  int pair_in_period = 0;
+  int run_periods = 0;
+  edge_write_t edge_writes [$];
+
+  always @(negedge clk) begin : pair_driver
+    if (rst_n && samp_run && pairs_left > 0 && cycle >= pair_next_cycle) drive_pair();
+    else begin
+      samp_valid = 1'b0;
+      samp_dec = 1'b0;
+      samp_dump = 1'b0;
+      samp_data = {$urandom, $urandom};
+    end
+  end
+
+  task automatic drive_pair();
+    int rail [4];
+    bit dec;
+    bit dump;
+    int gap;
+    pair_in_period++;
+    dec = (pair_in_period % ratio) == 0;
+    dump = pair_in_period == ratio * period_length;
+    make_pair(pair_number + 1, rail);
+    samp_data = {12'(rail[0]), 12'(rail[1]), 12'(rail[2]), 12'(rail[3])};
+    samp_valid = 1'b1;
+    samp_dec = dec;
+    samp_dump = dump;
+    model_pair(rail, dec, dump, cycle);
+    pairs_left--;
+    gap = (pair_gap_max > 0) ? random_below(pair_gap_max + 1) : 0;
+
+    // Writes planned against a dump pair need that pair at a known cycle, so it follows without a gap.
+    if (pair_in_period == ratio * period_length - 1) begin
+      foreach (edge_writes[i]) begin
+        if (edge_writes[i].period == run_periods) begin
+          gap = 0;
+          cfg_request(1'b1, edge_writes[i].chan, FREQ_WORD, edge_writes[i].value, cycle + 2 + edge_writes[i].offset);
+        end
+      end
+    end
+    if (dump) begin
+      pair_in_period = 0;
+      run_periods++;
+    end
+    pair_next_cycle = cycle + 2 + gap;
+  endtask
+
+  // REGISTER BUS DRIVER
+  typedef struct {
+    bit write;
+    int chan;
+    int word;
+    logic [31:0] value;
+    int at;                                    // exact cycle, or 0 for the next free one
+  } request_t;
+
+  typedef struct {
+    int cycle;
+    int chan;
+    int word;
+    logic [31:0] value;
+    int issued;
+  } answer_t;
+
+  request_t cfg_requests [$];
+  answer_t answer_queue [$];
+  int cfg_next_free = 0;
+  int cfg_spacing_extra = 0;
+  int cfg_arm_cycle = NEVER;
+  int reads_checked = 0;
+
+  function automatic void cfg_request(input bit write, input int chan, input int word, input logic [31:0] value,
+                                      input int at = 0);
+    cfg_requests.push_back('{write: write, chan: chan, word: word, value: value, at: at});
+  endfunction
+
+  always @(negedge clk) begin : cfg_driver
+    if (rst_n && cfg_requests.size() > 0 && cfg_requests[0].at != 0 && cycle > cfg_requests[0].at) begin
+      fail($sformatf("bench could not drive its register request for cycle %0d", cfg_requests[0].at));
+      void'(cfg_requests.pop_front());
+    end
+    if (rst_n && cfg_requests.size() > 0 && cycle >= cfg_next_free
+        && (cfg_requests[0].at == 0 || cycle == cfg_requests[0].at)) begin
+      issue_request(cfg_requests.pop_front());
+    end else begin
+      cfg_valid = 1'b0;
+      cfg_write = 1'($urandom);
+      cfg_addr = 8'($urandom);
+      cfg_wdata = $urandom;
+    end
+  end
+
+  task automatic issue_request(input request_t request);
+    cfg_valid = 1'b1;
+    cfg_write = request.write;
+    cfg_addr = {4'(request.chan), 4'(request.word)};
+    cfg_wdata = request.write ? request.value : $urandom;
+    if (request.write) begin
+      reg_value[request.chan][request.word] = request.value & WORD_MASK[request.word];
+      if (request.word == FREQ_WORD) freq_log.push_back('{chan: request.chan, stamp: cycle, value: request.value});
+    end else begin
+      answer_t answer;
+      answer.cycle = cycle + CFG_LATENCY;
+      answer.chan = request.chan;
+      answer.word = request.word;
+      answer.issued = cycle;
+      if (request.word == STATUS_WORD) answer.value = status_at(request.chan, cycle - STATUS_LAG);
+      else answer.value = reg_value[request.chan][request.word];
+      answer_queue.push_back(answer);
+    end
+    cfg_next_free = cycle + CFG_SPACING + ((cfg_spacing_extra > 0) ? random_below(cfg_spacing_extra + 1) : 0);
+  endtask
+
+  // REGISTER BUS MONITOR
+  always @(negedge clk) begin : cfg_monitor
+    if (cycle >= cfg_arm_cycle) begin
+      bit due;
+      while (answer_queue.size() > 0 && answer_queue[0].cycle < cycle) begin
+        answer_t lost;
+        lost = answer_queue.pop_front();
+        if (lost.issued >= cfg_arm_cycle) fail("register answer skipped by the bench");
+      end
+      due = answer_queue.size() > 0 && answer_queue[0].cycle == cycle;
+      if (due) begin
+        answer_t answer;
+        answer = answer_queue.pop_front();
+        if (answer.issued >= cfg_arm_cycle) check_answer(answer);
+      end else if (cfg_rvalid !== 1'b0) begin
+        fail($sformatf("cfg_rvalid high with no read %0d cycles before", CFG_LATENCY));
+      end
+    end
+  end
+
+  task automatic check_answer(input answer_t answer);
+    if (cfg_rvalid !== 1'b1) begin
+      fail($sformatf("no cfg_rvalid %0d cycles after the read of channel %0d %s", CFG_LATENCY, answer.chan,
+                     WORD_NAME[answer.word]));
+    end else if (cfg_rdata !== answer.value) begin
+      fail($sformatf("channel %0d %s read 0x%08h, expected 0x%08h", answer.chan, WORD_NAME[answer.word], cfg_rdata,
+                     answer.value));
+    end else begin
+      reads_checked++;
+    end
+  endtask
+
+  task automatic cfg_wait();
+    while (cfg_requests.size() > 0 || answer_queue.size() > 0) @(negedge clk);
+  endtask
+
+  task automatic write_channel(input int chan, input logic [31:0] freq, input logic [31:0] ctrl,
+                               input logic [31:0] lock_min);
+    cfg_request(1'b1, chan, FREQ_WORD, freq);
+    cfg_request(1'b1, chan, CTRL_WORD, ctrl);
+    cfg_request(1'b1, chan, LOCK_MIN_WORD, lock_min);
+  endtask
+
+  task automatic read_all_registers(input bit with_status);
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      for (int w = 0; w < 4; w++) begin
+        if (w != STATUS_WORD || with_status) cfg_request(1'b0, k, w, '0);
+      end
+    end
+    cfg_wait();
+  endtask
+
+  // RESULT PORT
+  int result_arm_cycle = NEVER;
+  bit last_pos_valid = 1'b0;
+  bit last_res_valid = 1'b0;
+  int last_pos_cycle = -1000;
+  bit pos_known = 1'b0;
+  logic [16*CHANNELS_PER_PART-1:0] pos_freq_held;
+  bit hold_open = 1'b0;
+  int hold_from = NEVER;
+  int hold_until = NEVER;
+  period_t hold_expect;
+  bit [CHANNELS_PER_PART-1:0] hold_seen;
+  bit [CHANNELS_PER_PART-1:0] hold_wrong;
+  logic [CORR_W-1:0] seen_corr_i [CHANNELS_PER_PART];
+  logic [CORR_W-1:0] seen_corr_q [CHANNELS_PER_PART];
+  logic [PWR_W-1:0] seen_pwr_i [CHANNELS_PER_PART];
+  logic [PWR_W-1:0] seen_pwr_q [CHANNELS_PER_PART];
+  logic seen_locked [CHANNELS_PER_PART];
+  int windows_checked = 0;
+  int zero_checks = 0;
+  int hold_checks = 0;
+  int chan_plan [$];
+  int chan_round = 0;
+
+  always @(negedge clk) begin : result_port
+    logic [CHAN_SEL_W-1:0] chan;
+    chan = res_chan;
+    if (cycle >= result_arm_cycle) begin
+      check_pulses();
+      check_results(chan);
+    end
+    last_pos_valid = pos_valid;
+    last_res_valid = res_valid;
+    if (chan_plan.size() == 0) plan_channels();
+    res_chan = CHAN_SEL_W'(chan_plan.pop_front());
+  end
+
+  // Each round of at most 20 cycles steps once through every value, so a window of a full period sees every channel.
+  function automatic void plan_channels();
+    int kind;
+    kind = chan_round % 3;
+    chan_round++;
+    if (kind == 0) begin
+      int order [CHAN_VALUES];
+      for (int i = 0; i < CHAN_VALUES; i++) order[i] = i;
+      for (int i = CHAN_VALUES - 1; i > 0; i--) begin
+        int j;
+        int t;
+        j = random_below(i + 1);
+        t = order[i];
+        order[i] = order[j];
+        order[j] = t;
+      end
+      for (int i = 0; i < CHAN_VALUES; i++) chan_plan.push_back(order[i]);
+    end else if (kind == 1) begin
+      int value;
+      value = random_below(CHAN_VALUES);
+      repeat (2 + random_below(5)) chan_plan.push_back(value);
+    end else begin
+      int present;
+      int absent;
+      present = random_below(CHANNELS_PER_PART);
+      absent = CHANNELS_PER_PART + random_below(CHAN_VALUES - CHANNELS_PER_PART);
+      repeat (3) begin
+        chan_plan.push_back(present);
+        chan_plan.push_back(absent);
+      end
+    end
+  endfunction
+
+  task automatic check_pulses();
+    bit pos_due;
+    bit res_due;
+    pos_due = 1'b0;
+    foreach (period_queue[i]) begin
+      if (period_queue[i].pos_cycle == cycle) pos_due = 1'b1;
+    end
+    res_due = period_queue.size() > 0 && period_queue[0].res_cycle == cycle;
+
+    // POS_VALID
+    if (pos_valid !== pos_due) begin
+      if (pos_due) fail($sformatf("no pos_valid %0d cycles after the dump pair", POS_DELAY));
+      else if (last_pos_valid) fail("pos_valid high for more than one cycle");
+      else fail("pos_valid without a dump pair");
+    end
+    if (pos_due) begin
+      foreach (period_queue[i]) begin
+        if (period_queue[i].pos_cycle == cycle && pos_freq !== period_queue[i].snap) begin
+          fail($sformatf("pos_freq 0x%h in period %0d, expected 0x%h", pos_freq, period_queue[i].number,
+                         period_queue[i].snap));
+        end
+      end
+    end
+    if (pos_valid === 1'b1) begin
+      last_pos_cycle = cycle;
+      pos_freq_held = pos_freq;
+      pos_known = 1'b1;
+      if (hold_open) hold_until = cycle + HOLD_KEEP;
+    end else if (pos_known && pos_freq !== pos_freq_held) begin
+      fail($sformatf("pos_freq changed from 0x%h to 0x%h without pos_valid", pos_freq_held, pos_freq));
+      pos_freq_held = pos_freq;
+    end
+
+    // RES_VALID
+    if (res_valid !== 1'b0 && !res_due) begin
+      if (res_valid !== 1'b1) fail("res_valid unknown");
+      else if (last_res_valid) fail("res_valid high for more than one cycle");
+      else if (cycle - last_pos_cycle < RES_AFTER_POS_MIN) begin
+        fail($sformatf("res_valid %0d cycles after pos_valid, at least %0d needed", cycle - last_pos_cycle,
+                       RES_AFTER_POS_MIN));
+      end else begin
+        fail($sformatf("res_valid %0d cycles after pos_valid, expected %0d", cycle - last_pos_cycle, RES_AFTER_POS));
+      end
+    end
+    if (res_due) begin
+      period_t loaded;
+      loaded = period_queue.pop_front();
+      close_window(1'b1);
+      if (res_valid !== 1'b1) begin
+        fail($sformatf("no res_valid %0d cycles after pos_valid in period %0d", RES_AFTER_POS, loaded.number));
+      end else begin
+        open_window(loaded);
+      end
+    end
+  endtask
+
+  function automatic void open_window(input period_t loaded);
+    hold_expect = loaded;
+    hold_open = 1'b1;
+    hold_from = cycle + 1;
+    hold_until = NEVER;
+    hold_seen = '0;
+    hold_wrong = '0;
+  endfunction
+
+  task automatic check_results(input logic [CHAN_SEL_W-1:0] chan);
+    int k;
+    if (hold_open && cycle > hold_until) close_window(1'b1);
+    k = int'(chan);
+    if (k >= CHANNELS_PER_PART) begin
+      if (res_corr_i !== '0 || res_corr_q !== '0 || res_pwr_i !== '0 || res_pwr_q !== '0 || res_locked !== 1'b0) begin
+        fail($sformatf("res_chan %0d names no channel but the port gives corr 0x%h 0x%h pwr 0x%h 0x%h locked %b", k,
+                       res_corr_i, res_corr_q, res_pwr_i, res_pwr_q, res_locked));
+      end
+      zero_checks++;
+    end else if (hold_open && cycle >= hold_from) begin
+      if (!hold_seen[k]) begin
+        hold_seen[k] = 1'b1;
+        seen_corr_i[k] = res_corr_i;
+        seen_corr_q[k] = res_corr_q;
+        seen_pwr_i[k] = res_pwr_i;
+        seen_pwr_q[k] = res_pwr_q;
+        seen_locked[k] = res_locked;
+      end else if (res_corr_i !== seen_corr_i[k] || res_corr_q !== seen_corr_q[k] || res_pwr_i !== seen_pwr_i[k]
+                   || res_pwr_q !== seen_pwr_q[k] || res_locked !== seen_locked[k]) begin
+        fail($sformatf({"channel %0d hold registers changed between loads in period %0d: corr 0x%h 0x%h pwr 0x%h 0x%h",
+                        " locked %b, first seen corr 0x%h 0x%h pwr 0x%h 0x%h locked %b"},
+                       k, hold_expect.number, res_corr_i, res_corr_q, res_pwr_i, res_pwr_q, res_locked, seen_corr_i[k],
+                       seen_corr_q[k], seen_pwr_i[k], seen_pwr_q[k], seen_locked[k]));
+      end
+      if (!hold_wrong[k] && (res_corr_i !== hold_expect.corr_i[k] || res_corr_q !== hold_expect.corr_q[k]
+                             || res_pwr_i !== hold_expect.pwr_i[k] || res_pwr_q !== hold_expect.pwr_q[k]
+                             || res_locked !== hold_expect.locked[k])) begin
+        hold_wrong[k] = 1'b1;
+        fail($sformatf({"channel %0d in period %0d gives corr 0x%h 0x%h pwr 0x%h 0x%h locked %b,",
+                        " expected corr 0x%h 0x%h pwr 0x%h 0x%h locked %b"},
+                       k, hold_expect.number, res_corr_i, res_corr_q, res_pwr_i, res_pwr_q, res_locked,
+                       hold_expect.corr_i[k], hold_expect.corr_q[k], hold_expect.pwr_i[k], hold_expect.pwr_q[k],
+                       hold_expect.locked[k]));
+      end
+      hold_checks++;
+    end
+  endtask
+
+  // period summary
+  task automatic close_window(input bit full);
+    bit any_result;
+    if (!hold_open) return;
+    hold_open = 1'b0;
+    windows_checked++;
+    any_result = 1'b0;
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      if (!hold_seen[k]) begin
+        if (full) fail($sformatf("channel %0d was never read in period %0d", k, hold_expect.number));
+        continue;
+      end
+      if (seen_corr_i[k] != '0 || seen_corr_q[k] != '0 || seen_pwr_i[k] != '0 || seen_pwr_q[k] != '0) any_result = 1'b1;
+      for (int j = 0; j < k; j++) begin
+        bit expect_same;
+        bit seen_same;
+        expect_same = hold_expect.corr_i[j] == hold_expect.corr_i[k] && hold_expect.corr_q[j] == hold_expect.corr_q[k]
+                      && hold_expect.pwr_i[j] == hold_expect.pwr_i[k] && hold_expect.pwr_q[j] == hold_expect.pwr_q[k];
+        seen_same = hold_seen[j] && seen_corr_i[j] == seen_corr_i[k] && seen_corr_q[j] == seen_corr_q[k]
+                    && seen_pwr_i[j] == seen_pwr_i[k] && seen_pwr_q[j] == seen_pwr_q[k];
+        if (!expect_same && seen_same) begin
+          fail($sformatf("channels %0d and %0d give equal results in period %0d", j, k, hold_expect.number));
+        end
+      end
+    end
+    if (full && !any_result) begin
+      fail($sformatf("no channel gives a nonzero correlation or power in period %0d", hold_expect.number));
+    end
+  endtask
+
+  // RUN CONTROL
+  task automatic start_run();
+    @(negedge clk);
+    pair_in_period = 0;
+    run_periods = 0;
+    reset_channel_model();
+    samp_run = 1'b1;
+    pair_next_cycle = cycle + RUN_SETTLE;
+  endtask
+
+  task automatic drive_pairs(input int count);
+    pairs_left = count;
+    while (pairs_left > 0) @(negedge clk);
+  endtask
+
+  // The run stops only while no result is in flight, because what a RUN clear does to the hold registers is left open.
+  // The lock counters are channel state, so STATUS reads 0 once the stop has acted.
+  task automatic stop_run();
+    cfg_wait();
+    while (period_queue.size() > 0) @(negedge clk);
+    repeat (4) @(negedge clk);
+    samp_run = 1'b0;
+    for (int k = 0; k < CHANNELS_PER_PART; k++) status_log.push_back('{chan: k, stamp: cycle, value: 32'h0});
+    close_window(1'b0);
+    pos_known = 1'b0;
+    repeat (RUN_SETTLE) @(negedge clk);
+  endtask
+
+  task automatic finish_results();
+    while (period_queue.size() > 0) @(negedge clk);
+    repeat (48) @(negedge clk);
+  endtask
+
+  task automatic core_reset(input int low_cycles);
+    @(negedge clk);
+    pairs_left = 0;
+    cfg_requests.delete();
+    @(negedge clk);
+    rst_n = 1'b0;
+    samp_run = 1'b0;
+    cfg_arm_cycle = NEVER;
+    result_arm_cycle = NEVER;
+    close_window(1'b0);
+    pos_known = 1'b0;
+    period_queue.delete();
+    answer_queue.delete();
+    edge_writes.delete();
+    reset_register_model();
+    reset_channel_model();
+    repeat (low_cycles) @(negedge clk);
+    rst_n = 1'b1;
+    cfg_arm_cycle = cycle + 1;
+    result_arm_cycle = cycle + RESET_SETTLE;
+  endtask
+
+  // CHANNEL SETUPS
+  // Carriers a quarter of the pair rate apart fall on nulls of the CIC at R = 4 and R = 8.
+  function automatic logic [31:0] carrier(input int k);
+    return 32'h0520_0000 + 32'(k) * 32'h4000_0000;
+  endfunction
+
+  task automatic setup_channels(input int variant);
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      logic [31:0] freq;
+      logic [31:0] ctrl;
+      logic [31:0] lock_min;
+      int role;
+      role = (k + variant) % 3;
+      freq = carrier(k);
+      tone_freq[k] = carrier(k);
+      tone_amp[k] = 1100.0 - 250.0 * real'(k);
+      tone_gain[k] = 0.25 + 0.2 * real'(k);
+      tone_turn[k] = 0.4 + 1.1 * real'(k);
+      case (role)
+        0: begin
+          ctrl = {7'h0, 1'b0, 3'h0, 5'd9, 3'h0, 5'd4, 4'h0, 4'd3};
+          lock_min = 32'd1500;
+        end
+        1: begin
+          // loop on, its NCO started off the carrier so that it pulls in
+          ctrl = {7'h0, 1'b1, 3'h0, 5'd5, 3'h0, 5'd10, 4'h0, 4'd4};
+          lock_min = 32'h7FFF;
+          freq = carrier(k) - 32'h0004_0000;
+        end
+        default: begin
+          ctrl = {7'h0, 1'b0, 3'h0, 5'd2, 3'h0, 5'd7, 4'h0, 4'd15};
+          lock_min = 32'd300;
+        end
+      endcase
+      if (ratio == 2) begin
+        // an eighth of the loop gains, and a CIC gain of 8 unshifted
+        ctrl[20:16] = ctrl[20:16] - 5'd3;
+        ctrl[12:8] = ctrl[12:8] - 5'd3;
+        ctrl[3:0] = 4'd0;
+      end
+      write_channel(k, freq, ctrl, lock_min);
+    end
+    cfg_wait();
+    read_all_registers(1'b1);
+  endtask
+
+  function automatic logic [31:0] rotate(input logic [31:0] x, input int by);
+    return (x << by) | (x >> (32 - by));
+  endfunction
+
+  task automatic read_while_running(input int count);
+    pairs_left = count;
+    while (pairs_left > 0) begin
+      if (cfg_requests.size() == 0) cfg_request(1'b0, random_below(CHANNELS_PER_PART), random_below(4), '0);
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic read_status_all();
+    for (int k = 0; k < CHANNELS_PER_PART; k++) cfg_request(1'b0, k, STATUS_WORD, '0);
+    cfg_wait();
+  endtask
+
+  // TESTS
+  task automatic test_results();
+    int pairs;
+    ratio = 4;
+    period_length = 8;
+    pairs = ratio * period_length;
+    setup_channels(0);
+    start_run();
+    cfg_spacing_extra = 3;
+    read_while_running(pairs + pairs / 2);
+
+    // mid-period FREQ write
+    cfg_request(1'b1, 0, FREQ_WORD, carrier(0) + 32'h0123_4567);
+    cfg_wait();
+    read_while_running(pairs / 2 + 2 * pairs);
+    finish_results();
+    read_status_all();
+    read_all_registers(1'b0);
+  endtask
+
+  task automatic test_registers();
+    logic [31:0] patterns [4];
+
+    // RESET VALUES
+    read_all_registers(1'b1);
+
+    // PATTERNS
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, $urandom};
+    foreach (patterns[p]) begin
+      cfg_spacing_extra = (p % 2) * 3;
+      for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+        for (int w = 0; w < 3; w++) begin
+          cfg_request(1'b1, k, w, rotate(patterns[p], 3 * k + w) ^ (32'(w) * 32'h1111_0000));
+        end
+      end
+      for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+        for (int w = 0; w < 4; w++) cfg_request(1'b0, k, w, '0);
+      end
+      cfg_wait();
+    end
+
+    // READ, MODIFY, WRITE
+    cfg_spacing_extra = 0;
+    for (int k = 0; k < CHANNELS_PER_PART; k++) begin
+      cfg_request(1'b0, k, CTRL_WORD, '0);
+      cfg_request(1'b1, k, CTRL_WORD, reg_value[k][CTRL_WORD] ^ 32'h0100_0001);
+      cfg_request(1'b0, k, CTRL_WORD, '0);
+    end
+    cfg_wait();
+
+    // RESET IN MID-RUN
+    ratio = 4;
+    period_length = 6;
+    setup_channels(2);
+    start_run();
+    cfg_spacing_extra = 2;
+    read_while_running(ratio * period_length + 9);
+    core_reset(4);
+
+    // first cycle out of reset
+    cfg_request(1'b1, 0, FREQ_WORD, 32'h3C5A_9617, cycle + 1);
+    read_all_registers(1'b1);
+    repeat (20) @(negedge clk);
+    core_reset(3);
+    cfg_request(1'b0, CHANNELS_PER_PART - 1, LOCK_MIN_WORD, '0, cycle + 1);
+    read_all_registers(1'b1);
+
+    // RUN AFTER RESET
+    setup_channels(2);
+    start_run();
+    read_while_running(2 * ratio * period_length + 3);
+    finish_results();
+    read_status_all();
+  endtask
+
+  task automatic test_restart();
+    int pairs;
+
+    // FAST LOOP
+    ratio = 2;
+    period_length = 12;
+    pairs = ratio * period_length;
+    setup_channels(1);
+    start_run();
+    pair_gap_max = 3;
+    cfg_spacing_extra = 4;
+    read_while_running(2 * pairs + 10);
+    stop_run();
+
+    // NEW SETUP WHILE STOPPED
+    ratio = 8;
+    period_length = 3;
+    pairs = ratio * period_length;
+    setup_channels(0);
+    for (int k = 0; k < CHANNELS_PER_PART; k++) tone_amp[k] = 700.0 + 300.0 * real'(k);
+
+    // FREQ written in the dump pair's cycle acts from the next period, one written a cycle later from the period after.
+    edge_writes.push_back('{period: 0, offset: 0, chan: 0, value: 32'h1357_9BDF});
+    edge_writes.push_back('{period: 1, offset: 1, chan: 1, value: 32'h2468_ACE0});
+    start_run();
+    pair_gap_max = 2;
+    cfg_spacing_extra = 0;
+    drive_pairs(4 * pairs);
+    edge_writes.delete();
+    finish_results();
+    read_status_all();
+    read_all_registers(1'b0);
+  endtask
+
+  // WATCHDOG
+  initial begin : watchdog
+    repeat (WATCHDOG_CYCLES) @(posedge clk);
+    $display("BENCH FAIL watchdog expired after %0d cycles", WATCHDOG_CYCLES);
+    $fatal(1, "watchdog");
+  end
+
+  // MAIN
+  initial begin : main
+    string test_name;
+    int seed;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    if (!$value$plusargs("test=%s", test_name)) test_name = "results";
+    if ($test$plusargs("verbose")) verbose = 1'b1;
+    $display("test %s, %0d channels, clk period %0.3f ns", test_name, CHANNELS_PER_PART, period_ns);
+    build_sine_table();
+    reset_register_model();
+    reset_channel_model();
+
+    // INITIAL RESET
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    cfg_arm_cycle = cycle + 1;
+    result_arm_cycle = cycle + RESET_SETTLE;
+    repeat (RESET_SETTLE) @(negedge clk);
+
+    case (test_name)
+      "results": test_results();
+      "registers": test_registers();
+      "restart": test_restart();
+      default: fail({"unknown test ", test_name});
+    endcase
+
+    close_window(1'b1);
+    repeat (4) @(negedge clk);
+    if (period_queue.size() > 0) fail($sformatf("%0d periods left without res_valid", period_queue.size()));
+    $display("periods %0d, windows %0d, reads %0d, in-range checks %0d, absent-channel checks %0d", period_total,
+             windows_checked, reads_checked, hold_checks, zero_checks);
+    if (fail_count > 0) begin
+      $display("BENCH FAIL %0d checks failed", fail_count);
+      $fatal(1, "bench failed");
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
