// Self-checking top-level testbench of the autotrack receiver.
module atr_tb;

  import atr_pkg::*;

  // RUN LIMITS
  localparam int FAIL_LIMIT = 8;
  localparam int AXI_TIMEOUT_CYCLES = 400;
  localparam int LATENCY_LIMIT = 80;
  localparam int OUTPUT_WAIT_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int XFER_MAX = 16384;
  localparam int SETUP_MAX = 4096;
  localparam int SAMPLE_MAX = 8192;
  localparam int RUN_WRITE_MAX = 256;
  localparam int EDGE_WRITE_MAX = 64;
  localparam int PERIOD_MAX = 256;
  localparam int NEVER = 32'h7FFFFFFF;

  // RESPONSES
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // GLOBAL REGISTERS
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] DEC_RATIO_ADDR = 16'h0008;
  localparam logic [15:0] INT_PERIOD_ADDR = 16'h000C;
  localparam logic [15:0] LOCK_STATUS_ADDR = 16'h0010;
  localparam logic [15:0] PERIOD_COUNT_ADDR = 16'h0014;
  localparam logic [15:0] CONFIG_ADDR = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h41545231;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(CHANNELS_PER_PART), 8'(CHANNELS)};

  // ADDRESS KINDS
  localparam int KIND_DECERR = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_TABLE = 3;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic axi_phase = 1'b0;
  logic [47:0] samp_data = '0;
  logic samp_valid = 1'b0;
  logic [15:0] err_az;
  logic [15:0] err_el;
  logic [7:0] err_quality;
  logic err_valid;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  atr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .axi_phase   (axi_phase),
    .samp_data   (samp_data),
    .samp_valid  (samp_valid),
    .err_az      (err_az),
    .err_el      (err_el),
    .err_quality (err_quality),
    .err_valid   (err_valid),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FAILURES
  int edge_count = 0;                 // rising clk edges so far
  int fail_count = 0;
  int fail_limit = FAIL_LIMIT;
  bit verbose = 1'b0;

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL stopping after %0d failures", fail_count);
      $fatal(1, "bench stopped");
    end
  endtask

  // CLOCK
  // Every bench process acts at the falling edge, so inputs are stable around each
  // rising edge and outputs are read after the gated AXI clock has settled.
  real period_ns = 6.451;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.451;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      edge_count++;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // RESET WINDOWS
  // Edges are numbered from the first rising clk edge. x is the first edge that
  // samples the port low, y the first that samples it high again.
  int core_low_edge = NEVER;
  int core_high_edge = NEVER;
  int core_stop_edge = NEVER;         // first AXI edge at or after x + 2
  int axi_low_edge = NEVER;
  int axi_high_edge = NEVER;
  bit checks_armed = 1'b0;

  // AXI PHASE
  int axi_mode = 0;                   // 0 every other edge, 1 every edge, 2 none
  bit axi_edge_plan [4] = '{default: 1'b0};

  function automatic bit is_axi_edge(input int e);
    return axi_edge_plan[e % 4];
  endfunction

  // AXI TRANSFERS
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    int ready_delay;
    bit done;
    bit aborted;
    logic [1:0] resp;
    logic [31:0] rdata;
    int issue_edge;
    int accept_edge;
    int launch_edge;
    int response_edge;
    int finish_edge;                  // core done, response due at the next AXI edge
    bit late;
  } transfer_t;

  transfer_t transfers [XFER_MAX];
  int transfer_total = 0;
  int write_queue [$];
  int read_queue [$];
  int write_id = -1;
  int read_id = -1;
  bit write_addressing = 1'b0;
  bit read_addressing = 1'b0;
  int write_waited = 0;
  int read_waited = 0;
  bit master_hold = 1'b0;
  int abort_grace_edge = 0;
  int default_ready_delay = 0;
  bit transfer_open = 1'b0;
  int last_handshake_edge = -1;

  // inputs at the latest rising edge
  logic seen_awvalid = 1'b0;
  logic seen_wvalid = 1'b0;
  logic seen_arvalid = 1'b0;
  logic seen_bready = 1'b0;
  logic seen_rready = 1'b0;

  always @(posedge clk) begin
    seen_awvalid <= axi_awvalid;
    seen_wvalid <= axi_wvalid;
    seen_arvalid <= axi_arvalid;
    seen_bready <= axi_bready;
    seen_rready <= axi_rready;
  end

  // outputs before the latest rising edge
  logic old_awready = 1'b0;
  logic old_wready = 1'b0;
  logic old_arready = 1'b0;
  logic old_bvalid = 1'b0;
  logic [1:0] old_bresp = '0;
  logic old_rvalid = 1'b0;
  logic [1:0] old_rresp = '0;
  logic [31:0] old_rdata = '0;

  function automatic bit in_axi_reset_window(input int e);
    return (axi_low_edge != NEVER) && (e >= axi_low_edge) && (axi_high_edge == NEVER || e <= axi_high_edge + 4);
  endfunction

  function automatic bit in_core_stop_window(input int e);
    return (core_stop_edge != NEVER) && (e > core_stop_edge) && (core_high_edge == NEVER || e <= core_high_edge + 3);
  endfunction

  // RESPONSE TIMES
  // Cycles from the accepting edge to the edge at which the core has finished.
  localparam int FINISH_REGISTER = 1;     // global, decode error, full channel write, STATUS write
  localparam int FINISH_CHANNEL = 4;      // channel read, channel write with a strobe low
  localparam int FINISH_TABLE_WRITE = 5;
  localparam int FINISH_TABLE_READ = 7;

  int dump_edge = NEVER;                  // last pair of the latest period while running
  int table_waits [2][3] = '{default: '{default: 0}};   // table accesses by write and cycles waited

  // The back end reads every table in the cycles after edges L + 4 and L + 5,
  // so a table access accepted at L + 2 or L + 3 waits for them.
  function automatic int table_wait(input int accept_edge);
    if (accept_edge - dump_edge == 2) return 2;
    if (accept_edge - dump_edge == 3) return 1;
    return 0;
  endfunction

  function automatic int finish_cycles(input int id, input int e);
    logic [31:0] mask;
    int kind;
    kind = address_kind(transfers[id].addr, mask);
    if (kind == KIND_TABLE && transfers[id].write) return FINISH_TABLE_WRITE + table_wait(e);
    if (kind == KIND_TABLE) return FINISH_TABLE_READ + table_wait(e);
    if (kind == KIND_DECERR || transfers[id].addr < 16'h1000) return FINISH_REGISTER;
    if (!transfers[id].write) return FINISH_CHANNEL;
    if (kind == KIND_RO || transfers[id].strb == 4'hF) return FINISH_REGISTER;
    return FINISH_CHANNEL;
  endfunction

  // A response before the due edge is allowed only as SLVERR, when a core reset cut the transfer.
  task automatic check_response_time(input int id, input int e, input logic valid, input logic [1:0] resp);
    string what;
    if (transfers[id].launch_edge != NEVER) return;
    if (transfers[id].write) what = $sformatf("write to 0x%04h strb %04b", transfers[id].addr, transfers[id].strb);
    else what = $sformatf("read of 0x%04h", transfers[id].addr);
    what = $sformatf("%s accepted at edge %0d", what, transfers[id].accept_edge);
    if (valid && e <= transfers[id].finish_edge && resp != SLVERR) begin
      fail($sformatf("early response: %s answered at edge %0d, due at the first AXI edge after edge %0d",
                     what, e, transfers[id].finish_edge));
    end
    if (!valid && e > transfers[id].finish_edge && !transfers[id].late) begin
      transfers[id].late = 1'b1;
      fail($sformatf("late response: %s not answered at AXI edge %0d, due at the first AXI edge after edge %0d",
                     what, e, transfers[id].finish_edge));
    end
  endtask

  task automatic check_accept(input int id, input int e);
    logic [31:0] mask;
    transfers[id].finish_edge = e + finish_cycles(id, e);
    if (address_kind(transfers[id].addr, mask) == KIND_TABLE) table_waits[transfers[id].write][table_wait(e)]++;
    if (transfer_open) fail($sformatf("transfer to 0x%04h accepted at edge %0d while another is open", transfers[id].addr, e));
    if (e <= last_handshake_edge) fail($sformatf("transfer to 0x%04h accepted at the response handshake edge %0d", transfers[id].addr, e));
    transfer_open = 1'b1;
    if (in_core_stop_window(e)) begin
      fail($sformatf("transfer to 0x%04h accepted at edge %0d while the core is in reset (stop edge %0d, release edge %0d)",
                     transfers[id].addr, e, core_stop_edge, core_high_edge));
    end
    if (axi_low_edge != NEVER && e >= axi_low_edge + 2 && (axi_high_edge == NEVER || e <= axi_high_edge + 3)) begin
      fail($sformatf("transfer to 0x%04h accepted at edge %0d during the AXI reset", transfers[id].addr, e));
    end
  endtask

  // A transfer accepted by the stop edge and not answered before it must get SLVERR.
  task automatic complete_transfer(input int id, input logic [1:0] resp, input logic [31:0] rdata, input int e);
    bit cut;
    transfers[id].resp = resp;
    transfers[id].rdata = transfers[id].write ? 32'h0 : rdata;
    transfers[id].response_edge = e;
    transfers[id].done = 1'b1;
    transfer_open = 1'b0;
    last_handshake_edge = e;
    cut = core_stop_edge != NEVER && transfers[id].accept_edge <= core_stop_edge && transfers[id].launch_edge >= core_stop_edge;
    if (resp == 2'd1) begin
      fail($sformatf("EXOKAY answered for 0x%04h", transfers[id].addr));
    end
    if (cut && (resp != SLVERR || transfers[id].rdata != 0)) begin
      fail($sformatf("%s 0x%04h accepted at edge %0d and not answered before the core reset stop edge %0d got resp %0d at edge %0d, data 0x%08h, expected SLVERR and 0",
                     transfers[id].write ? "write" : "read", transfers[id].addr, transfers[id].accept_edge,
                     core_stop_edge, resp, transfers[id].launch_edge, transfers[id].rdata));
    end
    if (!cut && resp == SLVERR) begin
      fail($sformatf("%s 0x%04h answered SLVERR at edge %0d with no core reset in its way",
                     transfers[id].write ? "write" : "read", transfers[id].addr, transfers[id].launch_edge));
    end
    if (!transfers[id].write && resp != OKAY && rdata != 0) begin
      fail($sformatf("read 0x%04h answered %0d with data 0x%08h, expected data 0", transfers[id].addr, resp, rdata));
    end
  endtask

  task automatic abort_transfers();
    if (write_id >= 0) begin
      transfers[write_id].done = 1'b1;
      transfers[write_id].aborted = 1'b1;
    end
    if (read_id >= 0) begin
      transfers[read_id].done = 1'b1;
      transfers[read_id].aborted = 1'b1;
    end
    write_id = -1;
    read_id = -1;
    write_addressing = 1'b0;
    read_addressing = 1'b0;
    transfer_open = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // master step after every AXI edge
  task automatic master_step(input int e);
    // WRITE CHANNEL
    if (write_id >= 0 && write_addressing) begin
      if (seen_awvalid && seen_wvalid && old_awready && old_wready) begin
        transfers[write_id].accept_edge = e;
        check_accept(write_id, e);
        write_addressing = 1'b0;
        write_waited = 0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end else if (write_id >= 0) begin
      if (seen_bready && old_bvalid) begin
        complete_transfer(write_id, old_bresp, 32'h0, e);
        write_id = -1;
        axi_bready = 1'b0;
      end
    end else if (checks_armed && old_bvalid && !seen_bready && e > abort_grace_edge) begin
      fail("axi_bvalid high with no write outstanding");
    end
    if (write_id >= 0 && !write_addressing) check_response_time(write_id, e, axi_bvalid, axi_bresp);
    if (write_id >= 0 && !write_addressing && axi_bvalid) begin
      if (transfers[write_id].launch_edge == NEVER) transfers[write_id].launch_edge = e;
      write_waited++;
      if (write_waited > transfers[write_id].ready_delay) axi_bready = 1'b1;
    end

    // READ CHANNEL
    if (read_id >= 0 && read_addressing) begin
      if (seen_arvalid && old_arready) begin
        transfers[read_id].accept_edge = e;
        check_accept(read_id, e);
        read_addressing = 1'b0;
        read_waited = 0;
        axi_arvalid = 1'b0;
      end
    end else if (read_id >= 0) begin
      if (seen_rready && old_rvalid) begin
        complete_transfer(read_id, old_rresp, old_rdata, e);
        read_id = -1;
        axi_rready = 1'b0;
      end
    end else if (checks_armed && old_rvalid && !seen_rready && e > abort_grace_edge) begin
      fail("axi_rvalid high with no read outstanding");
    end
    if (read_id >= 0 && !read_addressing) check_response_time(read_id, e, axi_rvalid, axi_rresp);
    if (read_id >= 0 && !read_addressing && axi_rvalid) begin
      if (transfers[read_id].launch_edge == NEVER) transfers[read_id].launch_edge = e;
      read_waited++;
      if (read_waited > transfers[read_id].ready_delay) axi_rready = 1'b1;
    end

    // NEW TRANSFERS
    if (!master_hold && write_id < 0 && write_queue.size() > 0) begin
      write_id = write_queue.pop_front();
      transfers[write_id].issue_edge = e;
      write_addressing = 1'b1;
      axi_awaddr = transfers[write_id].addr;
      axi_awprot = 3'(transfers[write_id].wdata ^ 32'(e));
      axi_wdata = transfers[write_id].wdata;
      axi_wstrb = transfers[write_id].strb;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      if (transfers[write_id].ready_delay < 0) axi_bready = 1'b1;
    end
    if (!master_hold && read_id < 0 && read_queue.size() > 0) begin
      read_id = read_queue.pop_front();
      transfers[read_id].issue_edge = e;
      read_addressing = 1'b1;
      axi_araddr = transfers[read_id].addr;
      axi_arprot = 3'(e);
      axi_arvalid = 1'b1;
      if (transfers[read_id].ready_delay < 0) axi_rready = 1'b1;
    end
  endtask

  // port rules, every cycle
  task automatic port_checks(input int e, input bit axi_edge);
    if (!checks_armed) return;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, err_valid})) begin
      fail("handshake output or err_valid unknown after reset");
    end
    if (axi_awready !== axi_wready) begin
      fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
    end
    if (!in_axi_reset_window(e)) begin
      if (!axi_edge && {axi_awready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata} !==
                       {old_awready, old_arready, old_bvalid, old_bresp, old_rvalid, old_rresp, old_rdata}) begin
        fail("AXI output changed at a clk edge without an axi_clk edge");
      end
      if (axi_edge && old_bvalid && !seen_bready && (!axi_bvalid || axi_bresp !== old_bresp)) begin
        fail("write response changed before axi_bready");
      end
      if (axi_edge && old_rvalid && !seen_rready && (!axi_rvalid || axi_rresp !== old_rresp || axi_rdata !== old_rdata)) begin
        fail("read response changed before axi_rready");
      end
    end
    if (core_stop_edge != NEVER && e >= core_stop_edge && (core_high_edge == NEVER || e <= core_high_edge + 3)) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail($sformatf("ready high during the core reset (stop edge %0d)", core_stop_edge));
      end
    end
    if (axi_low_edge != NEVER && e >= axi_low_edge + 3 && (axi_high_edge == NEVER || e <= axi_high_edge + 3)) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("AXI outputs not cleared during the AXI reset (port low from edge %0d)", axi_low_edge));
      end
    end
  endtask

  always @(negedge clk) begin : bench_edge
    int e;
    bit axi_edge;
    bit plan;
    e = edge_count;
    axi_edge = is_axi_edge(e);

    if (axi_edge && core_low_edge != NEVER && core_stop_edge == NEVER && e >= core_low_edge + 2) core_stop_edge = e;
    port_checks(e, axi_edge);
    if (axi_edge) master_step(e);

    if (write_id >= 0 && e - transfers[write_id].issue_edge > AXI_TIMEOUT_CYCLES) begin
      fail($sformatf("write to 0x%04h issued at edge %0d got no response", transfers[write_id].addr, transfers[write_id].issue_edge));
      $fatal(1, "AXI timeout");
    end
    if (read_id >= 0 && e - transfers[read_id].issue_edge > AXI_TIMEOUT_CYCLES) begin
      fail($sformatf("read of 0x%04h issued at edge %0d got no response", transfers[read_id].addr, transfers[read_id].issue_edge));
      $fatal(1, "AXI timeout");
    end

    old_awready = axi_awready;
    old_wready = axi_wready;
    old_arready = axi_arready;
    old_bvalid = axi_bvalid;
    old_bresp = axi_bresp;
    old_rvalid = axi_rvalid;
    old_rresp = axi_rresp;
    old_rdata = axi_rdata;

    plan = (axi_mode == 1) || (axi_mode == 0 && (e + 2) % 2 == 0);
    axi_edge_plan[(e + 2) % 4] = plan;
    axi_phase = plan;
  end

  // TRANSFER TASKS
  task automatic axi_issue(input bit write, input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output int id, input bit urgent = 1'b0);
    if (transfer_total >= XFER_MAX) begin
      $display("BENCH FAIL more than %0d AXI transfers", XFER_MAX);
      $fatal(1, "transfer table full");
    end
    id = transfer_total;
    transfer_total++;
    transfers[id].write = write;
    transfers[id].addr = addr;
    transfers[id].wdata = data;
    transfers[id].strb = strb;
    transfers[id].ready_delay = default_ready_delay;
    transfers[id].done = 1'b0;
    transfers[id].aborted = 1'b0;
    transfers[id].resp = 2'd0;
    transfers[id].rdata = 32'h0;
    transfers[id].issue_edge = NEVER;
    transfers[id].accept_edge = NEVER;
    transfers[id].launch_edge = NEVER;
    transfers[id].response_edge = NEVER;
    transfers[id].finish_edge = NEVER;
    transfers[id].late = 1'b0;
    if (write && urgent) write_queue.push_front(id);
    else if (write) write_queue.push_back(id);
    else if (urgent) read_queue.push_front(id);
    else read_queue.push_back(id);
  endtask

  task automatic axi_wait(input int id);
    while (!transfers[id].done) @(negedge clk);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    int id;
    axi_issue(1'b1, addr, data, strb, id);
    axi_wait(id);
    if (transfers[id].aborted) fail($sformatf("write to 0x%04h lost", addr));
    resp = transfers[id].resp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    axi_issue(1'b0, addr, 32'h0, 4'h0, id);
    axi_wait(id);
    if (transfers[id].aborted) fail($sformatf("read of 0x%04h lost", addr));
    data = transfers[id].rdata;
    resp = transfers[id].resp;
  endtask

  // REGISTER MAP MODEL
  logic [31:0] register_model [int];
  logic [31:0] table_model [CHANNELS][256];
  bit table_known [CHANNELS][256] = '{default: '{default: 1'b0}};
  bit table_used [CHANNELS][256] = '{default: '{default: 1'b0}};
  int periods_since_reset = 0;
  logic [15:0] lock_status_model = '0;

  function automatic logic [31:0] byte_merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    return result;
  endfunction

  function automatic int address_kind(input logic [15:0] addr, output logic [31:0] mask);
    logic [15:0] a;
    int channel;
    a = {addr[15:2], 2'b00};
    mask = 32'hFFFFFFFF;
    if (a[15]) return (int'(a[14:10]) < CHANNELS) ? KIND_TABLE : KIND_DECERR;
    if (a >= 16'h1000) begin
      channel = (int'(a) - 32'h1000) / 64;
      if (channel >= CHANNELS) return KIND_DECERR;
      case (a[5:0])
        6'h00: return KIND_RW;
        6'h04: begin mask = 32'h011F1F0F; return KIND_RW; end
        6'h08: begin mask = 32'h00007FFF; return KIND_RW; end
        6'h0C: return KIND_RO;
        default: return KIND_DECERR;
      endcase
    end
    case (a)
      ID_ADDR, LOCK_STATUS_ADDR, PERIOD_COUNT_ADDR, CONFIG_ADDR: return KIND_RO;
      CTRL_ADDR: begin mask = 32'h1; return KIND_RW; end
      DEC_RATIO_ADDR: begin mask = 32'h3F; return KIND_RW; end
      INT_PERIOD_ADDR: begin mask = 32'hFF; return KIND_RW; end
      default: return KIND_DECERR;
    endcase
  endfunction

  function automatic void model_reset();
    register_model.delete();
    register_model[int'(CTRL_ADDR)] = 32'h0;
    register_model[int'(DEC_RATIO_ADDR)] = 32'h7;
    register_model[int'(INT_PERIOD_ADDR)] = 32'h1F;
    for (int c = 0; c < CHANNELS; c++) begin
      register_model[32'h1000 + 64 * c] = 32'h0;
      register_model[32'h1004 + 64 * c] = 32'h0;
      register_model[32'h1008 + 64 * c] = 32'h7FFF;
    end
    periods_since_reset = 0;
    lock_status_model = '0;
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    int kind;
    int a;
    kind = address_kind(addr, mask);
    a = int'({addr[15:2], 2'b00});
    if (kind == KIND_RW) begin
      register_model[a] = byte_merge(register_model[a], data, strb) & mask;
    end else if (kind == KIND_TABLE) begin
      table_model[int'(addr[14:10])][addr[9:2]] = byte_merge(table_model[int'(addr[14:10])][addr[9:2]], data, strb);
      if (strb == 4'hF) table_known[int'(addr[14:10])][addr[9:2]] = 1'b1;
    end
  endfunction

  // expected read data, if defined
  function automatic logic [31:0] model_read(input logic [15:0] addr, output bit known, output logic [1:0] resp);
    logic [31:0] mask;
    int kind;
    int a;
    kind = address_kind(addr, mask);
    a = int'({addr[15:2], 2'b00});
    known = 1'b1;
    resp = OKAY;
    case (kind)
      KIND_DECERR: begin
        resp = DECERR;
        return 32'h0;
      end
      KIND_RW: return register_model[a];
      KIND_TABLE: begin
        known = table_known[int'(addr[14:10])][addr[9:2]];
        return table_model[int'(addr[14:10])][addr[9:2]];
      end
      default: begin
        if (a == int'(ID_ADDR)) return ID_VALUE;
        if (a == int'(CONFIG_ADDR)) return CONFIG_VALUE;
        if (a == int'(LOCK_STATUS_ADDR)) return {16'h0, lock_status_model};
        if (a == int'(PERIOD_COUNT_ADDR)) return 32'(periods_since_reset % 65536);
        known = register_model[int'(CTRL_ADDR)][0] == 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic check_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [1:0] expected_resp;
    logic [31:0] mask;
    expected_resp = (address_kind(addr, mask) == KIND_DECERR) ? DECERR : OKAY;
    axi_write(addr, data, strb, resp);
    if (resp != expected_resp) begin
      fail($sformatf("write 0x%08h strb %04b to 0x%04h answered %0d, expected %0d", data, strb, addr, resp, expected_resp));
    end
    if (resp == OKAY) model_write(addr, data, strb);
  endtask

  task automatic check_read(input logic [15:0] addr, input string what = "");
    logic [1:0] resp;
    logic [1:0] expected_resp;
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    axi_read(addr, data, resp);
    expected = model_read(addr, known, expected_resp);
    if (resp != expected_resp) begin
      fail($sformatf("read of 0x%04h %s answered %0d, expected %0d", addr, what, resp, expected_resp));
    end else if (known && data !== expected) begin
      fail($sformatf("read of 0x%04h %s gave 0x%08h, expected 0x%08h", addr, what, data, expected));
    end
  endtask

  // CASE FILES
  string case_name;
  logic [31:0] case_meta [5];
  logic [47:0] case_setup [SETUP_MAX];
  logic [47:0] case_samples [SAMPLE_MAX];
  logic [79:0] case_run_writes [RUN_WRITE_MAX];
  logic [79:0] case_edge_writes [EDGE_WRITE_MAX];   // period, offset from L, strobe, address, data
  logic [55:0] case_expect [PERIOD_MAX];
  int setup_count = 0;
  int pair_count = 0;
  int run_write_count = 0;
  int expect_count = 0;
  int edge_write_count = 0;

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1, "missing case file");
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "setup.hex"});
    require_file({folder, "samples.hex"});
    require_file({folder, "run_writes.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "edge_writes.hex"});
    case_meta = '{default: 32'hFFFFFFFF};
    $readmemh({folder, "meta.hex"}, case_meta);
    setup_count = int'(case_meta[0]);
    pair_count = int'(case_meta[1]);
    run_write_count = int'(case_meta[2]);
    expect_count = int'(case_meta[3]);
    edge_write_count = int'(case_meta[4]);
    if (setup_count < 1 || setup_count > SETUP_MAX || pair_count < 1 || pair_count > SAMPLE_MAX ||
        run_write_count < 0 || run_write_count > RUN_WRITE_MAX || expect_count < 1 || expect_count >= PERIOD_MAX ||
        edge_write_count < 0 || edge_write_count > EDGE_WRITE_MAX) begin
      $display("BENCH FAIL case %s has unusable counts %0d %0d %0d %0d %0d", name, setup_count, pair_count,
               run_write_count, expect_count, edge_write_count);
      $fatal(1, "bad case");
    end
    case_setup = '{default: 48'hFFFFFFFFFFFF};
    case_samples = '{default: 48'hFFFFFFFFFFFF};
    case_expect = '{default: 56'hFFFFFFFFFFFFFF};
    $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "samples.hex"}, case_samples);
    if (run_write_count > 0) $readmemh({folder, "run_writes.hex"}, case_run_writes);
    if (edge_write_count > 0) $readmemh({folder, "edge_writes.hex"}, case_edge_writes);
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_setup[setup_count - 1] === 48'hFFFFFFFFFFFF || case_samples[pair_count - 1] === 48'hFFFFFFFFFFFF ||
        case_expect[expect_count - 1] === 56'hFFFFFFFFFFFFFF) begin
      $display("BENCH FAIL case %s has fewer lines than its meta.hex says", name);
      $fatal(1, "bad case");
    end
    $display("case %s: %0d setup writes, %0d pairs, %0d run writes, %0d edge writes, %0d periods",
             name, setup_count, pair_count, run_write_count, edge_write_count, expect_count);
  endtask

  // setup writes, tables optional
  task automatic setup_case(input bit with_tables);
    logic [15:0] addr;
    logic [31:0] mask;
    int ids [$];
    int id;
    for (int i = 0; i < setup_count; i++) begin
      addr = case_setup[i][47:32];
      if (address_kind(addr, mask) == KIND_TABLE) begin
        table_used[int'(addr[14:10])][addr[9:2]] = 1'b1;
        if (!with_tables) continue;
      end
      axi_issue(1'b1, addr, case_setup[i][31:0], 4'hF, id);
      ids.push_back(id);
      model_write(addr, case_setup[i][31:0], 4'hF);
    end
    foreach (ids[i]) begin
      axi_wait(ids[i]);
      if (transfers[ids[i]].resp != OKAY || transfers[ids[i]].aborted) begin
        fail($sformatf("setup write to 0x%04h answered %0d", transfers[ids[i]].addr, transfers[ids[i]].resp));
      end
    end
  endtask

  // OUTPUT MONITOR
  int err_count = 0;
  int err_limit = 0;
  int worst_latency = 0;
  logic previous_err_valid = 1'b0;

  int periods_done = 0;
  int last_pair_edge [PERIOD_MAX + 1];
  int err_edge [PERIOD_MAX + 1];      // edge that raised err_valid
  int first_pair_edge = 0;
  int final_pair_edge = 0;

  always @(negedge clk) begin : output_monitor
    logic [55:0] line;
    int latency;
    if (checks_armed && err_valid === 1'b1) begin
      if (previous_err_valid === 1'b1) fail("err_valid high in two adjacent cycles");
      err_count++;
      periods_since_reset++;
      if (err_count > err_limit) begin
        fail($sformatf("err_valid pulse %0d, only %0d expected here", err_count, err_limit));
      end else begin
        line = case_expect[err_count - 1];
        lock_status_model = line[55:40];
        err_edge[err_count] = edge_count;
        if ({err_az, err_el, err_quality} !== line[39:0]) begin
          fail($sformatf("%s period %0d: err_az 0x%04h err_el 0x%04h err_quality 0x%02h, expected 0x%04h 0x%04h 0x%02h",
                         case_name, err_count, err_az, err_el, err_quality, line[39:24], line[23:8], line[7:0]));
        end
        if (periods_done < err_count) begin
          fail($sformatf("%s period %0d: err_valid before the period's last pair", case_name, err_count));
        end else begin
          latency = edge_count - last_pair_edge[err_count];
          if (latency > worst_latency) worst_latency = latency;
          if (latency > LATENCY_LIMIT) fail($sformatf("merge latency %0d cycles in period %0d", latency, err_count));
        end
      end
    end
    previous_err_valid = err_valid;
  end

  // MERGED ERROR HOLD
  // With x the first edge that samples rst_n low and y the first that samples
  // it high, the domain reset holds the merged error at 0 from edge x + 3 to
  // edge y + 2. Outside that window it may change only with err_valid.
  logic [39:0] held_error = '0;

  always @(negedge clk) begin : output_hold
    logic [39:0] error;
    bit in_reset;
    error = {err_az, err_el, err_quality};
    in_reset = core_low_edge != NEVER && edge_count >= core_low_edge + 3 && (core_high_edge == NEVER || edge_count <= core_high_edge + 2);
    if (checks_armed) begin
      if ($isunknown(error)) begin
        fail("err_az, err_el or err_quality unknown");
      end else if (in_reset && error !== '0) begin
        fail($sformatf("merged error 0x%04h 0x%04h 0x%02h during the core reset (port low from edge %0d), expected 0",
                       err_az, err_el, err_quality, core_low_edge));
      end else if (!in_reset && err_valid !== 1'b1 && error !== held_error) begin
        fail($sformatf("merged error changed from 0x%04h 0x%04h 0x%02h to 0x%04h 0x%04h 0x%02h without err_valid",
                       held_error[39:24], held_error[23:8], held_error[7:0], err_az, err_el, err_quality));
      end
      held_error = error;
    end
  end

  // LOCK_STATUS AND PERIOD_COUNT AFTER EVERY MERGED ERROR
  bit lock_check_on = 1'b0;
  bit lock_busy = 1'b0;
  int lock_checked = 0;
  int dec_pairs = 0;                  // dec pairs driven since RUN was set
  int dec_at_dump [PERIOD_MAX + 1];
  int status_checked = 0;

  // Channel STATUS after a merged error. The lock counter moves by one at most
  // on every dec pair, so d dec pairs after the dump of period k a channel that
  // LOCK_STATUS shows locked must read lcnt >= 8 - d, and an unlocked one
  // lcnt <= 7 + d. Once RUN has been cleared every channel reads 0. Reads stop
  // when the next merged error arrives, and channels above 15 are skipped
  // because LOCK_STATUS has 16 bits.
  task automatic check_channel_status(input int k);
    int id;
    int distance;
    logic [31:0] status;
    logic [3:0] count;
    bit was_locked;
    bit stopped;
    if (k > PERIOD_MAX) return;
    for (int c = 0; c < CHANNELS && c < 16 && err_count == k && lock_check_on; c++) begin
      axi_issue(1'b0, 16'h1000 + 16'(64 * c) + 16'h0C, 32'h0, 4'h0, id, 1'b1);
      axi_wait(id);
      if (transfers[id].aborted) continue;
      distance = dec_pairs - dec_at_dump[k];
      status = transfers[id].rdata;
      count = status[7:4];
      was_locked = case_expect[k - 1][40 + c];
      stopped = register_model[int'(CTRL_ADDR)][0] == 1'b0;
      status_checked++;
      if (transfers[id].resp != OKAY || (status & ~32'hF1) != 0 || status[0] != count[3]) begin
        fail($sformatf("%s period %0d: channel %0d STATUS 0x%08h resp %0d", case_name, k, c, status, transfers[id].resp));
      end else if (stopped) begin
        if (status != 0) fail($sformatf("%s period %0d: channel %0d STATUS 0x%08h with RUN cleared, expected 0", case_name, k, c, status));
      end else if (was_locked && int'(count) < 8 - distance) begin
        fail($sformatf("%s period %0d: channel %0d locked at the dump but STATUS lcnt %0d after %0d dec pairs",
                       case_name, k, c, count, distance));
      end else if (!was_locked && int'(count) > 7 + distance) begin
        fail($sformatf("%s period %0d: channel %0d unlocked at the dump but STATUS lcnt %0d after %0d dec pairs",
                       case_name, k, c, count, distance));
      end
    end
  endtask

  // A read lost to an AXI reset is issued again.
  initial begin : lock_checker
    int id_lock;
    int id_count;
    int k;
    forever begin
      @(negedge clk);
      if (lock_check_on && lock_checked < err_count && err_count <= err_limit) begin
        lock_busy = 1'b1;
        k = err_count;
        lock_checked = k;
        do begin
          axi_issue(1'b0, PERIOD_COUNT_ADDR, 32'h0, 4'h0, id_count, 1'b1);
          axi_issue(1'b0, LOCK_STATUS_ADDR, 32'h0, 4'h0, id_lock, 1'b1);
          axi_wait(id_lock);
          axi_wait(id_count);
        end while (transfers[id_lock].aborted || transfers[id_count].aborted);
        if (transfers[id_lock].resp != OKAY || transfers[id_lock].rdata != {16'h0, case_expect[k - 1][55:40]}) begin
          fail($sformatf("%s period %0d: LOCK_STATUS 0x%08h resp %0d, expected 0x%04h", case_name, k,
                         transfers[id_lock].rdata, transfers[id_lock].resp, case_expect[k - 1][55:40]));
        end
        if (transfers[id_count].resp != OKAY || transfers[id_count].rdata != 32'(periods_since_reset % 65536)) begin
          fail($sformatf("%s period %0d: PERIOD_COUNT 0x%08h resp %0d, expected %0d", case_name, k,
                         transfers[id_count].rdata, transfers[id_count].resp, periods_since_reset));
        end
        if (err_count != k) fail($sformatf("%s period %0d: LOCK_STATUS read not finished before the next err_valid", case_name, k));
        check_channel_status(k);
        lock_busy = 1'b0;
      end
    end
  end

  // SAMPLE DRIVER
  int period_pairs = 0;
  int period_ratio = 2;
  int pairs_in_period = 0;
  int gap_limit = 0;                  // 0 every two cycles, else up to this many extra idle cycles
  int pair_delay = 0;                 // extra idle cycles ahead of the next pair, once
  event pair_done;

  function automatic int current_ratio();
    int ratio;
    ratio = int'(register_model[int'(DEC_RATIO_ADDR)][5:0]) + 1;
    return (ratio < 2) ? 2 : ratio;
  endfunction

  function automatic int current_period_pairs();
    int period;
    period = int'(register_model[int'(INT_PERIOD_ADDR)][7:0]) + 1;
    return current_ratio() * period;
  endfunction

  task automatic start_run();
    logic [1:0] resp;
    err_count = 0;
    lock_checked = 0;
    err_limit = expect_count;
    periods_done = 0;
    pairs_in_period = 0;
    period_pairs = current_period_pairs();
    period_ratio = current_ratio();
    dec_pairs = 0;
    lock_check_on = 1'b1;
    axi_write(CTRL_ADDR, 32'h1, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("CTRL.RUN write answered %0d", resp));
    model_write(CTRL_ADDR, 32'h1, 4'hF);
    repeat (16) @(negedge clk);
  endtask

  // pairs first to last
  task automatic drive_pairs(input int first, input int last);
    int id;
    int pending [$];
    for (int n = first; n <= last; n++) begin
      if (pair_delay > 0) begin
        repeat (pair_delay) @(negedge clk);
        pair_delay = 0;
      end
      if (gap_limit > 0) begin
        if (random_below(64) == 0) repeat (random_below(40) + 20) @(negedge clk);
        else if (random_below(4) == 0) repeat (random_below(gap_limit) + 1) @(negedge clk);
      end
      samp_data = case_samples[n - 1];
      samp_valid = 1'b1;
      @(negedge clk);
      samp_valid = 1'b0;
      if (n == 1) first_pair_edge = edge_count;
      final_pair_edge = edge_count;
      pairs_in_period++;
      -> pair_done;
      if (pairs_in_period % period_ratio == 0) dec_pairs++;
      if (pairs_in_period == period_pairs) begin
        periods_done++;
        if (periods_done <= PERIOD_MAX) begin
          last_pair_edge[periods_done] = edge_count;
          if (register_model[int'(CTRL_ADDR)][0]) dump_edge = edge_count;
          dec_at_dump[periods_done] = dec_pairs;
        end
        pairs_in_period = 0;
        model_edge_writes(periods_done, 1'b1);
        period_pairs = current_period_pairs();
        period_ratio = current_ratio();
        model_edge_writes(periods_done, 1'b0);
        foreach (pending[i]) begin
          if (transfers[pending[i]].launch_edge >= edge_count) begin
            fail($sformatf("%s: run write to 0x%04h not answered before the last pair of period %0d", case_name,
                           transfers[pending[i]].addr, periods_done));
          end else if (transfers[pending[i]].resp != OKAY) begin
            fail($sformatf("%s: run write to 0x%04h answered %0d", case_name, transfers[pending[i]].addr, transfers[pending[i]].resp));
          end
        end
        pending.delete();
      end
      for (int w = 0; w < run_write_count; w++) begin
        if (int'(case_run_writes[w][79:48]) == n) begin
          axi_issue(1'b1, case_run_writes[w][47:32], case_run_writes[w][31:0], 4'hF, id);
          model_write(case_run_writes[w][47:32], case_run_writes[w][31:0], 4'hF);
          pending.push_back(id);
        end
      end
      @(negedge clk);
    end
  endtask

  // WRITES AT THE PERIOD BOUNDARY
  // Last edge, counted from L, at which a write still acts from the next
  // period. For a table word it is the last one whose write this period's
  // interpolation sees.
  function automatic int last_acting_offset(input logic [15:0] addr, input logic [3:0] strb);
    if (addr[15]) return 1;
    if (addr == DEC_RATIO_ADDR || addr == INT_PERIOD_ADDR) return -1;
    if (addr >= 16'h1000 && addr[5:0] == 6'h00) return (strb == 4'hF) ? 0 : -3;
    return NEVER;
  endfunction

  function automatic void model_edge_writes(input int period, input bit acting_next);
    logic [79:0] line;
    for (int i = 0; i < edge_write_count; i++) begin
      line = case_edge_writes[i];
      if (int'(line[79:64]) == period &&
          (int'($signed(line[63:56])) <= last_acting_offset(line[47:32], line[51:48])) == acting_next) begin
        model_write(line[47:32], line[31:0], line[51:48]);
      end
    end
  endfunction

  // Each write is accepted at edge L + offset of its period. AXI edges are the
  // even edges, so the period's last pairs are held back one cycle when the
  // parity needs it, and the write is issued at an odd edge.
  localparam int EDGE_LEAD_PAIRS = 6;

  task automatic write_at_edge(input logic [79:0] line);
    int period;
    int offset;
    int target;
    int id;
    period = int'(line[79:64]);
    offset = int'($signed(line[63:56]));
    do @(pair_done); while (periods_done != period - 1 || pairs_in_period != period_pairs - EDGE_LEAD_PAIRS);
    pair_delay = ((final_pair_edge + offset) % 2 + 2) % 2;
    target = final_pair_edge + 2 * EDGE_LEAD_PAIRS + pair_delay + offset;
    repeat (target - 5 - edge_count) @(negedge clk);
    axi_issue(1'b1, line[47:32], line[31:0], line[51:48], id);
    axi_wait(id);
    if (transfers[id].accept_edge != target || last_pair_edge[period] != target - offset) begin
      fail($sformatf("%s: write to 0x%04h accepted at edge %0d, planned for %0d, last pair of period %0d at edge %0d",
                     case_name, line[47:32], transfers[id].accept_edge, target, period, last_pair_edge[period]));
    end
    if (transfers[id].resp != OKAY) begin
      fail($sformatf("%s: write to 0x%04h at the end of period %0d answered %0d", case_name, line[47:32], period,
                     transfers[id].resp));
    end
    if (verbose) begin
      $display("%s: write 0x%08h strb %04b to 0x%04h accepted at edge %0d, L + (%0d) of period %0d", case_name,
               line[31:0], line[51:48], line[47:32], transfers[id].accept_edge, offset, period);
    end
  endtask

  task automatic write_at_edges();
    logic [79:0] line;
    for (int i = 0; i < edge_write_count; i++) begin
      line = case_edge_writes[i];
      if (last_acting_offset(line[47:32], line[51:48]) == NEVER) begin
        fail($sformatf("%s: no period-boundary rule for an edge write to 0x%04h", case_name, line[47:32]));
        continue;
      end
      write_at_edge(line);
    end
  endtask

  // remaining merged errors
  task automatic finish_outputs();
    int waited;
    waited = 0;
    while (err_count < err_limit && waited < OUTPUT_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    if (err_count != err_limit) begin
      fail($sformatf("%s: %0d merged errors seen, %0d expected", case_name, err_count, err_limit));
    end
    while (lock_check_on && (lock_checked < err_count || lock_busy)) @(negedge clk);
  endtask

  // RESETS
  task automatic start_core_reset();
    rst_n = 1'b0;
    core_low_edge = edge_count + 1;
    core_high_edge = NEVER;
    core_stop_edge = NEVER;
    model_reset();
    lock_check_on = 1'b0;
  endtask

  task automatic end_core_reset();
    rst_n = 1'b1;
    core_high_edge = edge_count + 1;
  endtask

  task automatic start_axi_reset();
    rst_axi_n = 1'b0;
    axi_low_edge = edge_count + 1;
    axi_high_edge = NEVER;
    abort_grace_edge = NEVER;
    abort_transfers();
    master_hold = 1'b1;
  endtask

  task automatic end_axi_reset();
    rst_axi_n = 1'b1;
    axi_high_edge = edge_count + 1;
    abort_grace_edge = edge_count + 4;
    master_hold = 1'b0;
  endtask

  // Both resets start high and fall after a few cycles, so that every internal
  // reset net falls too. Registers on a clock gate that is closed during reset
  // only see their asynchronous reset on that edge in a two-state simulator.
  task automatic initial_reset();
    model_reset();
    repeat (6) @(negedge clk);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (8) @(negedge clk);
    checks_armed = 1'b1;
  endtask

  // Sign-off takes twelve runs at most, so some runs go on with a second case.
  task automatic reset_between_cases();
    repeat (40) @(negedge clk);
    start_core_reset();
    repeat (6) @(negedge clk);
    end_core_reset();
    repeat (8) @(negedge clk);
  endtask

  // TEST: ONE CASE
  // pairs while RUN is 0
  bit junk_on = 1'b0;

  task automatic drive_junk();
    while (junk_on) begin
      samp_data = 48'({next_random(), next_random()});
      samp_valid = 1'b1;
      @(negedge clk);
      samp_valid = 1'b0;
      repeat (1 + random_below(2)) @(negedge clk);
    end
  endtask

  task automatic run_case(input string name, input bit figures);
    real pair_spacing;
    load_case(name);
    junk_on = !figures;
    fork
      drive_junk();
      begin
        setup_case(1'b1);
        junk_on = 1'b0;
      end
    join
    start_run();
    status_checked = 0;
    fork
      drive_pairs(1, pair_count);
      write_at_edges();
    join
    finish_outputs();
    if (status_checked == 0) fail($sformatf("%s: no channel STATUS read while running", case_name));
    if (figures) begin
      pair_spacing = real'(final_pair_edge - first_pair_edge) / real'(pair_count - 1);
      $display("FIGURE cycles_per_sample_pair %0.3f", pair_spacing);
      $display("FIGURE merge_latency_cycles %0d", worst_latency);
    end else begin
      $display("worst merge latency %0d cycles", worst_latency);
    end
  endtask

  // TEST: READS AT THE MERGED ERROR
  // LOCK_STATUS changes at the edge V that raises err_valid and PERIOD_COUNT at
  // the next one. V is planned from the latency of the period before. At the
  // normal phase the period's last pair is held back one cycle when V + offset
  // would miss an AXI edge. With axi_phase held high the read is issued at a
  // rising edge, so that the master's step at the next falling edge takes it
  // whichever process runs first there.
  task automatic read_at_merge(input int k, input logic [15:0] addr, input int offset, input bit every_edge = 1'b0);
    int latency;
    int delay;
    int target;
    int id;
    logic [31:0] expected;
    do @(pair_done); while (periods_done != k - 1 || pairs_in_period != period_pairs - 2);
    latency = err_edge[k - 1] - last_pair_edge[k - 1];
    delay = every_edge ? 0 : ((final_pair_edge + latency + offset) % 2 + 2) % 2;
    pair_delay = delay;
    if (every_edge) axi_mode = 1;
    target = final_pair_edge + 4 + delay + latency + offset;
    if (every_edge) begin
      repeat (target - 3 - edge_count) @(negedge clk);
      @(posedge clk);
    end else begin
      repeat (target - 5 - edge_count) @(negedge clk);
    end
    axi_issue(1'b0, addr, 32'h0, 4'h0, id, 1'b1);
    axi_wait(id);
    if (every_edge) begin
      wait (!lock_busy && lock_checked == err_count);
      @(negedge clk);
      axi_mode = 0;
    end
    if (addr == LOCK_STATUS_ADDR) expected = {16'h0, (offset >= 0) ? case_expect[k - 1][55:40] : case_expect[k - 2][55:40]};
    else expected = (offset > 0) ? 32'(k) : 32'(k - 1);
    if (transfers[id].accept_edge != target || err_edge[k] != target - offset) begin
      fail($sformatf("%s period %0d: read of 0x%04h accepted at edge %0d, planned for %0d, err_valid raised at edge %0d",
                     case_name, k, addr, transfers[id].accept_edge, target, err_edge[k]));
    end else if (transfers[id].resp != OKAY || transfers[id].rdata !== expected) begin
      fail($sformatf("%s period %0d: read of 0x%04h accepted %0d edges after err_valid rose gave 0x%08h resp %0d, expected 0x%08h",
                     case_name, k, addr, offset, transfers[id].rdata, transfers[id].resp, expected));
    end
    if (verbose) begin
      $display("%s period %0d: read of 0x%04h accepted at edge %0d, axi_phase held high %0d, err_valid raised at edge %0d, data 0x%08h",
               case_name, k, addr, transfers[id].accept_edge, every_edge, err_edge[k], transfers[id].rdata);
    end
  endtask

  task automatic test_status_edges();
    load_case("status_edges");
    if (expect_count < 12) fail($sformatf("%s has %0d periods, 12 needed", case_name, expect_count));
    for (int k = 2; k <= 12 && k <= expect_count; k++) begin
      if (case_expect[k - 1][55:40] == case_expect[k - 2][55:40]) begin
        fail($sformatf("%s: LOCK_STATUS is the same after periods %0d and %0d, so the read shows nothing", case_name, k - 1, k));
      end
    end
    setup_case(1'b1);
    start_run();
    status_checked = 0;
    fork
      drive_pairs(1, pair_count);
      begin
        read_at_merge(2, LOCK_STATUS_ADDR, -2);
        read_at_merge(3, LOCK_STATUS_ADDR, 0);
        read_at_merge(4, LOCK_STATUS_ADDR, 2);
        read_at_merge(5, PERIOD_COUNT_ADDR, -2);
        read_at_merge(6, PERIOD_COUNT_ADDR, 0);
        read_at_merge(7, PERIOD_COUNT_ADDR, 2);
        read_at_merge(8, LOCK_STATUS_ADDR, -1, 1'b1);
        read_at_merge(9, LOCK_STATUS_ADDR, 0, 1'b1);
        read_at_merge(10, PERIOD_COUNT_ADDR, 0, 1'b1);
        read_at_merge(11, PERIOD_COUNT_ADDR, 1, 1'b1);
      end
    join
    finish_outputs();
    if (status_checked == 0) fail($sformatf("%s: no channel STATUS read while running", case_name));
    $display("worst merge latency %0d cycles", worst_latency);
  endtask

  // TEST: RUN CLEARED AT THE PERIOD BOUNDARY
  // A RUN clear accepted from L - 1 to L + 6 drops the merged error of the
  // period that ended at L and leaves LOCK_STATUS and PERIOD_COUNT alone. One
  // accepted later lets it complete with the usual latency, and one accepted
  // earlier stops the counting before the pair at L. Each clear ends a run of
  // its own, and the next run counts the case again from pair 1.
  localparam int RUN_DROP_LAST = 6;
  localparam int STOP_TAIL_PAIRS = 16;    // pairs after L, dropped once the clear acts

  task automatic stopped_run(input logic [79:0] line);
    int period;
    int offset;
    int latency;
    string what;
    period = int'(line[79:64]);
    offset = int'($signed(line[63:56]));
    what = $sformatf("(RUN cleared at L %s %0d of period %0d)", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, period);
    if (line[47:32] != CTRL_ADDR || line[31:0] != 32'h0 || period < 2 || period >= expect_count) begin
      fail($sformatf("%s: edge write 0x%08h to 0x%04h in period %0d is no RUN clear that the case can show",
                     case_name, line[31:0], line[47:32], period));
      return;
    end

    start_run();
    err_limit = (offset > RUN_DROP_LAST) ? period : period - 1;
    fork
      drive_pairs(1, last_pair_of(period) + STOP_TAIL_PAIRS);
      begin
        write_at_edge(line);
        model_write(CTRL_ADDR, 32'h0, 4'hF);
      end
    join
    while (edge_count < last_pair_edge[period] + LATENCY_LIMIT) @(negedge clk);
    finish_outputs();

    if (err_count == period) begin
      latency = err_edge[period] - last_pair_edge[period];
      if (latency != err_edge[period - 1] - last_pair_edge[period - 1]) begin
        fail($sformatf("%s: merged error of period %0d %0d cycles after its last pair, %0d in the period before %s", case_name,
                       period, latency, err_edge[period - 1] - last_pair_edge[period - 1], what));
      end
    end
    check_read(CTRL_ADDR, what);
    check_read(LOCK_STATUS_ADDR, what);
    check_read(PERIOD_COUNT_ADDR, what);
    for (int c = 0; c < CHANNELS; c++) check_read(16'h100C + 16'(64 * c), what);
    if (verbose) $display("%s: %0d merged errors in the run %s", case_name, err_count, what);
  endtask

  task automatic test_run_edges();
    logic [79:0] clears [$];
    load_case("run_edges");
    for (int i = 0; i < edge_write_count; i++) clears.push_back(case_edge_writes[i]);
    edge_write_count = 0;
    if (clears.size() == 0) fail($sformatf("%s has no RUN clear", case_name));
    junk_on = 1'b1;
    fork
      drive_junk();
      begin
        setup_case(1'b1);
        junk_on = 1'b0;
      end
    join
    foreach (clears[i]) stopped_run(clears[i]);

    // whole run after the last clear
    start_run();
    status_checked = 0;
    drive_pairs(1, pair_count);
    finish_outputs();
    if (status_checked == 0) fail($sformatf("%s: no channel STATUS read while running", case_name));
    check_read(PERIOD_COUNT_ADDR, "(after the runs with RUN cleared)");
    $display("worst merge latency %0d cycles", worst_latency);
  endtask

  // TEST: TABLES
  function automatic int free_word(input int t, input int start);
    for (int i = 0; i < 256; i++) begin
      if (!table_used[t][(start + i) % 256]) return (start + i) % 256;
    end
    return -1;
  endfunction

  // two adjacent free words
  function automatic int free_pair(input int t, input int start);
    for (int i = 0; i < 255; i++) begin
      if (!table_used[t][(start + i) % 255] && !table_used[t][(start + i) % 255 + 1]) return (start + i) % 255;
    end
    return -1;
  endfunction

  function automatic int used_word(input int t, input int start);
    for (int i = 0; i < 256; i++) begin
      if (table_used[t][(start + i) % 256]) return (start + i) % 256;
    end
    return -1;
  endfunction

  function automatic logic [15:0] table_addr(input int t, input int w);
    return 16'h8000 + 16'(1024 * t) + 16'(4 * w);
  endfunction

  // free word write and read-back
  task automatic table_batch(input int t, input int salt);
    int free;
    free = free_word(t, 17 * salt + t);
    if (free < 0) begin
      fail($sformatf("table %0d has no free word", t));
      return;
    end
    check_write(table_addr(t, free), next_random());
    check_read(table_addr(t, free), $sformatf("(table %0d word %0d)", t, free));
  endtask

  task automatic partial_writes(input logic [15:0] addr, input string what);
    logic [31:0] original;
    bit known;
    logic [1:0] resp;
    original = model_read(addr, known, resp);
    check_write(addr, 32'hA5C3_3C5A, 4'b0011);
    check_read(addr, {what, " after wstrb 0011"});
    check_write(addr, 32'h5A3C_C3A5, 4'b1100);
    check_read(addr, {what, " after wstrb 1100"});
    check_write(addr, 32'h9696_6969, 4'b0001);
    check_read(addr, {what, " after wstrb 0001"});
    if (known) begin
      check_write(addr, original, 4'hF);
      check_read(addr, {what, " restored"});
    end
  endtask

  task automatic core_reset_in_table_write(input int t, input int delay);
    int w;
    int id;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] neighbour;
    logic [31:0] data;
    logic [1:0] resp;
    w = free_pair(t, 100 + 9 * delay);
    if (w < 0) begin
      fail($sformatf("table %0d has no two adjacent free words", t));
      return;
    end
    old_word = next_random();
    new_word = ~old_word;
    check_write(table_addr(t, w), old_word);
    check_write(table_addr(t, w + 1), next_random());
    neighbour = table_model[t][w + 1];
    axi_issue(1'b1, table_addr(t, w), new_word, 4'hF, id);
    repeat (delay) @(negedge clk);
    start_core_reset();
    repeat (6) @(negedge clk);
    end_core_reset();
    axi_wait(id);
    axi_read(table_addr(t, w), data, resp);
    if (resp != OKAY || (data !== old_word && data !== new_word)) begin
      fail($sformatf("table %0d word %0d after a core reset %0d cycles into its write: 0x%08h resp %0d, expected 0x%08h or 0x%08h",
                     t, w, delay, data, resp, old_word, new_word));
    end
    if (transfers[id].resp == OKAY && data !== new_word) begin
      fail($sformatf("table %0d word %0d: write answered OKAY but reads 0x%08h", t, w, data));
    end
    if (verbose) begin
      $display("core reset %0d cycles into a write of table %0d word %0d: accepted %0d, answered %0d with %0d, stop edge %0d, word now 0x%08h",
               delay, t, w, transfers[id].accept_edge, transfers[id].launch_edge, transfers[id].resp, core_stop_edge, data);
    end
    table_model[t][w] = data;
    axi_read(table_addr(t, w + 1), data, resp);
    if (resp != OKAY || data !== neighbour) begin
      fail($sformatf("table %0d word %0d next to a reset write: 0x%08h resp %0d, expected 0x%08h", t, w + 1, data, resp, neighbour));
    end
  endtask

  // Back-to-back accesses to used words from a few pairs before a period's last
  // pair on, while the back end reads the tables. The start moves by two cycles
  // from period to period, so that the accesses land on every cycle of the back
  // end's read window in some period.
  localparam int STREAM_LEAD_PAIRS = 6;

  task automatic table_stream(input int k);
    int t;
    int used;
    int start;
    start = edge_count;
    repeat ((2 * k) % 12) @(negedge clk);
    for (int j = 0; j < 6; j++) begin
      t = (4 * j + k) % CHANNELS;
      used = used_word(t, j);
      if (j % 2 == 0) check_write(table_addr(t, used), table_model[t][used]);
      else check_read(table_addr(t, used), $sformatf("(table %0d word %0d after period %0d)", t, used, k));
    end
    if (verbose) $display("table stream of period %0d (last pair at edge %0d): edges %0d to %0d", k, last_pair_edge[k], start, edge_count);
  endtask

  // One table access accepted two or three edges after the next period's last
  // pair, where it meets the back end's reads. AXI edges are the even edges, so the
  // last two pairs are held back one cycle when the offset needs it. The
  // access is issued at an odd edge, five edges ahead of its acceptance.
  task automatic table_window(input bit write, input int offset);
    int t;
    int used;
    int target;
    int id;
    logic [15:0] addr;
    t = (3 * offset + write) % CHANNELS;
    used = used_word(t, 5 * offset);
    addr = table_addr(t, used);
    do @(pair_done); while (pairs_in_period != period_pairs - 2);
    pair_delay = (final_pair_edge + offset) % 2;
    target = final_pair_edge + 4 + pair_delay + offset;
    repeat (target - 5 - edge_count) @(negedge clk);
    axi_issue(write, addr, table_model[t][used], 4'hF, id);
    axi_wait(id);
    if (transfers[id].accept_edge != target) begin
      fail($sformatf("table %s accepted at edge %0d, planned for %0d (last pair at edge %0d)",
                     write ? "write" : "read", transfers[id].accept_edge, target, target - offset));
    end
    if (transfers[id].resp != OKAY || (!write && transfers[id].rdata !== table_model[t][used])) begin
      fail($sformatf("table %0d word %0d %s at the back end's reads: 0x%08h resp %0d", t, used,
                     write ? "written" : "read", transfers[id].rdata, transfers[id].resp));
    end
    if (verbose) $display("table window of period %0d: %s accepted at edge %0d, last pair at edge %0d",
                          periods_done, write ? "write" : "read", transfers[id].accept_edge, target - offset);
  endtask

  task automatic test_tables();
    int batch;
    int handled;
    int free;
    int period_before;
    load_case("workload");
    setup_case(1'b1);
    start_run();
    batch = 0;
    handled = 0;
    fork
      drive_pairs(1, pair_count);
      begin
        // post-dump traffic
        while (handled < expect_count) begin
          handled++;
          if (handled == 1) begin
            wait (periods_done >= 1);
            period_before = periods_done;
            partial_writes(16'h1000 + 16'(64 * (CHANNELS - 1)), "FREQ of the last channel");
            if (periods_done != period_before) fail("FREQ restore did not finish inside the period");
          end else begin
            wait (periods_done >= handled || pairs_in_period >= period_pairs - STREAM_LEAD_PAIRS);
            table_stream(handled);
          end
          wait (err_count >= handled);
          if (handled == 1) begin
            free = free_word(5 % CHANNELS, 40);
            check_write(table_addr(5 % CHANNELS, free), 32'h1234_5678);
            partial_writes(table_addr(5 % CHANNELS, free), "table word");
          end else if (handled == 2) begin
            check_read(table_addr(CHANNELS, 0), "(first absent table)");
            check_write(table_addr(CHANNELS, 0), 32'hFFFF_FFFF);
            check_read(table_addr(31, 255), "(last absent table)");
            check_read(16'h1000 + 16'(64 * CHANNELS), "(first absent channel)");
            check_write(16'h1000 + 16'(64 * CHANNELS), 32'hFFFF_FFFF);
            check_read(16'h1000 + 16'(64 * CHANNELS) + 16'h0C, "(first absent channel STATUS)");
          end else begin
            table_batch(batch % CHANNELS, batch);
            table_batch((batch + 1) % CHANNELS, batch + 1);
            batch += 2;
          end
        end
      end
    join
    finish_outputs();
    if (batch < CHANNELS) fail($sformatf("only %0d table batches fitted into the case", batch));

    // core reset in table writes
    for (int delay = 0; delay < 10; delay++) core_reset_in_table_write(delay % CHANNELS, delay);
    $display("worst merge latency %0d cycles", worst_latency);
  endtask

  // TEST: RESETS
  int phase_before = 0;
  int phase_between = 0;
  int phase_waiting = 0;

  // Starts one transfer and a core reset offset cycles after it (before it when negative).
  task automatic reset_hit(input bit write, input logic [15:0] addr, input logic [31:0] old_value, input int offset);
    int id;
    int id_after;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] seen;
    logic [1:0] resp;
    bit known;
    bit in_table;
    bit write_first;
    in_table = address_kind(addr, mask) == KIND_TABLE;
    default_ready_delay = 4;
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge clk);
        axi_issue(write, addr, ~old_value, 4'hF, id);
      end
      begin
        if (offset > 0) repeat (offset) @(negedge clk);
        start_core_reset();
        repeat ((offset % 2 == 0) ? 4 : 12) @(negedge clk);
        end_core_reset();
        axi_issue(1'b0, addr, 32'h0, 4'h0, id_after, 1'b1);
      end
    join
    default_ready_delay = 0;
    axi_wait(id);
    axi_wait(id_after);
    if (verbose) begin
      $display("reset hit %s 0x%04h offset %0d: issued %0d accepted %0d answered %0d resp %0d, reset port low %0d stop %0d high %0d",
               write ? "write" : "read", addr, offset, transfers[id].issue_edge, transfers[id].accept_edge,
               transfers[id].launch_edge, transfers[id].resp, core_low_edge, core_stop_edge, core_high_edge);
    end
    if (transfers[id].accept_edge > core_stop_edge) phase_before++;
    else if (transfers[id].launch_edge > core_stop_edge || transfers[id].resp == SLVERR) phase_between++;
    else phase_waiting++;

    // hit transfer
    if (!write && transfers[id].resp == OKAY) begin
      expected = (transfers[id].accept_edge > core_stop_edge) ? model_read(addr, known, resp) : old_value;
      if (transfers[id].rdata !== expected) begin
        fail($sformatf("read of 0x%04h accepted at edge %0d around a core reset (stop edge %0d) gave 0x%08h, expected 0x%08h",
                       addr, transfers[id].accept_edge, core_stop_edge, transfers[id].rdata, expected));
      end
    end

    // read in the first AXI cycle after release
    seen = transfers[id_after].rdata;
    write_first = write && transfers[id].accept_edge < transfers[id_after].accept_edge;
    if (in_table) begin
      expected = (write_first && transfers[id].resp == OKAY) ? ~old_value : old_value;
      known = !(write_first && transfers[id].resp == SLVERR);
      if (!known && seen !== old_value && seen !== ~old_value) begin
        fail($sformatf("table word 0x%04h after a write cut by a core reset: 0x%08h, expected 0x%08h or 0x%08h", addr, seen, old_value, ~old_value));
      end
    end else begin
      expected = model_read(addr, known, resp);
      if (write_first && transfers[id].resp == OKAY && transfers[id].accept_edge > core_stop_edge) expected = ~old_value;
    end
    if (transfers[id_after].resp != OKAY || (known && seen !== expected)) begin
      fail($sformatf("read of 0x%04h after a core reset (offset %0d) gave 0x%08h resp %0d, expected 0x%08h",
                     addr, offset, seen, transfers[id_after].resp, expected));
    end

    // model update for the hit write
    if (write && transfers[id].resp == OKAY && (in_table || transfers[id].accept_edge > core_stop_edge)) model_write(addr, ~old_value, 4'hF);
    if (write && in_table && transfers[id].resp == SLVERR) begin
      axi_read(addr, seen, resp);
      if (resp != OKAY || (seen !== old_value && seen !== ~old_value)) begin
        fail($sformatf("table word 0x%04h after a write cut by a core reset: 0x%08h, expected 0x%08h or 0x%08h", addr, seen, old_value, ~old_value));
      end
      table_model[int'(addr[14:10])][addr[9:2]] = seen;
    end
  endtask

  task automatic axi_reset_in_traffic(input int delay);
    int id;
    int id_after;
    logic [15:0] addr;
    logic [31:0] word;
    logic [1:0] resp;
    bit known;
    addr = table_addr(2, used_word(2, delay));
    word = model_read(addr, known, resp);
    default_ready_delay = 4;
    axi_issue(delay % 2 == 0, addr, word, 4'hF, id);
    default_ready_delay = 0;
    repeat (delay) @(negedge clk);
    start_axi_reset();
    if (verbose) begin
      $display("AXI reset at edge %0d: %s 0x%04h issued %0d accepted %0d answered %0d", axi_low_edge, (delay % 2 == 0) ? "write" : "read",
               addr, transfers[id].issue_edge, transfers[id].accept_edge, transfers[id].launch_edge);
    end
    repeat (5) @(negedge clk);
    end_axi_reset();
    axi_issue(1'b0, INT_PERIOD_ADDR, 32'h0, 4'h0, id_after, 1'b1);
    axi_wait(id_after);
    if (transfers[id_after].aborted || transfers[id_after].resp != OKAY ||
        transfers[id_after].rdata !== register_model[int'(INT_PERIOD_ADDR)]) begin
      fail($sformatf("INT_PERIOD read in the first AXI cycle after an AXI reset gave 0x%08h resp %0d",
                     transfers[id_after].rdata, transfers[id_after].resp));
    end
  endtask

  task automatic test_resets();
    logic [15:0] freq_addr;
    int periods_kept;
    int last_pair;

    // core reset against single transfers
    freq_addr = 16'h1000 + 16'(64 * (5 % CHANNELS));
    for (int offset = -6; offset < 14; offset++) begin
      check_write(freq_addr, 32'h0BAD_F00D + offset);
      reset_hit(1'b0, freq_addr, 32'h0BAD_F00D + offset, offset);
      check_write(freq_addr, 32'h1357_9BDF + offset);
      reset_hit(1'b1, freq_addr, 32'h1357_9BDF + offset, offset);
      check_write(table_addr(CHANNELS - 1, 200 + offset), 32'h2468_ACE0 + offset);
      reset_hit(1'b1, table_addr(CHANNELS - 1, 200 + offset), table_model[CHANNELS - 1][200 + offset], offset);
      reset_hit(1'b0, table_addr(CHANNELS - 1, 200 + offset), table_model[CHANNELS - 1][200 + offset], offset);
    end
    $display("core reset hit %0d transfers before acceptance, %0d before their response, %0d while the response waited",
             phase_before, phase_between, phase_waiting);
    if (phase_before == 0 || phase_between == 0 || phase_waiting == 0) fail("a phase of the transfer was never hit by the core reset");

    // core reset in mid-period
    load_case("workload");
    periods_kept = (expect_count > 4) ? 3 : expect_count - 1;
    setup_case(1'b1);
    start_run();
    err_limit = periods_kept;
    last_pair = last_pair_of(periods_kept + 1) + 20;
    if (last_pair > pair_count) last_pair = pair_count;
    fork
      drive_pairs(1, last_pair);
      begin
        wait (periods_done == periods_kept);
        lock_check_on = 1'b0;
        wait (err_count == periods_kept);
        repeat (4) @(negedge clk);
        start_core_reset();
        repeat (12) @(negedge clk);
        end_core_reset();
      end
    join
    repeat (8) @(negedge clk);
    if (err_count != periods_kept) fail($sformatf("%0d merged errors before the core reset, %0d expected", err_count, periods_kept));
    check_read(PERIOD_COUNT_ADDR, "after the core reset");
    check_read(LOCK_STATUS_ADDR, "after the core reset");
    check_read(CTRL_ADDR, "after the core reset");
    check_read(DEC_RATIO_ADDR, "after the core reset");

    // restart without table writes, AXI resets in traffic
    setup_case(1'b0);
    start_run();
    fork
      drive_pairs(1, pair_count);
      begin
        for (int k = 0; k < 9 && k < expect_count - 1; k++) begin
          wait (periods_done > k);
          repeat (10 + 7 * k) @(negedge clk);
          axi_reset_in_traffic(2 + 3 * k);
        end
      end
    join
    finish_outputs();
    check_read(DEC_RATIO_ADDR, "after AXI resets");
    check_read(INT_PERIOD_ADDR, "after AXI resets");
    check_read(CTRL_ADDR, "after AXI resets");
    for (int c = 0; c < CHANNELS; c++) begin
      check_read(16'h1000 + 16'(64 * c), "(FREQ after AXI resets)");
      check_read(16'h1004 + 16'(64 * c), "(channel CTRL after AXI resets)");
      check_read(16'h1008 + 16'(64 * c), "(LOCK_MIN after AXI resets)");
    end
    check_read(table_addr(2, used_word(2, 0)), "(table word after AXI resets)");
    check_read(PERIOD_COUNT_ADDR, "at the end");
    $display("worst merge latency %0d cycles", worst_latency);
  endtask

  // TEST: REGISTERS
  task automatic read_global_registers(input string what);
    check_read(ID_ADDR, what);
    check_read(CTRL_ADDR, what);
    check_read(DEC_RATIO_ADDR, what);
    check_read(INT_PERIOD_ADDR, what);
    check_read(LOCK_STATUS_ADDR, what);
    check_read(PERIOD_COUNT_ADDR, what);
    check_read(CONFIG_ADDR, what);
  endtask

  task automatic read_all_registers(input string what);
    read_global_registers(what);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 4; r++) check_read(16'h1000 + 16'(64 * c + 4 * r), what);
    end
  endtask

  task automatic test_regs();
    logic [15:0] decode_errors [$];
    logic [15:0] first_absent;
    logic [31:0] data;
    logic [1:0] resp;
    int id_write;
    int id_read;
    int kept;

    // reset values and constants
    read_all_registers("(reset value)");
    check_read(16'h0003, "(ID with address bits [1:0] set)");

    // all ones, then a pattern
    check_write(DEC_RATIO_ADDR, 32'hFFFF_FFFF);
    check_write(INT_PERIOD_ADDR, 32'hFFFF_FFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      check_write(16'h1000 + 16'(64 * c), 32'hFFFF_FFFF);
      check_write(16'h1004 + 16'(64 * c), 32'hFFFF_FFFF);
      check_write(16'h1008 + 16'(64 * c), 32'hFFFF_FFFF);
    end
    read_all_registers("(all ones written)");
    for (int c = 0; c < CHANNELS; c++) begin
      check_write(16'h1000 + 16'(64 * c), 32'h1000_0001 * (c + 3));
      check_write(16'h1004 + 16'(64 * c), 32'h0102_0304 + 32'h0001_0101 * c);
      check_write(16'h1008 + 16'(64 * c), 32'h0000_0100 + 32'(97 * c));
    end
    check_write(DEC_RATIO_ADDR, 32'h0000_0005);
    check_write(INT_PERIOD_ADDR, 32'h0000_0063);
    read_all_registers("(pattern written)");

    // read-only registers
    check_write(ID_ADDR, 32'h0);
    check_write(LOCK_STATUS_ADDR, 32'hFFFF_FFFF);
    check_write(PERIOD_COUNT_ADDR, 32'hFFFF_FFFF);
    check_write(CONFIG_ADDR, 32'h0);
    check_write(16'h100C + 16'(64 * (CHANNELS - 1)), 32'hFFFF_FFFF);
    read_global_registers("(after writes to read-only registers)");
    check_read(16'h100C + 16'(64 * (CHANNELS - 1)), "(after writes to read-only registers)");

    // byte strobes
    partial_writes(16'h1000 + 16'(64 * (3 % CHANNELS)), "FREQ");
    partial_writes(16'h1004 + 16'(64 * (CHANNELS - 2)), "channel CTRL");
    partial_writes(16'h1008 + 16'(64 * (CHANNELS / 2)), "LOCK_MIN");
    partial_writes(INT_PERIOD_ADDR, "INT_PERIOD");
    check_write(16'h100C + 16'(64 * (CHANNELS / 2)), 32'hFFFF_FFFF, 4'b0010);
    check_read(16'h100C + 16'(64 * (CHANNELS / 2)), "(STATUS after a partial write)");
    check_write(16'h1000 + 16'(64 * (9 % CHANNELS)), 32'hDEAD_BEEF, 4'b0000);
    check_read(16'h1000 + 16'(64 * (9 % CHANNELS)), "(after wstrb 0000)");
    check_write(16'h1002 + 16'(64 * (5 % CHANNELS)), 32'h7654_3210);
    check_read(16'h1000 + 16'(64 * (5 % CHANNELS)), "(written through address bits [1:0])");
    check_write(table_addr(0, 0), 32'h1111_2222);
    check_write(table_addr(CHANNELS - 1, 255), 32'h3333_4444);
    partial_writes(table_addr(CHANNELS - 1, 255), "last word of the last table");

    // decode errors and aliasing
    first_absent = 16'h1000 + 16'(64 * CHANNELS);
    decode_errors = '{16'h001C, 16'h0020, 16'h0100, 16'h0404, 16'h0FFC,
                      16'h1010, 16'h1014, 16'h103C, first_absent - 16'h30, first_absent - 16'h04,
                      first_absent, first_absent + 16'h04, first_absent + 16'h08, first_absent + 16'h0C,
                      16'h7000, 16'h7FFC, table_addr(CHANNELS, 0), table_addr(CHANNELS, 255), table_addr(31, 3), 16'hFFFC};
    foreach (decode_errors[i]) begin
      check_read(decode_errors[i], "(decode error)");
      check_write(decode_errors[i], 32'hA5A5_A5A5);
    end
    read_all_registers("(after decode-error writes)");
    check_read(table_addr(0, 0), "(table 0 word 0 after decode-error writes)");
    check_read(table_addr(CHANNELS - 1, 255), "(last table word after decode-error writes)");

    // write and read at the same edge
    axi_issue(1'b1, 16'h1000 + 16'(64 * (6 % CHANNELS)), 32'hCAFE_0006, 4'hF, id_write);
    axi_issue(1'b0, 16'h1000 + 16'(64 * (6 % CHANNELS)), 32'h0, 4'h0, id_read);
    axi_wait(id_write);
    axi_wait(id_read);
    model_write(16'h1000 + 16'(64 * (6 % CHANNELS)), 32'hCAFE_0006, 4'hF);
    if (transfers[id_write].issue_edge != transfers[id_read].issue_edge) fail("write and read were not presented at the same edge");
    if (transfers[id_read].accept_edge <= transfers[id_write].response_edge) begin
      fail($sformatf("read accepted at edge %0d, write answered at edge %0d: the write must go first",
                     transfers[id_read].accept_edge, transfers[id_write].response_edge));
    end
    if (transfers[id_read].rdata !== 32'hCAFE_0006 || transfers[id_write].resp != OKAY || transfers[id_read].resp != OKAY) begin
      fail($sformatf("read at the same edge as the write gave 0x%08h", transfers[id_read].rdata));
    end

    // read after write
    for (int c = 0; c < CHANNELS; c += 5) begin
      check_write(16'h1008 + 16'(64 * c), 32'h0000_1000 + 32'(c));
      check_read(16'h1008 + 16'(64 * c), "(right after its write)");
    end

    // axi_phase held high
    @(negedge clk);
    axi_mode = 1;
    for (int c = 0; c < 4; c++) begin
      check_write(16'h1000 + 16'(64 * c), 32'h5555_0000 + 32'(c));
      check_read(16'h1000 + 16'(64 * c), "(axi_phase held high)");
    end
    check_read(table_addr(0, 0), "(axi_phase held high)");
    check_write(table_addr(0, 0), 32'h7777_8888);
    check_read(table_addr(0, 0), "(written with axi_phase held high)");
    check_write(16'h1000 + 16'(64 * (CHANNELS - 1)), 32'h0909_0909, 4'b0101);
    check_read(16'h1000 + 16'(64 * (CHANNELS - 1)), "(partial write with axi_phase held high)");
    check_read(16'h100C + 16'(64 * (CHANNELS - 1)), "(axi_phase held high)");
    check_write(INT_PERIOD_ADDR, 32'h0000_0011);
    check_read(16'h1404, "(decode error, axi_phase held high)");
    axi_mode = 0;
    repeat (4) @(negedge clk);
    check_write(16'h1000 + 16'(64 * (4 % CHANNELS)), 32'h6666_0004);
    read_global_registers("(after axi_phase held high)");
    for (int c = 0; c < 5; c++) check_read(16'h1000 + 16'(64 * c), "(after axi_phase held high)");

    // axi_phase held low with transfers presented
    axi_issue(1'b1, INT_PERIOD_ADDR, 32'h0000_0042, 4'hF, id_write);
    axi_issue(1'b0, INT_PERIOD_ADDR, 32'h0, 4'h0, id_read);
    while (transfers[id_write].issue_edge == NEVER) @(negedge clk);
    axi_mode = 2;
    repeat (40) @(negedge clk);
    axi_mode = 0;
    axi_wait(id_write);
    axi_wait(id_read);
    model_write(INT_PERIOD_ADDR, 32'h0000_0042, 4'hF);
    if (transfers[id_write].resp != OKAY || transfers[id_read].resp != OKAY || transfers[id_read].rdata !== 32'h0000_0042) begin
      fail($sformatf("INT_PERIOD after axi_phase was held low: 0x%08h resp %0d", transfers[id_read].rdata, transfers[id_read].resp));
    end

    // short run
    load_case("workload");
    kept = (expect_count > 3) ? 3 : expect_count;
    setup_case(1'b1);
    start_run();
    err_limit = kept;
    fork
      drive_pairs(1, (kept < expect_count) ? last_pair_of(kept) : pair_count);
      begin
        table_window(1'b1, 2);
        table_window(1'b0, 3);
      end
    join
    finish_outputs();
    check_read(PERIOD_COUNT_ADDR, "(after the short run)");
    check_read(LOCK_STATUS_ADDR, "(after the short run)");
    check_write(CTRL_ADDR, 32'h0);
    repeat (8) @(negedge clk);
    read_all_registers("(run stopped)");

    // RUN cleared in mid-period
    start_run();
    err_limit = 1;
    drive_pairs(1, last_pair_of(1) + 40);
    check_write(CTRL_ADDR, 32'h0);
    junk_on = 1'b1;
    fork
      drive_junk();
      begin
        repeat (200) @(negedge clk);
        read_global_registers("(run stopped in mid-period)");
        for (int c = 0; c < CHANNELS; c++) check_read(16'h100C + 16'(64 * c), "(run stopped in mid-period)");
        junk_on = 1'b0;
      end
    join
    if (err_count != 1) fail($sformatf("%0d merged errors in the run stopped during period 2, 1 expected", err_count));
    start_run();
    err_limit = kept;
    fork
      drive_pairs(1, (kept < expect_count) ? last_pair_of(kept) : pair_count);
      begin
        table_window(1'b1, 3);
        table_window(1'b0, 2);
      end
    join
    finish_outputs();
    check_read(PERIOD_COUNT_ADDR, "(after the run restarted)");
    for (int w = 0; w < 2; w++) begin
      for (int c = 1; c < 3; c++) begin
        if (table_waits[w][c] == 0) fail($sformatf("no table %s waited %0d cycles for the back end", (w == 1) ? "write" : "read", c));
      end
    end
  endtask

  // last pair of period k
  function automatic int last_pair_of(input int k);
    return k * current_period_pairs();
  endfunction

  // WATCHDOG
  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin : main
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("fail_limit=%d", fail_limit));
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    initial_reset();
    case (test_name)
      "workload": run_case("workload", 1'b1);
      "band_edges", "unlocked", "muted_sum", "saturation", "weak_locked", "fast_loop", "config_edges", "table_edges":
        run_case(test_name, 1'b0);
      "midperiod": begin
        run_case("midperiod", 1'b0);
        reset_between_cases();
        run_case("config_edges", 1'b0);
        reset_between_cases();
        test_run_edges();
      end
      "run_edges": test_run_edges();
      "status_edges": test_status_edges();
      "gaps": begin
        gap_limit = 6;
        run_case("workload", 1'b0);
      end
      "tables": begin
        test_tables();
        reset_between_cases();
        run_case("table_edges", 1'b0);
      end
      "resets": test_resets();
      "regs": begin
        test_regs();
        reset_between_cases();
        test_status_edges();
      end
      default: fail({"unknown test ", test_name});
    endcase
    repeat (4) @(negedge clk);
    if (write_id >= 0 || read_id >= 0 || write_queue.size() > 0 || read_queue.size() > 0) fail("AXI transfers left open");
    if (fail_count > 0) begin
      $display("BENCH FAIL %0d checks failed", fail_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
