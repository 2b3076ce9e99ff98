module chandalar_rxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_ref_pkg::*;
  import rxe_stimulus_pkg::*;

  typedef struct {
    int          tag;
    int          conn;
    int          psn;
    int          piece;
    int          generation;
    logic [1:0]  resp;
    bit          held;
    bit          aw_done;
    bit          w_done;
    int          aw_cycle;
    int          first_w_cycle;
    int          release_cycle;
  } burst_t;

  // ports

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  logic          ing_valid = 1'b0;
  wire           ing_ready;
  logic          ing_first = 1'b0;
  logic          ing_last = 1'b0;
  logic [1023:0] ing_data = '0;

  wire           axi_awvalid;
  logic          axi_awready = 1'b0;
  wire  [5:0]    axi_awid;
  wire  [63:0]   axi_awaddr;
  wire  [7:0]    axi_awlen;
  wire  [2:0]    axi_awsize;
  wire  [1:0]    axi_awburst;
  wire  [3:0]    axi_awcache;
  wire  [2:0]    axi_awprot;
  wire           axi_wvalid;
  logic          axi_wready = 1'b0;
  wire  [1023:0] axi_wdata;
  wire  [127:0]  axi_wstrb;
  wire           axi_wlast;
  logic          axi_bvalid = 1'b0;
  wire           axi_bready;
  logic [5:0]    axi_bid = '0;
  logic [1:0]    axi_bresp = '0;

  wire           atom_valid;
  logic          atom_ready = 1'b0;
  wire  [63:0]   atom_addr;
  wire  [63:0]   atom_operand;
  wire  [7:0]    atom_opcode;

  wire           evt_valid;
  logic          evt_ready = 1'b0;
  wire  [3:0]    evt_code;
  wire  [7:0]    evt_conn;
  wire  [23:0]   evt_psn;

  chandalar_rxe dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_first    (ing_first),
    .ing_last     (ing_last),
    .ing_data     (ing_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .atom_valid   (atom_valid),
    .atom_ready   (atom_ready),
    .atom_addr    (atom_addr),
    .atom_operand (atom_operand),
    .atom_opcode  (atom_opcode),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_code     (evt_code),
    .evt_conn     (evt_conn),
    .evt_psn      (evt_psn)
  );

  rxe_ref_model model = new();
  rxe_stimulus  stim;

  // run control

  string test_name = "";
  int    seed = 1;
  real   period_ns = 1.0;
  int    cycle = 0;
  int    watchdog_cycles = 20000;
  int    trace_from = -1;
  int    trace_to = -1;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    stim = new(model, seed);
  end

  initial begin
    #(0.1);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // a directed case names itself in every failure while it runs
  string case_name = "";

  function automatic void fail(string message);
    errors++;
    $error("%0d: %s%s", cycle, case_name == "" ? "" : {case_name, ": "}, message);
  endfunction

  // bench policies, set by each test

  int  ing_gap_percent = 0;
  int  awready_percent = 100;
  bit  awready_plan [$];         // taken ahead of awready_percent, one a cycle
  int  wready_percent = 100;
  int  atom_ready_percent = 100;
  int  evt_ready_percent = 100;
  int  b_valid_percent = 100;
  int  b_latency_min = 10;
  int  b_latency_max = 40;
  bit  b_random_order = 0;
  bit  b_hold_all = 0;
  bit  b_hold_conn [256];
  bit  b_hold_fragment [bit [31:0]];
  logic [1:0] b_error_fragment [bit [31:0]];
  logic [1:0] b_error_piece [bit [32:0]];
  int  b_delay_fragment [bit [31:0]];
  bit  bresp_noise = 0;
  int  bresp_noise_cycles = 0;
  int  bresp_noise_reset = 0;

  initial
    for (int i = 0; i < 256; i++)
      b_hold_conn[i] = 0;

  // reset and sweep tracking

  int  rst_low_count = 0;
  bit  reset_acted = 0;
  bit  sweep_running = 0;
  int  sweep_elapsed = 0;
  bit  sweep_held = 0;
  bit  quiet_required = 0;
  int  after_sweep = -1;
  bit  checking = 0;
  int  reset_release_cycle = 0;

  // ingress side

  bit    ing_presenting = 0;
  bit    ing_hold = 0;
  bit    ing_taken = 0;
  int    beats_accepted = 0;
  int    first_beat_cycle [bit [31:0]];
  int    last_beat_cycle = 0;
  int    stall_cycles = 0;
  int    window_wait = 0;
  int    window_wait_cycles = 0;
  int    open_taken_cycle [int];
  int    open_applied_cycle [int];

  // the last HEAD of each connection, or the PSN of its last open, as a packet pipeline keeps them
  // for its window. A HEAD taken while ing_ready has stayed low since the open's beat does not count.
  logic [23:0] port_head [256];

  // cycles of ing_ready low owed by the beats taken, checked while ready_check is set
  bit    ready_check = 0;
  int    ready_owed = 0;
  bit    ready_gap_at_last = 0;
  int    ready_checked = 0;

  // write side

  burst_t bursts [int];
  int     outstanding [$];
  int     aw_count = 0;
  int     w_burst = 0;
  int     w_first_cycle [int];
  bit     w_last_seen [int];
  bit     b_presenting = 0;
  int     b_burst = -1;
  int     latency_max = 0;
  int     latency_worst = -1;
  int     aw_lag_max = -1000000;
  int     w_beats_seen = 0;
  int     b_cycle [bit [31:0]];
  int     b_stall_cycles = 0;
  int     responses_total = 0;
  int     w_last_cycle = -1;

  // handshake log of a directed case
  bit     log_writes = 0;
  int     aw_log [$];
  int     w_log [$];
  int     w_log_latency [$];
  int     w_log_fragment [$];

  // atomic and event side

  int     atom_cycle [logic [63:0]];
  int     atom_seen [logic [63:0]];
  int     atomics_total = 0;
  int     events_total = 0;
  int     event_count [16];
  int     event_cycle [bit [35:0]];

  initial
    for (int i = 0; i < 16; i++)
      event_count[i] = 0;

  // previous cycle, for handshake stability

  logic          prev_awvalid = 0;
  logic          prev_awready = 0;
  logic [89:0]   prev_aw = '0;
  logic          prev_wvalid = 0;
  logic          prev_wready = 0;
  logic [1152:0] prev_w = '0;
  logic          prev_atom_valid = 0;
  logic          prev_atom_ready = 0;
  logic [135:0]  prev_atom = '0;
  logic          prev_evt_valid = 0;
  logic          prev_evt_ready = 0;
  logic [35:0]   prev_evt = '0;
  bit            prev_checking = 0;

  function automatic void bench_reset();
    model.reset();
    foreach (port_head[i])
      port_head[i] = '0;
    ing_taken = 0;
    bursts.delete();
    outstanding.delete();
    aw_count = 0;
    w_burst = 0;
    w_first_cycle.delete();
    w_last_seen.delete();
    b_presenting = 0;
    b_burst = -1;
    window_wait = 0;
  endfunction

  // sampling at the rising edge

  always @(posedge clk_core) begin
    cycle++;
    stim.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end

    if (rst_core_n !== 1'b1) begin
      if (rst_low_count == 0)
        bench_reset();
      rst_low_count++;
      if (rst_low_count >= 4)
        reset_acted = 1;
      quiet_required = rst_low_count >= 4;
      sweep_running = reset_acted;
      sweep_held = 0;
      sweep_elapsed = 0;
      after_sweep = -1;
      checking = 0;
    end else begin
      if (rst_low_count > 0)
        reset_release_cycle = cycle;
      rst_low_count = 0;
      checking = reset_acted;
      if (sweep_running) begin
        quiet_required = 1;
        if (test_mode === 1'b0)
          sweep_elapsed++;
        else
          sweep_held = 1;
        if (sweep_elapsed >= 256) begin
          sweep_running = 0;
          after_sweep = 0;
        end
      end else begin
        quiet_required = 0;
      end
    end

    if (quiet_required) begin
      if (ing_ready !== 1'b0 || axi_bready !== 1'b0)
        fail($sformatf("ing_ready %b axi_bready %b in reset or sweep", ing_ready, axi_bready));
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || atom_valid !== 1'b0 || evt_valid !== 1'b0)
        fail($sformatf("valid output in reset or sweep: aw %b w %b atom %b evt %b",
                       axi_awvalid, axi_wvalid, atom_valid, evt_valid));
    end

    if (after_sweep >= 0 && !quiet_required) begin
      if (ing_ready === 1'b1) begin
        $display("ing_ready rose %0d cycles after rst_core_n was released%s", cycle - reset_release_cycle,
                 ing_valid ? ", with a beat waiting" : "");
        if (!sweep_held && cycle - reset_release_cycle != 260)
          fail($sformatf("ing_ready rose %0d cycles after rst_core_n was released, not 260", cycle - reset_release_cycle));
        after_sweep = -1;
      end else if (++after_sweep > 16) begin
        fail("ing_ready still low 16 cycles after the sweep");
        after_sweep = -1;
      end
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("%0d rst %b ing %b%b %b%b psn %0d | aw %b%b id %0d addr %h len %0d | w %b%b last %b strb %h | b %b%b id %0d %0d | atom %b%b %h | evt %b%b %0d %0d %0d",
               cycle, rst_core_n, ing_valid, ing_ready, ing_first, ing_last, ing_data[39:16],
               axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_awlen,
               axi_wvalid, axi_wready, axi_wlast, axi_wstrb, axi_bvalid, axi_bready, axi_bid, axi_bresp,
               atom_valid, atom_ready, atom_operand, evt_valid, evt_ready, evt_code, evt_conn, evt_psn);

    if (checking && !quiet_required)
      sample_ports();

    prev_checking = checking && !quiet_required;
    prev_awvalid = axi_awvalid;
    prev_awready = axi_awready;
    prev_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
    prev_wvalid = axi_wvalid;
    prev_wready = axi_wready;
    prev_w = {axi_wdata, axi_wstrb, axi_wlast};
    prev_atom_valid = atom_valid;
    prev_atom_ready = atom_ready;
    prev_atom = {atom_addr, atom_operand, atom_opcode};
    prev_evt_valid = evt_valid;
    prev_evt_ready = evt_ready;
    prev_evt = {evt_code, evt_conn, evt_psn};
  end

  function automatic void sample_ports();
    int opening;
    if ($isunknown({ing_ready, axi_awvalid, axi_wvalid, axi_bready, atom_valid, evt_valid}))
      fail("control output unknown after reset");

    // stability of held transfers
    if (prev_checking) begin
      if (prev_awvalid && !prev_awready &&
          (axi_awvalid !== 1'b1 || prev_aw !== {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
        fail($sformatf("AW changed or dropped before its handshake: valid %b, %h now %h", axi_awvalid, prev_aw,
                       {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}));
      if (prev_wvalid && !prev_wready && (axi_wvalid !== 1'b1 || prev_w !== {axi_wdata, axi_wstrb, axi_wlast}))
        fail($sformatf("W changed or dropped before its handshake: valid %b, strb %h last %b now strb %h last %b",
                       axi_wvalid, prev_w[128:1], prev_w[0], axi_wstrb, axi_wlast));
      if (prev_atom_valid && !prev_atom_ready &&
          (atom_valid !== 1'b1 || prev_atom !== {atom_addr, atom_operand, atom_opcode}))
        fail("atomic request changed or dropped before its handshake");
      if (prev_evt_valid && !prev_evt_ready && (evt_valid !== 1'b1 || prev_evt !== {evt_code, evt_conn, evt_psn}))
        fail("event changed or dropped before its handshake");
    end

    opening = model.open_conn;
    model.ready_sample(ing_ready, cycle);
    if (opening >= 0 && model.open_conn < 0)
      open_applied_cycle[opening] = cycle;

    // a response taken at the same edge as an open is ahead of it
    if (axi_bvalid && !axi_bready)
      b_stall_cycles++;
    if (axi_bvalid && axi_bready === 1'b1)
      accept_b();

    // ingress
    if (ready_check) begin
      if (ing_ready !== (ready_owed == 0))
        fail($sformatf("ing_ready %b with %0d missing slots owed", ing_ready, ready_owed));
      ready_checked++;
    end
    if (ready_owed > 0)
      ready_owed--;
    if (ing_valid && ing_ready === 1'b1)
      ready_owed = slots_missing(ing_data, ing_first, ing_last);
    if (ing_valid && !ing_ready)
      stall_cycles++;
    if (ing_valid && ing_ready === 1'b1) begin
      ing_taken = 1;
      beats_accepted++;
      last_beat_cycle = cycle;
      if (ing_first && (ing_data[7:0] == OP_PUT || ing_data[7:0] == OP_PUT_SIGNAL))
        first_beat_cycle[{ing_data[15:8], ing_data[39:16]}] = cycle;
      if (ing_first && ing_data[7:0] == OP_PUT_SIGNAL)
        stim.signal_taken();
      if (ing_first && ing_data[7:0] == OP_CFG_OPEN) begin
        open_taken_cycle[ing_data[15:8]] = cycle;
        port_head[ing_data[15:8]] = ing_data[39:16];
      end
      model.ingress_beat(ing_data, ing_first, ing_last, cycle);
    end

    // a W beat may be presented no earlier than the AW of its burst
    if (axi_wvalid === 1'b1 && w_burst >= aw_count + (axi_awvalid === 1'b1 ? 1 : 0))
      fail($sformatf("W beat of burst %0d presented before its AW", w_burst));
    if (axi_awvalid === 1'b1 && axi_awready)
      accept_aw();
    if (axi_wvalid === 1'b1 && axi_wready)
      accept_w();

    // atomic requests
    if (atom_valid === 1'b1 && atom_ready) begin
      string reason;
      if ($isunknown({atom_addr, atom_operand, atom_opcode}))
        fail("atomic request with unknown bits");
      if (atom_addr[2:0] !== 3'b000)
        fail($sformatf("atomic addr %h operand %h is not 8-byte aligned", atom_addr, atom_operand));
      reason = model.atomic_seen(atom_addr, atom_operand, atom_opcode, cycle);
      if (reason != "")
        fail($sformatf("atomic addr %h operand %h opcode %h: %s", atom_addr, atom_operand, atom_opcode, reason));
      atom_cycle[atom_operand] = cycle;
      atom_seen[atom_operand] = atom_seen.exists(atom_operand) ? atom_seen[atom_operand] + 1 : 1;
      atomics_total++;
    end

    // events
    if (evt_valid === 1'b1 && evt_ready) begin
      if ($isunknown({evt_code, evt_conn, evt_psn}))
        fail("event with unknown bits");
      if (evt_code == EV_HEAD) begin
        string reason;
        if (evt_conn != model.open_conn)
          port_head[evt_conn] = evt_psn;
        reason = model.head_seen(evt_conn, evt_psn, cycle);
        if (reason != "")
          fail($sformatf("HEAD conn %0d psn %0d %s", evt_conn, evt_psn, reason));
      end else if (!model.event_seen(evt_code, evt_conn, evt_psn, cycle)) begin
        fail($sformatf("unexpected event code %0d conn %0d psn %0d%s", evt_code, evt_conn, evt_psn,
                       evt_code == EV_OVERFLOW ? model.overflow_note(evt_conn, evt_psn) : ""));
      end
      event_cycle[{evt_code, evt_conn, evt_psn}] = cycle;
      events_total++;
      event_count[evt_code]++;
    end
  endfunction

  // cycles of ing_ready low after a taken beat
  function automatic int slots_missing(logic [1023:0] data, logic first, logic last);
    logic [7:0]  opcode;
    logic [47:0] addr;
    int          length;
    bit          put;
    bit          split;
    bit          cross_page;
    bit          flag_lookup;
    bit          late_line;
    if (!first)
      return last && ready_gap_at_last ? 1 : 0;
    opcode = data[7:0];
    addr = data[95:48];
    length = int'(data[108:96]);
    if (opcode == OP_CFG_KEY)
      return 1;
    put = (opcode == OP_PUT || opcode == OP_PUT_SIGNAL) && length >= 1 && length <= 4096;
    if (!put) begin
      ready_gap_at_last = 0;
      return 0;
    end
    split = int'(addr[11:0]) + length > 4096;
    cross_page = split && addr[15:12] == 4'hf;
    flag_lookup = opcode == OP_PUT_SIGNAL && data[175:144] != addr[47:16];
    late_line = ((length + 31) % 128) + ((int'(addr[6:0]) + 96) % 128) >= 128;
    ready_gap_at_last = late_line;
    if (last)
      return cross_page && flag_lookup ? 2 : (split || flag_lookup || late_line ? 1 : 0);
    return cross_page && flag_lookup ? 1 : 0;
  endfunction

  function automatic void accept_aw();
    aw_expect_t expected;
    burst_t burst;
    bit [31:0] key;
    if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
      fail("AW with unknown bits");
    if (model.aw_queue.size() == 0) begin
      fail($sformatf("unexpected AW id %0d addr %h len %0d", axi_awid, axi_awaddr, axi_awlen));
      return;
    end
    // a fragment left open by a fault is written when its AW comes next, and dropped otherwise
    while (model.aw_queue.size() > 0 && model.fragments[model.aw_queue[0].fragment].undecided) begin
      expected = model.aw_queue[0];
      model.resolve(expected.fragment, axi_awaddr === expected.addr && axi_awlen === expected.len, cycle);
    end
    if (model.aw_queue.size() == 0) begin
      fail($sformatf("unexpected AW id %0d addr %h len %0d", axi_awid, axi_awaddr, axi_awlen));
      return;
    end
    expected = model.aw_queue[0];
    if (axi_awaddr !== expected.addr || axi_awlen !== expected.len || axi_awsize !== 3'd7 ||
        axi_awburst !== 2'd1 || axi_awcache !== 4'b0011 || axi_awprot !== 3'b010)
      fail($sformatf("AW mismatch: addr %h len %0d size %0d burst %0d cache %b prot %b, expected addr %h len %0d (conn %0d psn %0d piece %0d)",
                     axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
                     expected.addr, expected.len, model.fragments[expected.fragment].conn,
                     model.fragments[expected.fragment].psn, expected.piece));
    model.aw_bind(axi_awid, cycle);
    burst.tag = axi_awid;
    burst.conn = model.fragments[expected.fragment].conn;
    burst.psn = model.fragments[expected.fragment].psn;
    burst.piece = expected.piece;
    burst.generation = model.fragments[expected.fragment].generation;
    key = {burst.conn[7:0], burst.psn[23:0]};
    burst.resp = b_error_fragment.exists(key) ? b_error_fragment[key] : 2'b00;
    if (b_error_piece.exists({expected.piece[0], key}))
      burst.resp = b_error_piece[{expected.piece[0], key}];
    burst.held = b_hold_fragment.exists(key);
    burst.aw_done = 1;
    burst.w_done = w_last_seen.exists(aw_count);
    burst.aw_cycle = cycle;
    burst.first_w_cycle = w_first_cycle.exists(aw_count) ? w_first_cycle[aw_count] : -1;
    burst.release_cycle = cycle + response_delay(key);
    if (burst.first_w_cycle >= 0 && cycle - burst.first_w_cycle > aw_lag_max)
      aw_lag_max = cycle - burst.first_w_cycle;
    bursts[aw_count] = burst;
    outstanding.push_back(aw_count);
    aw_count++;
    if (log_writes)
      aw_log.push_back(cycle);
  endfunction

  function automatic void accept_w();
    w_expect_t expected;
    if ($isunknown({axi_wstrb, axi_wlast}))
      fail("W with unknown strobes or last");
    if (!w_first_cycle.exists(w_burst)) begin
      w_first_cycle[w_burst] = cycle;
      if (bursts.exists(w_burst)) begin
        bursts[w_burst].first_w_cycle = cycle;
        if (bursts[w_burst].aw_cycle - cycle > aw_lag_max)
          aw_lag_max = bursts[w_burst].aw_cycle - cycle;
      end
    end
    w_beats_seen++;
    if (model.w_queue.size() == 0) begin
      fail($sformatf("unexpected W beat strb %h last %b", axi_wstrb, axi_wlast));
      return;
    end
    expected = model.w_queue.pop_front();
    if (axi_wstrb !== expected.strb || axi_wlast !== expected.last)
      fail($sformatf("W strobes or last mismatch in burst %0d (conn %0d psn %0d): strb %h last %b, expected strb %h last %b",
                     w_burst, model.fragments[expected.fragment].conn, model.fragments[expected.fragment].psn,
                     axi_wstrb, axi_wlast, expected.strb, expected.last));
    for (int lane = 0; lane < 128; lane++)
      if (expected.strb[lane] && axi_wdata[8 * lane +: 8] !== expected.data[8 * lane +: 8]) begin
        fail($sformatf("W data mismatch in burst %0d (conn %0d psn %0d) lane %0d: %h, expected %h",
                       w_burst, model.fragments[expected.fragment].conn, model.fragments[expected.fragment].psn,
                       lane, axi_wdata[8 * lane +: 8], expected.data[8 * lane +: 8]));
        break;
      end
    if (cycle - expected.in_cycle > latency_max) begin
      latency_max = cycle - expected.in_cycle;
      latency_worst = expected.fragment;
    end
    if (log_writes) begin
      w_log.push_back(cycle);
      w_log_latency.push_back(cycle - expected.in_cycle);
      w_log_fragment.push_back(expected.fragment);
    end
    if (axi_wlast) begin
      w_last_seen[w_burst] = 1;
      w_last_cycle = cycle;
      if (bursts.exists(w_burst)) begin
        bursts[w_burst].w_done = 1;
        bursts[w_burst].release_cycle = cycle + response_delay({bursts[w_burst].conn[7:0], bursts[w_burst].psn[23:0]});
      end
      w_burst++;
    end
  endfunction

  function automatic int response_delay(bit [31:0] key);
    if (b_delay_fragment.exists(key))
      return b_delay_fragment[key];
    return stim.random_range(b_latency_min, b_latency_max);
  endfunction

  function automatic void accept_b();
    burst_t burst;
    burst = bursts[b_burst];
    b_cycle[{burst.conn[7:0], burst.psn[23:0]}] = cycle;
    responses_total++;
    if (test_mode === 1'b1)
      model.response_lost(burst.tag);
    else
      model.b_response(burst.tag, burst.resp, cycle);
    foreach (outstanding[i])
      if (outstanding[i] == b_burst) begin
        outstanding.delete(i);
        break;
      end
    bursts.delete(b_burst);
    b_presenting = 0;
    b_burst = -1;
  endfunction

  // driving at the falling edge

  always @(negedge clk_core) begin
    if (ing_taken) begin
      void'(stim.queue.pop_front());
      ing_taken = 0;
      ing_presenting = 0;
    end
    if (!ing_presenting && !ing_hold && stim.queue.size() > 0 && offer_allowed(stim.queue[0]) && !stim.chance(ing_gap_percent))
      ing_presenting = 1;
    ing_valid = ing_presenting;
    if (ing_presenting) begin
      ing_data = stim.queue[0].data;
      ing_first = stim.queue[0].first;
      ing_last = stim.queue[0].last;
    end

    if (awready_plan.size() > 0)
      axi_awready = awready_plan.pop_front();
    else
      axi_awready = stim.chance(awready_percent);
    axi_wready = stim.chance(wready_percent);
    atom_ready = stim.chance(atom_ready_percent);
    evt_ready = stim.chance(evt_ready_percent);

    if (!b_presenting && checking && stim.chance(b_valid_percent))
      choose_response();
    axi_bvalid = b_presenting;
    if (b_presenting) begin
      axi_bid = 6'(bursts[b_burst].tag);
      axi_bresp = bursts[b_burst].resp;
    end else if (bresp_noise) begin
      // bit 0 unknown or changing in every cycle without a response
      axi_bresp[0] = cycle[0] ? 1'bx : cycle[1];
      bresp_noise_cycles++;
      if (rst_core_n !== 1'b1 || quiet_required)
        bresp_noise_reset++;
    end
  end

  // A put is offered only below the last reported head of its connection
  // plus the window, unless the stimulus breaks the rule on purpose.
  function automatic bit offer_allowed(beat_t beat);
    int conn;
    logic [23:0] psn;
    if (!beat.first || beat.beyond_window || (beat.data[7:0] != OP_PUT && beat.data[7:0] != OP_PUT_SIGNAL))
      return 1;
    conn = beat.data[15:8];
    psn = beat.data[39:16];
    if (model.window_allows(conn, psn)) begin
      window_wait = 0;
      return 1;
    end
    window_wait_cycles++;
    if (++window_wait == 2000)
      fail($sformatf("put of conn %0d psn %0d held 2000 cycles by the window: last report %0d, head %0d",
                     conn, psn, model.reported_head[conn], model.head[conn]));
    return 0;
  endfunction

  function automatic void choose_response();
    int best;
    int candidates [$];
    if (b_hold_all)
      return;
    foreach (outstanding[i]) begin
      burst_t burst;
      burst = bursts[outstanding[i]];
      if (burst.aw_done && burst.w_done && !burst.held && !b_hold_conn[burst.conn] &&
          cycle >= burst.release_cycle &&
          model.response_allowed(burst.tag, burst.resp, cycle))
        candidates.push_back(outstanding[i]);
    end
    if (candidates.size() == 0)
      return;
    best = candidates[0];
    if (b_random_order)
      best = candidates[stim.random_range(0, candidates.size() - 1)];
    b_presenting = 1;
    b_burst = best;
  endfunction

  // stimulus

  task automatic configure(int connections, bit wrap = 0);
    stim.configure(connections, wrap);
    wait_ingress();
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ingress();
    while (stim.queue.size() > 0 || ing_presenting)
      @(negedge clk_core);
  endtask

  function automatic int responses_due();
    int count;
    count = 0;
    foreach (outstanding[i])
      if (!bursts[outstanding[i]].held && !b_hold_conn[bursts[outstanding[i]].conn])
        count++;
    return count;
  endfunction

  // Waits until every predicted transfer has been seen and every response
  // that is not held has been returned.
  task automatic wait_quiet(int extra = 20, int limit = 4000);
    int start;
    wait_ingress();
    start = cycle;
    while (!model.idle() || (!b_hold_all && responses_due() > 0) ||
           ((model.events_outstanding() > model.lost_total || model.heads_unreported() > 0) && cycle - start < 300)) begin
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d AW, %0d W, %0d atomics, %0d responses, %0d events outstanding",
                       limit, model.aw_queue.size(), model.w_queue.size(), model.released.size(),
                       responses_due(), model.events_outstanding()));
        break;
      end
      @(negedge clk_core);
    end
    wait_cycles(extra);
  endtask

  task automatic apply_reset(int length, int test_mode_cycles = 0);
    @(negedge clk_core);
    rst_core_n = 0;
    stim.flush();
    ing_presenting = 0;
    ing_valid = 0;
    if (test_mode_cycles > 0)
      test_mode = 1;
    wait_cycles(length);
    rst_core_n = 1;
    if (test_mode_cycles > 0) begin
      wait_cycles(test_mode_cycles);
      test_mode = 0;
    end
  endtask

  task automatic release_fragment(int conn, int psn, int piece = -1, int generation = -1);
    bit [31:0] key;
    key = {conn[7:0], psn[23:0]};
    if (b_hold_fragment.exists(key))
      b_hold_fragment.delete(key);
    foreach (outstanding[i]) begin
      int index;
      index = outstanding[i];
      if (bursts[index].conn == conn && bursts[index].psn == psn &&
          (piece < 0 || bursts[index].piece == piece) &&
          (generation < 0 || bursts[index].generation == generation))
        bursts[index].held = 0;
    end
  endtask

  task automatic wait_atomic(logic [63:0] operand, int limit = 2000);
    int start;
    start = cycle;
    while (!atom_cycle.exists(operand) && cycle - start < limit)
      @(negedge clk_core);
    if (!atom_cycle.exists(operand))
      fail($sformatf("atomic with operand %h not seen", operand));
  endtask

  // final checks

  // the end-of-run checks, also taken before a reset inside a run
  task automatic drain_checks();
    int unmatched;
    int optional;
    b_hold_all = 0;
    for (int i = 0; i < 256; i++)
      b_hold_conn[i] = 0;
    foreach (outstanding[i])
      bursts[outstanding[i]].held = 0;
    atom_ready_percent = 100;
    evt_ready_percent = 100;
    wait_quiet(50);
    wait_reports(500);
    if (model.aw_queue.size() != 0 || model.w_queue.size() != 0)
      fail($sformatf("%0d AW and %0d W beats predicted but not seen", model.aw_queue.size(), model.w_queue.size()));
    if (model.released.size() != 0)
      fail($sformatf("%0d atomics released by the model but not seen", model.released.size()));
    if (outstanding.size() != 0)
      fail($sformatf("%0d writes still without a response", outstanding.size()));
    if (model.overflow_outstanding() != 0)
      fail($sformatf("%0d OVERFLOW events not seen", model.overflow_outstanding()));
    unmatched = model.events_outstanding();
    optional = model.optional_outstanding();
    if (model.lost_total < unmatched || model.lost_total > unmatched + optional) begin
      foreach (model.events[i])
        if (!model.events[i].matched)
          $display("missing event code %0d conn %0d psn %0d%s", model.events[i].code, model.events[i].conn,
                   model.events[i].psn, model.events[i].optional ? " (optional)" : "");
      fail($sformatf("%0d events missing, %0d optional, but LOST events count %0d", unmatched, optional, model.lost_total));
    end
    if (model.guard_errors != 0)
      fail("the stimulus raced the block");
    if (model.undecided_count() != 0)
      fail($sformatf("%0d fragments neither written nor dropped", model.undecided_count()));
  endtask

  task automatic finish_run();
    drain_checks();
    $display("run %s: %0d cycles, %0d beats in, %0d W beats, %0d atomics, %0d events (%0d lost, %0d HEAD), %0d cycles held by the window",
             test_name, cycle, beats_accepted, w_beats_seen, atomics_total, events_total, model.lost_total,
             model.head_events, window_wait_cycles);
  endtask

  // every healthy connection's last report equals its head
  task automatic wait_reports(int limit);
    int start;
    start = cycle;
    while (model.heads_unreported() > 0 && cycle - start < limit)
      @(negedge clk_core);
    for (int conn = 0; conn < 256; conn++)
      if (!model.error[conn] && model.reported_head[conn] != model.head[conn])
        fail($sformatf("conn %0d has head %0d but its last HEAD reports %0d", conn, model.head[conn],
                       model.reported_head[conn]));
  endtask

  function automatic void hold_fragment(int conn, int psn);
    b_hold_fragment[{conn[7:0], psn[23:0]}] = 1;
  endfunction

  function automatic int fragment_start(int conn, int psn);
    bit [31:0] key;
    key = {conn[7:0], psn[23:0]};
    return first_beat_cycle.exists(key) ? first_beat_cycle[key] : -1;
  endfunction

  function automatic int event_at(int code, int conn, logic [23:0] psn);
    bit [35:0] key;
    key = {4'(code), 8'(conn), psn};
    return event_cycle.exists(key) ? event_cycle[key] : -1;
  endfunction

  task automatic wait_open_applied();
    while (model.open_conn >= 0)
      @(negedge clk_core);
  endtask

  task automatic wait_response(int conn, int psn, int limit = 2000);
    int start;
    start = cycle;
    while (!b_cycle.exists({conn[7:0], psn[23:0]}) && cycle - start < limit)
      @(negedge clk_core);
    if (!b_cycle.exists({conn[7:0], psn[23:0]}))
      fail($sformatf("no response for conn %0d psn %0d", conn, psn));
  endtask

  // sustained 4 KiB put-with-signals over sixteen connections
  task automatic test_workload();
    int count;
    int start_conn;
    int start_psn;
    int beats;
    real gbps;
    count = 160;
    watchdog_cycles = 12000;
    b_latency_min = 200;
    b_latency_max = 400;
    b_random_order = 1;
    apply_reset(16);
    configure(16);

    for (int i = 0; i < count; i++) begin
      int conn;
      int block;
      conn = i % 16;
      block = (i * 7) % (MAPPED_PAGES * 16);
      while (stim.queue.size() > 66)
        @(negedge clk_core);
      if (i == 8) begin
        start_conn = conn;
        start_psn = stim.next_psn[conn];
      end
      void'(stim.put(conn, page_addr(block / 16, (block % 16) * 4096), 4096, stim.signal_fits(conn)));
    end
    wait_ingress();

    // the window opens with the ninth fragment, once the pipeline is full
    if (fragment_start(start_conn, start_psn) < 0)
      fail("the measured window has no start");
    beats = (count - 8) * beats_for(4096);
    gbps = real'(beats) * 1024.0 /
           (real'(last_beat_cycle - fragment_start(start_conn, start_psn) + 1) * period_ns);
    wait_quiet(50);
    if (atomics_total != model.signals_armed)
      fail($sformatf("%0d signals armed but %0d atomics", model.signals_armed, atomics_total));
    $display("FIGURE ingress_gbps %0.1f", gbps);
    if (gbps < 1020.0)
      fail($sformatf("ingress rate %0.1f Gb/s below its target of 1020", gbps));
  endtask

  // west pins to east pins without backpressure
  task automatic test_latency();
    int stalls;
    real rate_in_page;
    real rate_other_page;
    watchdog_cycles = 12000;
    b_latency_min = 20;
    b_latency_max = 40;
    apply_reset(16);
    configure(32);

    // single-beat page-crossing put-with-signal with its flag in a third page, then a 4 KiB put
    void'(stim.put(1, page_addr(0, 16'hffd0), 96, 1, 0, page_addr(5, 16'h0100)));
    void'(stim.put(2, page_addr(2, 0), 4096));

    // a line below offset 32 completed after the last beat, then single beats
    void'(stim.put(3, page_addr(3, 0), 200));
    for (int k = 0; k < 4; k++)
      void'(stim.put(4, page_addr(3, 16'h1000 + 32 + 128 * k), 96));
    void'(stim.put(3, page_addr(3, 16'h2000 + 8), 120));
    void'(stim.put(4, page_addr(3, 16'h3000 + 32), 96));

    // 4 KiB puts at awkward offsets, one split at 4 KiB
    void'(stim.put(5, page_addr(6, 0), 4096));
    void'(stim.put(5, page_addr(6, 16'h1000 + 31), 4096));
    void'(stim.put(5, page_addr(7, 32), 4096));
    void'(stim.put(5, page_addr(7, 16'h2000 + 33), 4096));
    void'(stim.put(5, page_addr(8, 127), 4096));
    void'(stim.put(5, page_addr(8, 16'h4f80), 4096));
    wait_quiet();

    // aligned single-beat puts enter one per cycle
    stalls = stall_cycles;
    for (int k = 0; k < 32; k++)
      void'(stim.put(6, page_addr(12, 32 + 128 * k), 96));
    wait_ingress();
    if (stall_cycles != stalls)
      fail($sformatf("aligned single-beat puts stalled %0d cycles", stall_cycles - stalls));
    wait_quiet();

    // single-beat put-with-signals with the flag in the payload page, then in another page
    for (int conn = 8; conn < 24; conn++)
      void'(stim.put(conn, page_addr(13, 32 + 128 * conn), 96, 1));
    wait_ingress();
    rate_in_page = 16.0 / real'(last_beat_cycle - fragment_start(8, stim.next_psn[8] - 1) + 1);
    wait_quiet();
    for (int conn = 8; conn < 24; conn++)
      void'(stim.put(conn, page_addr(13, 16'h4000 + 32 + 128 * conn), 96, 1, 0, page_addr(14, 8 * conn)));
    wait_ingress();
    rate_other_page = 16.0 / real'(last_beat_cycle - fragment_start(8, stim.next_psn[8] - 1) + 1);
    $display("single-beat put-with-signal rate: %0.2f per cycle with the flag in the page, %0.2f with it outside",
             rate_in_page, rate_other_page);
    if (rate_in_page < 0.5 || rate_other_page < 0.5)
      fail("single-beat put-with-signals entered below half rate");
    wait_quiet();

    // ing_ready cycle by cycle for every kind of missing slot
    ready_check = 1;
    for (int offset = 0; offset < 128; offset += 13) begin
      void'(stim.put(28, page_addr(15, 16'h0400 + offset), 1 + (offset * 7) % 96));
      void'(stim.put(28, page_addr(15, 16'h0800 + offset), 96 + offset));
      void'(stim.put(29, page_addr(15, 16'h1000 + offset), 300 + 29 * offset));
    end
    void'(stim.put(28, page_addr(15, 16'h1fc0), 96));
    void'(stim.put(29, page_addr(16, 16'hffc0), 96, 1, 0, page_addr(18, 64)));
    void'(stim.put(30, page_addr(15, 16'h3000 + 32), 96, 1, 0, page_addr(17, 32)));
    void'(stim.put(28, page_addr(15, 16'h2f00), 1000));
    void'(stim.put(29, page_addr(17, 16'hfe00), 1500, 1, 0, page_addr(19, 64)));
    void'(stim.put(30, page_addr(17, 16'h4000 + 32), 96, 1));
    stim.send_key(5, REGION, 64'h1000, 1, 1, 1);
    stim.send_page(1, page_addr(47), phys_page(47), 1);
    void'(stim.put(29, page_addr(18, 16'hfff0), 32));
    void'(stim.put(30, page_addr(18, 16'h5000 + 32), 96, 1, 0, page_addr(19, 96)));
    wait_ingress();
    ready_check = 0;
    $display("ing_ready checked in %0d cycles", ready_checked);
    wait_quiet();

    // a random mix, back to back
    for (int i = 0; i < 40; i++) begin
      int length;
      int offset;
      length = stim.chance(50) ? stim.random_range(1, 300) : stim.random_range(301, 4096);
      offset = stim.random_range(0, 65536 - length);
      void'(stim.put(24 + i % 4, page_addr(16 + i % 24, offset), length, stim.chance(30) && stim.signal_fits(24 + i % 4)));
    end
    wait_quiet();

    if (latency_worst < 0 || aw_lag_max < -1000)
      fail("no W beat or burst was measured");
    else
      $display("longest latency in conn %0d psn %0d", model.fragments[latency_worst].conn,
               model.fragments[latency_worst].psn);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE aw_lag_cycles %0d", aw_lag_max);
    if (latency_max > 8)
      fail($sformatf("latency of %0d cycles above its target of 8", latency_max));
    if (aw_lag_max > 0)
      fail($sformatf("AW %0d cycles after the first W beat of its burst", aw_lag_max));

    drain_checks();
    test_aw_queue();
    drain_checks();
    test_aw_queue_backpressure();
  endtask

  // completions of one connection, one per cycle
  task automatic test_completions();
    logic [63:0] single;
    logic [63:0] burst_signal;
    logic [63:0] queued [9];
    int single_latency;
    int burst_latency;
    int stalls;
    int gap;
    real interval;
    watchdog_cycles = 8000;
    b_latency_min = 0;
    b_latency_max = 0;
    apply_reset(16);
    configure(16);
    stim.send_open(0, 0);

    // one response alone: the release latency
    b_hold_conn[0] = 1;
    for (int k = 0; k < 32; k++)
      void'(stim.put(0, page_addr(1, 32 + 128 * k), 96));
    single = stim.put(0, page_addr(1, 32 + 128 * 32), 96, 1);
    wait_quiet();
    foreach (outstanding[i])
      if (bursts[outstanding[i]].psn == 32)
        bursts[outstanding[i]].held = 1;
    b_hold_conn[0] = 0;
    wait_quiet();
    release_fragment(0, 32);
    wait_atomic(single);
    single_latency = atom_cycle[single] - b_cycle[{8'd0, 24'd32}];

    // 33 responses back to back
    b_hold_conn[0] = 1;
    for (int k = 0; k < 32; k++)
      void'(stim.put(0, page_addr(2, 32 + 128 * k), 96));
    burst_signal = stim.put(0, page_addr(2, 32 + 128 * 32), 96, 1);
    wait_quiet();
    stalls = b_stall_cycles;
    b_hold_conn[0] = 0;
    wait_atomic(burst_signal);
    burst_latency = atom_cycle[burst_signal] - b_cycle[{8'd0, 24'd33}];
    interval = real'(burst_latency - single_latency) / 32.0;
    $display("release %0d cycles after one response, %0d after the first of 33 responses taking %0d cycles; response stalls %0d",
             single_latency, burst_latency, b_cycle[{8'd0, 24'd65}] - b_cycle[{8'd0, 24'd33}] + 1,
             b_stall_cycles - stalls);
    wait_quiet();

    // the same while other connections arm signals through the burst
    b_hold_conn[0] = 1;
    for (int k = 0; k < 32; k++)
      void'(stim.put(0, page_addr(3, 32 + 128 * k), 96));
    burst_signal = stim.put(0, page_addr(3, 32 + 128 * 32), 96, 1);
    wait_quiet();
    stalls = b_stall_cycles;
    b_hold_conn[0] = 0;
    for (int conn = 1; conn <= 8; conn++) begin
      void'(stim.put(conn, page_addr(4, 32 + 128 * conn), 96, 1));
      wait_cycles(4);
    end
    wait_atomic(burst_signal);
    burst_latency = atom_cycle[burst_signal] - b_cycle[{8'd0, 24'd66}];
    if (real'(burst_latency - single_latency) / 32.0 > interval)
      interval = real'(burst_latency - single_latency) / 32.0;
    $display("with arms interleaved: release %0d cycles after the first of 33 responses taking %0d cycles; response stalls %0d",
             burst_latency, b_cycle[{8'd0, 24'd98}] - b_cycle[{8'd0, 24'd66}] + 1, b_stall_cycles - stalls);
    wait_quiet();

    // a table entry and a full overflow queue on one connection, answered back to back
    b_hold_conn[9] = 1;
    for (int k = 0; k < 9; k++)
      queued[k] = stim.put(9, page_addr(5, 32 + 128 * k), 96, 1);
    wait_quiet();
    b_hold_conn[9] = 0;
    wait_quiet();
    gap = 0;
    for (int k = 1; k < 9; k++)
      if (atom_cycle[queued[k]] - atom_cycle[queued[k - 1]] > gap)
        gap = atom_cycle[queued[k]] - atom_cycle[queued[k - 1]];
    $display("nine signals of one connection left at most %0d cycles apart", gap);

    // two responses of one connection whose slots lie one to six apart, so that the second
    // reads the head row before, on and after the edge of the first one's write
    for (int gap = 1; gap <= 6; gap++) begin
      logic [23:0] psn;
      logic [63:0] operand;
      psn = stim.next_psn[12];
      hold_fragment(12, psn);
      hold_fragment(12, psn + 24'd1);
      void'(stim.put(12, page_addr(7, 128 * gap), 96));
      operand = stim.put(12, page_addr(7, 4096 + 128 * gap), 96, 1);
      wait_quiet();
      wait_cycles(40);
      release_fragment(12, psn);
      wait_cycles(gap);
      release_fragment(12, psn + 1);
      wait_atomic(operand, 400);
    end

    // the two connections of one head row, answered alternately in adjacent slots, so that each
    // row write lands while the other half's update is in flight
    for (int pair = 10; pair <= 14; pair += 4) begin
      logic [63:0] last_signal [2];
      b_hold_conn[pair] = 1;
      b_hold_conn[pair + 1] = 1;
      for (int k = 0; k < 12; k++)
        for (int half = 0; half < 2; half++) begin
          logic [63:0] operand;
          operand = stim.put(pair + half, page_addr(5 + half, 16'h4000 + 128 * k), 96, k == 11);
          if (k == 11)
            last_signal[half] = operand;
        end
      wait_quiet();
      b_hold_conn[pair] = 0;
      b_hold_conn[pair + 1] = 0;
      wait_atomic(last_signal[0]);
      wait_atomic(last_signal[1]);

      // a later signal on each half, answered alone, works from the head that the row now holds
      for (int half = 0; half < 2; half++) begin
        logic [63:0] operand;
        operand = stim.put(pair + half, page_addr(5 + half, 16'h4000 + 128 * 12), 96, 1);
        wait_atomic(operand, 400);
      end
    end

    $display("FIGURE completion_interval_cycles %0.2f", interval);
    if (interval > 1.0)
      fail($sformatf("completion interval %0.2f cycles above its target of 1", interval));

    marked_reports();
    drain_checks();
    test_release_rate();
  endtask

  // Heads that advance while the event queue is full are marked and reported
  // later. Each pass completes puts on connections spread over the slot range,
  // in an order that is not the slot order, so the report pointer wraps.
  task automatic marked_reports();
    int start;
    logic [23:0] psn;
    for (int pass = 0; pass < 3; pass++) begin
      evt_ready_percent = 0;
      for (int k = 0; k < 60; k++) begin
        int conn;
        conn = 16 + (k * 83 + pass * 37) % 240;
        void'(stim.put(conn, page_addr(6 + pass, 32 + 128 * k), 96));
        if (k % 4 == 3)
          void'(stim.put(conn, page_addr(6 + pass, 16'h8000 + 32 + 128 * k), 96));
      end
      wait_ingress();
      start = cycle;
      while (responses_due() > 0 && cycle - start < 1000)
        @(negedge clk_core);
      wait_cycles(20);
      evt_ready_percent = 100;
      start = cycle;
      while (model.heads_unreported() > 0 && cycle - start < 400)
        @(negedge clk_core);
      if (model.heads_unreported() > 0)
        fail($sformatf("%0d marked heads not reported 400 cycles after the event queue drained",
                       model.heads_unreported()));
      wait_quiet();
    end

    // the only marked heads below the report pointer
    evt_ready_percent = 0;
    for (int conn = 200; conn < 208; conn++)
      void'(stim.put(conn, page_addr(9, 16'h8000 + 128 * conn), 96));
    void'(stim.put(0, page_addr(9, 16'h4000), 96));
    void'(stim.put(2, page_addr(9, 16'h4080), 96));
    wait_ingress();
    while (responses_due() > 0)
      @(negedge clk_core);
    wait_cycles(20);
    evt_ready_percent = 100;
    start = cycle;
    while (model.heads_unreported() > 0 && cycle - start < 400)
      @(negedge clk_core);
    if (model.heads_unreported() > 0)
      fail("marked heads of connections 0 and 2 not reported");
    wait_quiet();

    // the pointer is first taken above 146, which is then the lowest marked head
    for (int pass = 0; pass < 2; pass++) begin
      evt_ready_percent = 0;
      for (int conn = 200; conn < 208; conn++)
        void'(stim.put(conn, page_addr(11, 16'h1000 * pass + 32 + 128 * (conn - 200)), 96));
      if (pass == 1)
        void'(stim.put(146, page_addr(11, 16'h4000 + 32), 96));
      wait_ingress();
      while (responses_due() > 0)
        @(negedge clk_core);
      wait_cycles(20);
      evt_ready_percent = 100;
      start = cycle;
      while (model.heads_unreported() > 0 && cycle - start < 400)
        @(negedge clk_core);
      if (model.heads_unreported() > 0)
        fail($sformatf("%0d marked heads not reported in pass %0d over connection 146", model.heads_unreported(), pass));
      wait_quiet();
    end

    // a marked head while responses of another connection arrive in every cycle
    psn = stim.next_psn[255];
    for (int k = 0; k < 500; k++) begin
      void'(stim.put(1, page_addr(10, 32 + 128 * (k % 500)), 96));
      if (k == 150)
        for (int conn = 246; conn < 256; conn++)
          void'(stim.put(conn, page_addr(9, 32 + 128 * conn), 96));
    end
    while (fragment_start(255, psn) < 0)
      @(negedge clk_core);
    evt_ready_percent = 0;
    start = cycle;
    while (!b_cycle.exists({8'd255, psn}) && cycle - start < 200)
      @(negedge clk_core);
    wait_cycles(4);
    evt_ready_percent = 100;
    start = cycle;
    while (model.heads_unreported() > 0 && cycle - start < 700)
      @(negedge clk_core);
    if (model.heads_unreported() > 0)
      fail("a marked head was not reported during a long run of responses");
    $display("marked heads reported %0d cycles after the event queue drained, %0d puts still to enter",
             cycle - start, stim.queue.size());
    wait_quiet();
  endtask

  // A connection faulted in the random runs is opened again only when every write of it has
  // been answered and none is undecided. An open ahead of the response of a put-with-signal
  // written after the fault would drop the SIGNAL_DISCARD that the response owes.
  function automatic bit reopen_ready(int conn);
    if (!model.error[conn] || cycle - model.error_cycle[conn] < 100)
      return 0;
    foreach (outstanding[i])
      if (bursts[outstanding[i]].conn == conn)
        return 0;
    foreach (model.aw_queue[i])
      if (model.fragments[model.aw_queue[i].fragment].conn == conn)
        return 0;
    foreach (model.fragments[f])
      if (model.fragments[f].conn == conn && model.fragments[f].undecided)
        return 0;
    return 1;
  endfunction

  // mixed traffic with backpressure on every channel
  task automatic test_random();
    int count;
    int hold_start;
    int stall_start;
    int signalled;
    int misaligned;
    int misaligned_gap;
    int exokay_sent;
    int exokay_gap;
    int reopened;
    bit exokay_conn [12];
    count = 220;
    hold_start = -1;
    stall_start = -1;
    watchdog_cycles = 20000;
    ing_gap_percent = 20;
    awready_percent = 75;
    wready_percent = 75;
    atom_ready_percent = 60;
    evt_ready_percent = 50;
    b_valid_percent = 70;
    b_latency_min = 0;
    b_latency_max = 80;
    b_random_order = 1;
    apply_reset(16);
    configure(12, 1);
    signalled = 0;
    misaligned = 0;
    misaligned_gap = stim.random_range(5, 25);
    exokay_sent = 0;
    exokay_gap = 30;
    reopened = 0;
    foreach (exokay_conn[index])
      exokay_conn[index] = 0;

    for (int i = 0; i < count; i++) begin
      int choice;
      int conn;
      int length;
      bit region_b;
      logic [47:0] addr;
      logic [47:0] flag;
      bit with_signal;
      // every tag taken for a while, then the AW queue and the W skid full
      if (i == count / 2) begin
        b_hold_all = 1;
        hold_start = cycle;
      end
      if (i == count / 4 || i == 3 * count / 4) begin
        awready_percent = i == count / 4 ? 0 : 75;
        wready_percent = i == count / 4 ? 75 : 0;
        stall_start = cycle;
      end
      do begin
        if (hold_start >= 0 && cycle - hold_start > 400) begin
          b_hold_all = 0;
          hold_start = -1;
        end
        if (stall_start >= 0 && cycle - stall_start > 60) begin
          awready_percent = 75;
          wready_percent = 75;
          stall_start = -1;
        end
        if (stim.queue.size() > 40)
          @(negedge clk_core);
      end while (stim.queue.size() > 40);
      if (hold_start >= 0 && cycle - hold_start > 400) begin
        b_hold_all = 0;
        hold_start = -1;
      end

      // connections faulted by an EXOKAY
      foreach (exokay_conn[index])
        if (exokay_conn[index] && reopen_ready(index)) begin
          stim.send_open(index, stim.next_psn[index]);
          exokay_conn[index] = 0;
          reopened++;
        end

      choice = stim.random_range(0, 99);
      // bad lengths carry the next psn, so the window holds them like any put
      if (choice < 3) begin
        conn = stim.random_range(0, 11);
        case (stim.random_range(0, 2))
          0: stim.send_fragment(8'(stim.random_range(3, 15)), conn, 24'(stim.random32()), 1,
                           page_addr(1), 64, stim.random_range(1, 3), 0, '0, '0);
          1: stim.send_fragment(OP_PUT, conn, stim.next_psn[conn], 1, page_addr(1), 0, 1, 0, '0, '0);
          default: begin
            length = stim.random_range(4097, 4200);
            stim.send_fragment(OP_PUT_SIGNAL, conn, stim.next_psn[conn], 1, page_addr(1),
                          length, beats_for(length), 0, '0, '0);
          end
        endcase
        continue;
      end
      if (choice < 5) begin
        int page;
        page = stim.random_range(0, MAPPED_PAGES - 1);
        stim.send_page(page % 2, page_addr(page), phys_page(page), 1);
        continue;
      end

      conn = stim.random_range(0, 11);
      choice = stim.random_range(0, 99);
      length = choice < 40 ? stim.random_range(1, 96) : choice < 70 ? stim.random_range(97, 1024) : stim.random_range(1025, 4096);
      region_b = stim.chance(20);
      if (region_b)
        addr = page_b_addr(0, stim.random_range(0, B_PAGES * 65536 - length));
      else
        addr = page_addr(0, stim.random_range(0, MAPPED_PAGES * 65536 - length));
      with_signal = stim.chance(40) && stim.signal_fits(conn);
      flag = '0;
      if (with_signal) begin
        choice = stim.random_range(0, 99);
        if (choice < 70)
          flag = stim.default_flag(addr);
        else if (choice < 95)
          flag = region_b ? page_b_addr(stim.random_range(0, B_PAGES - 1), 8 * stim.random_range(0, 8191))
                          : page_addr(stim.random_range(0, MAPPED_PAGES - 1), 8 * stim.random_range(0, 8191));
        else
          flag = region_b ? page_b_addr(B_PAGES, 64) : page_addr(stim.random_range(MAPPED_PAGES, KEY_PAGES - 1), 64);
        // about one in 25 misaligned, spaced so that every seed gets some
        if (--misaligned_gap == 0) begin
          flag[2:0] = 3'(stim.random_range(1, 7));
          misaligned++;
          misaligned_gap = stim.random_range(15, 35);
        end
        signalled++;
      end

      // an EXOKAY on a plain put about one in 50, one connection at a time
      if (exokay_gap > 0)
        exokay_gap--;
      if (exokay_gap == 0 && !with_signal && !exokay_conn[conn] && !model.error[conn]) begin
        b_error_fragment[{8'(conn), stim.next_psn[conn]}] = 2'b01;
        exokay_conn[conn] = 1;
        exokay_sent++;
        exokay_gap = stim.random_range(40, 60);
      end
      void'(stim.put(conn, addr, length, with_signal, stim.chance(50), flag, region_b ? 2 : 1));
    end
    b_hold_all = 0;
    wait_quiet(50, 8000);
    $display("%0d put-with-signals offered, %0d of them with a misaligned flag; %0d EXOKAY responses, %0d AXI faults from them, %0d connections opened again",
             signalled, misaligned, exokay_sent, model.exokay_faults, reopened);
  endtask

  // faults amid good traffic
  task automatic good_traffic(int count);
    for (int i = 0; i < count; i++)
      void'(stim.put(1, page_addr(40 + i % 4, stim.random_range(0, 60000)), stim.random_range(1, 2048), stim.chance(40) && stim.signal_fits(1)));
  endtask

  // An error response on one fragment while the next fragment of the connection is on its
  // way to the decision. A negative delay offers the fragment first. With stall set, the AW
  // queue is held full, so the fragment waits before its decision.
  int race_written = 0;
  int race_dropped = 0;

  task automatic fault_race_case(int conn, int delay, bit late, bit stall);
    logic [23:0] psn;
    int offset;
    string how;
    stim.send_open(conn, 24'(4000 + 50 * race_written + 50 * race_dropped));
    wait_ingress();
    wait_open_applied();
    psn = stim.next_psn[conn];
    b_error_fragment[{8'(conn), psn}] = 2'b10;
    b_delay_fragment[{8'(conn), psn}] = 0;
    hold_fragment(conn, psn);
    void'(stim.put(conn, page_addr(34, 0), 64));
    wait_quiet();
    wait_cycles(40);
    if (stall) begin
      awready_percent = 0;
      for (int k = 0; k < 3; k++)
        void'(stim.put(1, page_addr(41, 128 * k + 32), 96));
      wait_ingress();
      wait_cycles(10);
    end
    if (delay >= 0) begin
      release_fragment(conn, psn);
      wait_cycles(delay);
    end
    void'(stim.put(conn, page_addr(34, 16'h1000 + 128 * (delay + 8)), 64, 1, 0, late ? page_addr(35, 8 * (delay + 8)) : '0));
    if (delay < 0) begin
      wait_cycles(-delay);
      release_fragment(conn, psn);
    end
    wait_response(conn, psn);
    wait_cycles(20);
    awready_percent = 100;
    wait_quiet();
    offset = fragment_start(conn, psn + 24'd1) - b_cycle[{8'(conn), psn}];
    how = {late ? "late" : "early", stall ? " and stalled" : ""};
    if (event_at(EV_DROPPED, conn, psn + 24'd1) >= 0) begin
      race_dropped++;
      $display("fault race: fragment %0d cycles after the response, %s decision, dropped", offset, how);
    end else begin
      race_written++;
      $display("fault race: fragment %0d cycles after the response, %s decision, written", offset, how);
      if (event_at(EV_SIGNAL_DISCARD, conn, psn + 24'd1) < 0)
        fail($sformatf("written fragment of conn %0d psn %0d kept its signal", conn, psn + 1));
    end
  endtask

  // One put-with-signal on conn 7. A flag with any of bits 2:0 set gives one FLAG event and no
  // atomic, an aligned one arms and releases, and the payload is written either way.
  task automatic flag_case(logic [47:0] addr, logic [47:0] flag);
    logic [63:0] operand;
    logic [23:0] psn;
    bit misaligned;
    int flag_events;
    psn = stim.next_psn[7];
    misaligned = flag[2:0] != 3'd0;
    flag_events = event_count[EV_FLAG];
    operand = stim.put(7, addr, 200, 1, 0, flag);

    // the FLAG event leaves at the decision, well ahead of the write's response
    wait_response(7, psn);
    if (misaligned && event_at(EV_FLAG, 7, psn) < 0)
      fail($sformatf("misaligned flag %h of conn 7 psn %0d: no FLAG event by the write's response", flag, psn));
    if (!misaligned)
      wait_atomic(operand, 400);
    wait_quiet();
    wait_cycles(40);

    if (event_count[EV_FLAG] != flag_events + int'(misaligned))
      fail($sformatf("flag %h of conn 7 psn %0d gave %0d FLAG events", flag, psn, event_count[EV_FLAG] - flag_events));
    if (misaligned && atom_cycle.exists(operand))
      fail($sformatf("misaligned flag %h of conn 7 psn %0d was armed, its atomic left at cycle %0d",
                     flag, psn, atom_cycle[operand]));
  endtask

  // At offset 0xfffc the flag's last four bytes lie in the next page, which no lookup has
  // translated. Each offset is tried with the flag in the payload's first page and in a page
  // of its own, followed by aligned flags in the same places.
  task automatic flag_alignment();
    logic [15:0] offsets [6] = '{16'hfffc, 16'h8001, 16'h8002, 16'h8004, 16'hfff8, 16'h8000};
    wait_quiet();
    for (int own_page = 0; own_page < 2; own_page++)
      foreach (offsets[i])
        flag_case(page_addr(36, 16'h0100 + 16'h0400 * i), page_addr(36 + own_page, offsets[i]));
  endtask

  // Each directed flag case below is checked against the counts taken by case_mark(): the
  // events other than HEAD (code, connection and PSN), the AW and W beats and the atomics.
  typedef bit [35:0] event_key_t;

  int         case_events [16];
  int         case_aw;
  int         case_w;
  int         case_atomics;
  int         case_cycle;
  event_key_t case_expect [$];
  int         edge_conn = 40;

  function automatic void case_mark();
    case_events = event_count;
    case_aw = aw_count;
    case_w = w_beats_seen;
    case_atomics = atomics_total;
    case_cycle = cycle;
    case_expect.delete();
  endfunction

  function automatic void case_expects(int code, int conn, logic [23:0] psn);
    case_expect.push_back({4'(code), 8'(conn), psn});
  endfunction

  function automatic void case_check(string what, int writes, int beats, int atomics);
    int counts [16];
    foreach (counts[i])
      counts[i] = 0;
    foreach (case_expect[i]) begin
      int code;
      int conn;
      logic [23:0] psn;
      code = case_expect[i][35:32];
      conn = case_expect[i][31:24];
      psn = case_expect[i][23:0];
      counts[code]++;
      if (event_at(code, conn, psn) < case_cycle)
        fail($sformatf("%s: no event code %0d conn %0d psn %0d", what, code, conn, psn));
    end
    for (int code = 1; code < 16; code++)
      if (code != EV_HEAD && event_count[code] - case_events[code] != counts[code])
        fail($sformatf("%s: %0d events of code %0d, expected %0d", what, event_count[code] - case_events[code],
                       code, counts[code]));
    if (aw_count - case_aw != writes || w_beats_seen - case_w != beats)
      fail($sformatf("%s: %0d AW and %0d W beats, expected %0d and %0d", what, aw_count - case_aw,
                     w_beats_seen - case_w, writes, beats));
    if (atomics_total - case_atomics != atomics)
      fail($sformatf("%s: %0d atomics, expected %0d", what, atomics_total - case_atomics, atomics));
  endfunction

  function automatic int pieces_of(logic [47:0] addr, int length);
    return int'(addr[11:0]) + length > 4096 ? 2 : 1;
  endfunction

  function automatic int lines_of(logic [47:0] addr, int length);
    return int'(((addr + 48'(length) - 48'd1) >> 7) - (addr >> 7)) + 1;
  endfunction

  // connections from 40 up were left in the error state by the fault sweep
  task automatic fresh_conn(output int conn);
    conn = edge_conn++;
    stim.send_open(conn, 24'd300);
    wait_ingress();
    wait_open_applied();
  endtask

  task automatic dropped_flag(int conn, string how);
    logic [23:0] psn;
    psn = stim.next_psn[conn];
    case_mark();
    case_expects(EV_DROPPED, conn, psn);
    void'(stim.put(conn, page_addr(32, 16'h0400), 200, 1, 0, page_addr(32, 16'h0803)));
    wait_quiet();
    case_check($sformatf("misaligned flag on conn %0d in the error state after %s", conn, how), 0, 0, 0);
  endtask

  task automatic payload_fault_flag(int code, logic [47:0] addr, int length, logic [47:0] flag);
    int conn;
    logic [23:0] psn;
    fresh_conn(conn);
    psn = stim.next_psn[conn];
    case_mark();
    case_expects(code, conn, psn);
    void'(stim.put(conn, addr, length, 1, 0, flag));
    wait_quiet();
    case_check($sformatf("payload at %h with misaligned flag %h", addr, flag), 0, 0, 0);
    dropped_flag(conn, $sformatf("event code %0d", code));
  endtask

  task automatic axi_error_flag();
    int conn;
    logic [23:0] psn;
    fresh_conn(conn);
    psn = stim.next_psn[conn];
    b_error_fragment[{8'(conn), psn}] = 2'b10;
    case_mark();
    case_expects(EV_AXI, conn, psn);
    void'(stim.put(conn, page_addr(32, 16'h0600), 100));
    wait_quiet();
    wait_cycles(40);
    case_check("slave error", 1, 1, 0);
    dropped_flag(conn, "a slave error");
  endtask

  // One connection holds the signal table entry and seven queue entries. A misaligned flag is
  // written with FLAG and takes no entry, so the aligned put behind it still arms and fills
  // the queue. With the queue full, a second misaligned flag is written again and the aligned
  // control behind it overflows.
  task automatic full_queue_flag();
    int conn;
    logic [23:0] psn;
    logic [63:0] misaligned [2];
    logic [63:0] control;
    fresh_conn(conn);
    b_hold_conn[conn] = 1;
    for (int k = 0; k < 8; k++)
      void'(stim.put(conn, page_addr(14, 16'h0800 + 256 * k), 96, 1));
    wait_quiet();

    psn = stim.next_psn[conn];
    case_mark();
    case_expects(EV_FLAG, conn, psn);
    misaligned[0] = stim.put(conn, page_addr(14, 16'h2000), 300, 1, 0, page_addr(14, 16'h4006));
    void'(stim.put(conn, page_addr(14, 16'h2800), 96, 1));
    wait_quiet();
    case_check("misaligned flag with one queue entry free", 2, lines_of(page_addr(14, 16'h2000), 300) + 1, 0);

    case_mark();
    case_expects(EV_FLAG, conn, psn + 24'd2);
    misaligned[1] = stim.put(conn, page_addr(14, 16'h2a00), 300, 1, 0, page_addr(14, 16'h4101));
    wait_quiet();
    case_check("misaligned flag with the overflow queue full", 1, lines_of(page_addr(14, 16'h2a00), 300), 0);

    case_mark();
    case_expects(EV_OVERFLOW, conn, psn + 24'd3);
    control = stim.put(conn, page_addr(14, 16'h3000), 300, 1, 0, page_addr(14, 16'h4008));
    wait_quiet();
    case_check("aligned flag with the overflow queue full", 0, 0, 0);

    // released, then the dropped psn resent
    case_mark();
    b_hold_conn[conn] = 0;
    wait_quiet();
    void'(stim.put_at(conn, psn + 24'd3, page_addr(14, 16'h3000), 300, 1, 0, page_addr(14, 16'h4008), control));
    wait_atomic(control, 400);
    wait_quiet();
    case_check("overflow queue released", 1, lines_of(page_addr(14, 16'h3000), 300), 10);
    foreach (misaligned[i])
      if (atom_seen.exists(misaligned[i]))
        fail($sformatf("misaligned flag of conn %0d psn %0d was armed", conn, psn + 24'(2 * i)));
  endtask

  task automatic format_flag();
    int conn;
    logic [63:0] operand;
    fresh_conn(conn);
    for (int i = 0; i < 2; i++) begin
      int length;
      logic [23:0] psn;
      length = i == 0 ? 0 : 4097;
      psn = stim.next_psn[conn] + 24'(i);
      case_mark();
      case_expects(EV_FORMAT, conn, psn);
      stim.send_fragment(OP_PUT_SIGNAL, conn, psn, 1, page_addr(33, 16'h0100), length, beats_for(length), 0,
                         page_addr(33, 16'h0201 + 16'(i)), stim.next_operand(conn, psn));
      wait_quiet();
      case_check($sformatf("put-with-signal of length %0d with a misaligned flag", length), 0, 0, 0);
    end

    case_mark();
    operand = stim.put(conn, page_addr(33, 16'h0400), 100, 1);
    wait_atomic(operand, 400);
    wait_quiet();
    case_check("put-with-signal after the format faults", 1, 1, 1);
  endtask

  // a put ignores header bits 128 and up, whatever lies in the flag's place
  task automatic plain_put_bits(int conn, logic [47:0] addr, int length, logic [47:0] field);
    logic [1023:0] data;
    logic [23:0] psn;
    int beats;
    psn = stim.next_psn[conn];
    stim.next_psn[conn] = psn + 24'd1;
    beats = beats_for(length);
    case_mark();
    for (int beat = 0; beat < beats; beat++) begin
      data = stim.random_beat();
      if (beat == 0) begin
        data[7:0] = OP_PUT;
        data[15:8] = 8'(conn);
        data[39:16] = psn;
        data[47:40] = 8'd1;
        data[95:48] = addr;
        data[108:96] = 13'(length);
        data[175:128] = field;
      end
      stim.push_beat(data, beat == 0, beat == beats - 1);
    end
    wait_quiet();
    case_check($sformatf("put with header bits 175:128 at %h", field), pieces_of(addr, length), lines_of(addr, length), 0);
  endtask

  // Two copies of one psn held, each answered in stream order. With misaligned_first the
  // misaligned copy completes the psn and the aligned copy's signal leaves ahead of its own
  // response.
  task automatic copies_case(int conn, bit misaligned_first);
    logic [23:0] psn;
    logic [47:0] flag;
    logic [47:0] addr;
    logic [63:0] operand;
    logic [63:0] copy;
    int pair [$];
    psn = stim.next_psn[conn];
    flag = page_addr(15, 16'h0200);
    addr = page_addr(15, misaligned_first ? 16'h5000 : 16'h4000);
    case_mark();
    case_expects(EV_FLAG, conn, psn);
    hold_fragment(conn, psn);
    if (misaligned_first)
      copy = stim.put_at(conn, psn, addr, 64, 1, 0, flag + 48'd4);
    operand = stim.put_at(conn, psn, addr, 64, 1, 0, flag);
    if (!misaligned_first)
      copy = stim.put_at(conn, psn, addr, 64, 1, 0, flag + 48'd4);
    stim.next_psn[conn] = psn + 24'd1;
    wait_quiet();
    wait_cycles(40);

    foreach (outstanding[i])
      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == psn)
        pair.push_back(outstanding[i]);
    if (pair.size() != 2) begin
      fail($sformatf("%0d writes of conn %0d psn %0d outstanding, expected 2", pair.size(), conn, psn));
      release_fragment(conn, psn);
    end else begin
      b_hold_fragment.delete({8'(conn), psn});
      bursts[pair[0]].held = 0;
      wait_atomic(operand, 400);
      wait_cycles(40);
      bursts[pair[1]].held = 0;
    end
    wait_quiet(60);
    case_check($sformatf("copies of conn %0d psn %0d, misaligned first %0d", conn, psn, misaligned_first), 2, 2, 1);
    if (atom_seen.exists(copy) || !atom_seen.exists(operand) || atom_seen[operand] != 1)
      fail($sformatf("copies of conn %0d psn %0d: %0d atomics of the aligned copy, %0d of the misaligned", conn, psn,
                     atom_seen.exists(operand) ? atom_seen[operand] : 0, atom_seen.exists(copy) ? atom_seen[copy] : 0));
  endtask

  task automatic resend_flags();
    int conn;
    int held;
    int answered;
    logic [23:0] psn;
    logic [47:0] flag;
    logic [63:0] operand;
    logic [63:0] copy;
    fresh_conn(conn);
    flag = page_addr(15, 16'h0100);

    // a committed psn resent with a misaligned flag
    psn = stim.next_psn[conn];
    operand = stim.put(conn, page_addr(15, 16'h1000), 64, 1, 0, flag);
    wait_atomic(operand, 400);
    wait_quiet(60);
    case_mark();
    case_expects(EV_FLAG, conn, psn);
    copy = stim.put_at(conn, psn, page_addr(15, 16'h1000), 64, 1, 0, flag + 48'd3);
    wait_quiet(60);
    case_check("misaligned resend behind the head", 1, 1, 0);

    // The aligned resend is armed behind the head and held. The misaligned resend is
    // answered first and must leave it alone, so the RESEND comes at the aligned one's response.
    psn = stim.next_psn[conn];
    operand = stim.put(conn, page_addr(15, 16'h2000), 64, 1, 0, flag);
    wait_atomic(operand, 400);
    wait_quiet(60);
    case_mark();
    case_expects(EV_FLAG, conn, psn);
    case_expects(EV_RESEND, conn, psn);
    hold_fragment(conn, psn);
    void'(stim.put_at(conn, psn, page_addr(15, 16'h2000), 64, 1, 0, flag, operand));
    copy = stim.put_at(conn, psn, page_addr(15, 16'h2000), 64, 1, 0, flag + 48'd7);
    wait_quiet();
    wait_cycles(40);
    held = -1;
    answered = -1;
    foreach (outstanding[i])
      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == psn) begin
        if (held < 0)
          held = outstanding[i];
        else
          answered = outstanding[i];
      end
    if (answered < 0) begin
      fail($sformatf("both resends of conn %0d psn %0d are not outstanding", conn, psn));
    end else begin
      bursts[answered].held = 0;
      for (int wait_count = 0; wait_count < 400 && bursts.exists(answered); wait_count++)
        @(negedge clk_core);
      if (bursts.exists(answered))
        fail($sformatf("no response for the misaligned resend of conn %0d psn %0d", conn, psn));
    end
    wait_cycles(60);
    if (event_at(EV_RESEND, conn, psn) >= case_cycle)
      fail($sformatf("response of the misaligned resend of conn %0d psn %0d discarded a held signal", conn, psn));
    release_fragment(conn, psn);
    wait_quiet(60);
    case_check("misaligned resend answered ahead of an aligned one", 2, 2, 0);

    copies_case(conn, 0);
    copies_case(conn, 1);
  endtask

  // Multi-beat puts from one page into the next, so with a flag outside the first page a
  // fragment takes three lookups. Every flag offset from 0xfff8 to 0xffff is tried in the
  // payload's second page and in a page of its own.
  task automatic crossing_case(int conn, logic [47:0] addr, int length, logic [47:0] flag);
    logic [23:0] psn;
    logic [63:0] operand;
    bit misaligned;
    psn = stim.next_psn[conn];
    misaligned = flag[2:0] != 3'd0;
    case_mark();
    if (misaligned)
      case_expects(EV_FLAG, conn, psn);
    operand = stim.put(conn, addr, length, 1, 0, flag);
    if (!misaligned)
      wait_atomic(operand, 400);
    wait_quiet();
    case_check($sformatf("put at %h of %0d bytes with flag %h", addr, length, flag), 2, lines_of(addr, length),
               misaligned ? 0 : 1);
  endtask

  task automatic crossing_flags();
    int conn;
    fresh_conn(conn);
    for (int k = 0; k < 8; k++) begin
      logic [47:0] addr;
      int length;
      addr = page_addr(37, 16'hff00 + 16'(24 * k));
      length = 300 + 97 * k;
      crossing_case(conn, addr, length, page_addr(38, 16'hfff8 + 16'(k)));
      crossing_case(conn, addr, length, page_addr(40 + k % 3, 16'hfff8 + 16'(k)));
    end
  endtask

  // A key without the signal right: the flag faults, and the connection stays healthy.
  task automatic signal_right_flag();
    int conn;
    logic [63:0] operand;
    fresh_conn(conn);
    stim.send_key(5, REGION, 64'(KEY_PAGES) * 64'h1_0000, 1, 0, 1);
    for (int i = 0; i < 2; i++) begin
      logic [23:0] psn;
      logic [47:0] addr;
      logic [47:0] flag;
      psn = stim.next_psn[conn];
      addr = page_addr(16, 16'h0100 + 16'h1000 * i);
      flag = page_addr(16, i == 0 ? 16'h8000 : 16'h8003);
      case_mark();
      case_expects(EV_FLAG, conn, psn);
      operand = stim.put(conn, addr, 400, 1, 0, flag, 5);
      wait_quiet();
      case_check($sformatf("key without the signal right, flag %h", flag), 1, lines_of(addr, 400), 0);
    end

    case_mark();
    operand = stim.put(conn, page_addr(16, 16'h3000), 100, 1);
    wait_atomic(operand, 400);
    wait_quiet();
    case_check("put-with-signal after the signal right faults", 1, 1, 1);
  endtask

  task automatic flag_edges();
    wait_quiet();
    payload_fault_flag(EV_PAGE, page_addr(50, 16'h0200), 300, page_addr(32, 16'h0105));
    payload_fault_flag(EV_PAGE, page_addr(50, 16'h0200), 300, page_addr(50, 16'h0a06));
    payload_fault_flag(EV_KEY, page_addr(KEY_PAGES - 1, 65536 - 100), 200, page_addr(32, 16'h0107));
    payload_fault_flag(EV_KEY, page_addr(KEY_PAGES - 1, 65536 - 100), 200, page_addr(KEY_PAGES - 1, 16'h0a01));
    axi_error_flag();
    format_flag();
    plain_put_bits(9, page_addr(33, 16'h0800), 64, page_addr(33, 16'h0c05));
    plain_put_bits(9, page_addr(33, 16'h0900), 500, {random48()[47:3], 3'b111});
    plain_put_bits(9, page_addr(33, 16'h0ff0), 100, 48'h1);
    crossing_flags();
    signal_right_flag();
    resend_flags();
    full_queue_flag();
  endtask

  // EXOKAY cases, an AXI fault since the block drives no lock

  function automatic bit piece_outstanding(int conn, logic [23:0] psn, int piece);
    foreach (outstanding[i])
      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == int'(psn) &&
          (piece < 0 || bursts[outstanding[i]].piece == piece))
        return 1;
    return 0;
  endfunction

  task automatic answer_piece(int conn, logic [23:0] psn, int piece = -1);
    release_fragment(conn, psn, piece);
    for (int count = 0; count < 400 && piece_outstanding(conn, psn, piece); count++)
      @(negedge clk_core);
    if (piece_outstanding(conn, psn, piece))
      fail($sformatf("no response for piece %0d of conn %0d psn %0d", piece, conn, psn));
  endtask

  task automatic wait_for_event(int code, int conn, logic [23:0] psn, int after, int limit, output int at);
    while (event_at(code, conn, psn) < after && cycle - after < limit)
      @(negedge clk_core);
    at = event_at(code, conn, psn) >= after ? event_at(code, conn, psn) : -1;
  endtask

  // Steps to just after the falling edge's drive, so that a response released or a beat queued
  // here is offered at the next falling edge and taken at the rising edge after it.
  task automatic edge_step(int count = 1);
    repeat (count) begin
      @(negedge clk_core);
      #(period_ns / 8.0);
    end
  endtask

  function automatic void check_head(string what, int conn, logic [23:0] head);
    if (model.head[conn] != head || event_at(EV_HEAD, conn, head + 24'd1) >= case_cycle)
      fail($sformatf("%s: head of conn %0d moved past %0d", what, conn, head));
  endfunction

  // a split put-with-signal with EXOKAY on one piece or both, the pieces answered 100 cycles apart
  task automatic exokay_split(logic [47:0] addr, int length, logic [1:0] resp_first, logic [1:0] resp_second,
                              int first_piece);
    int conn;
    int fault_at;
    logic [23:0] psn;
    logic [63:0] operand;
    string what;
    fresh_conn(conn);
    psn = stim.next_psn[conn];
    what = $sformatf("EXOKAY on split put of conn %0d psn %0d (piece %0d answered first, responses %b then %b)",
                     conn, psn, first_piece, resp_first, resp_second);
    hold_fragment(conn, psn);
    b_error_piece[{1'(first_piece), 8'(conn), psn}] = resp_first;
    b_error_piece[{1'(1 - first_piece), 8'(conn), psn}] = resp_second;
    case_mark();
    case_expects(EV_AXI, conn, psn);
    case_expects(EV_SIGNAL_DISCARD, conn, psn);
    case_expects(EV_DROPPED, conn, psn + 24'd1);
    operand = stim.put(conn, addr, length, 1);
    wait_quiet();
    wait_cycles(40);

    answer_piece(conn, psn, first_piece);
    if (resp_first != 2'b00) begin
      wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
      if (fault_at < 0)
        fail($sformatf("%s: no AXI event within 40 cycles of the first response", what));
    end
    wait_cycles(100);
    if (resp_first == 2'b00 && event_at(EV_AXI, conn, psn) >= case_cycle)
      fail($sformatf("%s: AXI event at the OKAY response", what));
    answer_piece(conn, psn, 1 - first_piece);
    if (resp_first == 2'b00) begin
      wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
      if (fault_at < 0)
        fail($sformatf("%s: no AXI event within 40 cycles of the second response", what));
    end
    wait_cycles(60);
    void'(stim.put(conn, page_addr(7, 16'h0200), 64));
    wait_quiet();
    case_check(what, 2, lines_of(addr, length), 0);
    check_head(what, conn, psn);

    // dropped until an open
    stim.send_open(conn, psn + 24'd100);
    case_mark();
    operand = stim.put(conn, page_addr(7, 16'h0400), 64, 1);
    wait_atomic(operand, 400);
    wait_quiet();
    case_check($sformatf("conn %0d opened again after an EXOKAY", conn), 1, 1, 1);
  endtask

  // EXOKAY on the response that would take the head past a signal, the put-with-signal's own
  // or that of an answered put-with-signal one PSN ahead
  task automatic exokay_release(bit signal_ahead);
    int conn;
    int fault_at;
    int writes;
    logic [23:0] psn;
    logic [63:0] operand;
    string what;
    fresh_conn(conn);
    psn = stim.next_psn[conn];
    what = $sformatf("EXOKAY on conn %0d psn %0d, which would release a signal%s", conn, psn,
                     signal_ahead ? " one PSN ahead" : "");
    hold_fragment(conn, psn);
    b_error_fragment[{8'(conn), psn}] = 2'b01;
    case_mark();
    case_expects(EV_AXI, conn, psn);
    if (signal_ahead) begin
      hold_fragment(conn, psn + 24'd1);
      void'(stim.put(conn, page_addr(19, 16'h0100), 100));
      operand = stim.put(conn, page_addr(19, 16'h0400), 100, 1);
      case_expects(EV_SIGNAL_DISCARD, conn, psn + 24'd1);
      case_expects(EV_DROPPED, conn, psn + 24'd2);
      writes = 2;
    end else begin
      operand = stim.put(conn, page_addr(19, 16'h0800), 100, 1);
      case_expects(EV_SIGNAL_DISCARD, conn, psn);
      case_expects(EV_DROPPED, conn, psn + 24'd1);
      writes = 1;
    end
    wait_quiet();
    wait_cycles(40);
    if (signal_ahead) begin
      answer_piece(conn, psn + 24'd1);
      wait_cycles(60);
      if (atom_cycle.exists(operand))
        fail($sformatf("%s: atomic before the head passed it", what));
    end

    answer_piece(conn, psn);
    wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
    if (fault_at < 0)
      fail($sformatf("%s: no AXI event within 40 cycles of the response", what));
    wait_cycles(100);
    void'(stim.put(conn, page_addr(19, 16'h0c00), 64));
    wait_quiet();
    case_check(what, writes, writes, 0);
    check_head(what, conn, psn);
  endtask

  // EXOKAY on a put and a put-with-signal of a connection already in the error state, after a
  // slave error or an invalid key
  task automatic exokay_error_state(bit key_fault);
    int conn;
    logic [23:0] psn;
    logic [23:0] first;
    string what;
    fresh_conn(conn);
    psn = stim.next_psn[conn];
    first = key_fault ? psn : psn + 24'd1;
    what = $sformatf("EXOKAY on conn %0d psn %0d and %0d in the error state after %s", conn, first, first + 24'd1,
                     key_fault ? "a KEY fault" : "a slave error");
    case_mark();
    if (!key_fault) begin
      hold_fragment(conn, psn);
      b_error_fragment[{8'(conn), psn}] = 2'b10;
      void'(stim.put(conn, page_addr(20, 16'h0100), 64));
      case_expects(EV_AXI, conn, psn);
    end
    for (int k = 0; k < 2; k++) begin
      hold_fragment(conn, first + 24'(k));
      b_error_fragment[{8'(conn), first + 24'(k)}] = 2'b01;
      void'(stim.put(conn, page_addr(20, 16'h0200 + 16'h0100 * k), 64, k == 1));
    end
    case_expects(EV_SIGNAL_DISCARD, conn, first + 24'd1);
    if (key_fault) begin
      case_expects(EV_KEY, conn, first + 24'd2);
      void'(stim.put(conn, page_addr(20, 16'h0400), 64, 0, 0, '0, 9));
      wait_quiet();
      wait_cycles(80);
    end else begin
      wait_quiet();
      wait_cycles(40);
      answer_piece(conn, psn);
      wait_cycles(40);
    end
    case_check($sformatf("%s, the fault", what), key_fault ? 2 : 3, key_fault ? 2 : 3, 0);

    case_mark();
    answer_piece(conn, first);
    answer_piece(conn, first + 24'd1);
    wait_cycles(60);
    case_expects(EV_DROPPED, conn, stim.next_psn[conn]);
    void'(stim.put(conn, page_addr(20, 16'h0500), 64));
    wait_quiet();
    case_check(what, 0, 0, 0);
  endtask

  // EXOKAY one or two cycles behind a slave error or a window fault of the same connection
  task automatic exokay_after_fault(bit window, int gap);
    int conn;
    int fault_at;
    logic [23:0] fault_psn;
    logic [23:0] psn;
    string what;
    fresh_conn(conn);
    case_mark();
    if (window) begin
      fault_psn = stim.next_psn[conn] + 24'd64;
      hold_fragment(conn, fault_psn);
      stim.beyond_window = 1;
      void'(stim.put_at(conn, fault_psn, page_addr(21, 16'h0100), 64));
      stim.beyond_window = 0;
      case_expects(EV_WINDOW, conn, fault_psn);
    end else begin
      fault_psn = stim.next_psn[conn];
      hold_fragment(conn, fault_psn);
      b_error_fragment[{8'(conn), fault_psn}] = 2'b10;
      void'(stim.put(conn, page_addr(21, 16'h0100), 64));
      case_expects(EV_AXI, conn, fault_psn);
    end
    psn = stim.next_psn[conn];
    what = $sformatf("EXOKAY on conn %0d psn %0d %0d cycles behind the %s of psn %0d", conn, psn, gap,
                     window ? "window fault" : "slave error", fault_psn);
    hold_fragment(conn, psn);
    b_error_fragment[{8'(conn), psn}] = 2'b01;
    void'(stim.put(conn, page_addr(21, 16'h0200), 64));
    wait_quiet();
    wait_cycles(40);

    edge_step();
    release_fragment(conn, fault_psn);
    edge_step(gap);
    release_fragment(conn, psn);
    wait_response(conn, fault_psn);
    wait_response(conn, psn);
    if (b_cycle[{8'(conn), psn}] - b_cycle[{8'(conn), fault_psn}] != gap)
      fail($sformatf("%s: responses taken %0d cycles apart", what, b_cycle[{8'(conn), psn}] - b_cycle[{8'(conn), fault_psn}]));
    wait_for_event(window ? EV_WINDOW : EV_AXI, conn, fault_psn, b_cycle[{8'(conn), fault_psn}], 40, fault_at);
    if (fault_at < 0)
      fail($sformatf("%s: no fault event", what));
    wait_cycles(60);
    case_expects(EV_DROPPED, conn, stim.next_psn[conn]);
    void'(stim.put(conn, page_addr(21, 16'h0300), 64));
    wait_quiet();
    case_check(what, 2, 2, 0);
  endtask

  // An EXOKAY of a write issued before an open of its connection, taken from two cycles ahead
  // of the open's beat to a few cycles after its application (ing_ready high again). Up to the
  // edge that takes the beat it is an AXI fault of the old connection, once the open is applied
  // it is STALE, and in between it may be either.
  int open_from_beat [int];
  int open_from_applied [int];

  task automatic exokay_open(int conn, int offset, output int span);
    int taken;
    int from_beat;
    int from_applied;
    bit axi;
    bit stale;
    logic [23:0] psn;
    logic [63:0] operand;
    string what;
    psn = stim.next_psn[conn];
    hold_fragment(conn, psn);
    hold_fragment(conn, psn + 24'd1);
    b_error_fragment[{8'(conn), psn}] = 2'b01;
    case_mark();
    void'(stim.put(conn, page_addr(22, 16'h0100 + 16'(128 * (offset + 2))), 64));
    void'(stim.put(conn, page_addr(22, 16'h2000 + 16'(128 * (offset + 2))), 64, 1));
    wait_quiet();
    wait_cycles(40);

    edge_step();
    if (offset < 0) begin
      release_fragment(conn, psn);
      edge_step(-offset);
      stim.send_open(conn, psn + 24'd100);
    end else begin
      stim.send_open(conn, psn + 24'd100);
      edge_step(offset);
      release_fragment(conn, psn);
    end
    wait_ingress();
    wait_open_applied();
    wait_response(conn, psn);

    // the put-with-signal of the old connection is stale, and the connection takes puts
    release_fragment(conn, psn + 24'd1);
    operand = stim.put(conn, page_addr(22, 16'h4000 + 16'(128 * (offset + 2))), 64, 1);
    void'(stim.put(conn, page_addr(22, 16'h6000 + 16'(128 * (offset + 2))), 64));
    wait_atomic(operand, 400);
    wait_quiet();

    taken = b_cycle[{8'(conn), psn}];
    from_beat = taken - open_taken_cycle[conn];
    from_applied = taken - open_applied_cycle[conn];
    span = open_applied_cycle[conn] - open_taken_cycle[conn];
    axi = event_at(EV_AXI, conn, psn) >= case_cycle;
    stale = event_at(EV_STALE, conn, psn) >= case_cycle;
    what = $sformatf("EXOKAY on conn %0d psn %0d taken %0d cycles from the open's beat and %0d from its application",
                     conn, psn, from_beat, from_applied);
    $display("%s: %s", what, axi ? "AXI" : stale ? "STALE" : "no event");
    if (axi == stale || (from_beat <= 0 && !axi) || (from_applied >= 0 && !stale))
      fail($sformatf("%s: AXI %0d, STALE %0d", what, axi, stale));
    if (axi) begin
      case_expects(EV_AXI, conn, psn);
      case_expects(EV_SIGNAL_DISCARD, conn, psn + 24'd1);
    end else begin
      case_expects(EV_STALE, conn, psn);
    end
    case_expects(EV_STALE, conn, psn + 24'd1);
    case_check(what, 4, 4, 1);
    open_from_beat[from_beat] = 1;
    open_from_applied[from_applied] = 1;
  endtask

  // a split put answered across an open, with EXOKAY on a piece answered after it: one STALE
  task automatic exokay_stale_split(int conn, logic [47:0] addr, int length, logic [1:0] resp_first,
                                    logic [1:0] resp_second, bit first_before_open);
    logic [23:0] psn;
    logic [63:0] operand;
    string what;
    psn = stim.next_psn[conn];
    what = $sformatf("EXOKAY on a stale split put of conn %0d psn %0d (responses %b then %b, the first %s the open)",
                     conn, psn, resp_first, resp_second, first_before_open ? "before" : "after");
    hold_fragment(conn, psn);
    b_error_piece[{1'b0, 8'(conn), psn}] = resp_first;
    b_error_piece[{1'b1, 8'(conn), psn}] = resp_second;
    case_mark();
    case_expects(EV_STALE, conn, psn);
    void'(stim.put(conn, addr, length));
    wait_quiet();
    wait_cycles(40);
    if (first_before_open)
      answer_piece(conn, psn, 0);
    stim.send_open(conn, psn + 24'd100);
    wait_ingress();
    wait_open_applied();
    if (!first_before_open)
      answer_piece(conn, psn, 0);
    wait_cycles(100);
    if (event_at(EV_STALE, conn, psn) >= case_cycle || event_at(EV_AXI, conn, psn) >= case_cycle)
      fail($sformatf("%s: event at the first response", what));
    answer_piece(conn, psn, 1);
    operand = stim.put(conn, page_addr(23, 16'h0100), 64, 1);
    wait_atomic(operand, 400);
    wait_quiet();
    case_check(what, 3, lines_of(addr, length) + 1, 1);
  endtask

  task automatic exokay_opens();
    int conn;
    int span;
    int longest;
    fresh_conn(conn);
    model.open_race = 1;
    longest = 2;
    for (int offset = -2; offset <= longest + 2; offset++) begin
      exokay_open(conn, offset, span);
      if (span > longest)
        longest = span;
    end
    model.open_race = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      if (!open_from_beat.exists(offset))
        fail($sformatf("EXOKAY around an open: none taken %0d cycles from the open's beat", offset));
      if (!open_from_applied.exists(offset))
        fail($sformatf("EXOKAY around an open: none taken %0d cycles from its application", offset));
    end

    exokay_stale_split(conn, page_addr(24, 16'h0fc0), 200, 2'b01, 2'b00, 0);
    exokay_stale_split(conn, page_addr(24, 16'h1f80), 4096, 2'b00, 2'b01, 1);
    exokay_stale_split(conn, page_addr(24, 16'h4fc0), 200, 2'b01, 2'b01, 0);
  endtask

  // The first write after a reset is answered with EXOKAY in the cycle after its last W beat,
  // the first cycle in which any response can arrive. The checks of the run so far are taken
  // before the reset, which clears the model.
  task automatic exokay_after_reset();
    int fault_at;
    logic [63:0] operand;
    string what;
    wait_quiet();
    drain_checks();
    apply_reset(16);
    stim.next_psn[3] = 0;
    b_cycle.delete({8'd3, 24'd0});
    stim.send_key(1, REGION, 64'(KEY_PAGES) * 64'h1_0000, 1, 1, 1);
    stim.send_page(0, page_addr(2), phys_page(2), 1);
    b_error_fragment[{8'd3, 24'd0}] = 2'b01;
    b_delay_fragment[{8'd3, 24'd0}] = 0;
    what = "EXOKAY on the first write after a reset, conn 3 psn 0";
    case_mark();
    case_expects(EV_AXI, 3, 0);
    case_expects(EV_DROPPED, 3, 1);
    void'(stim.put(3, page_addr(2, 32), 96));
    wait_response(3, 0, 600);
    if (b_cycle[{8'd3, 24'd0}] != w_last_cycle + 1)
      fail($sformatf("%s: taken %0d cycles after its last W beat", what, b_cycle[{8'd3, 24'd0}] - w_last_cycle));
    wait_for_event(EV_AXI, 3, 0, b_cycle[{8'd3, 24'd0}], 40, fault_at);
    if (fault_at < 0)
      fail($sformatf("%s: no AXI event within 40 cycles of the response", what));
    void'(stim.put(3, page_addr(2, 16'h0400), 96));
    wait_quiet();
    case_check(what, 1, 1, 0);

    stim.send_open(3, 24'd500);
    case_mark();
    operand = stim.put(3, page_addr(2, 16'h0800), 96, 1);
    wait_atomic(operand, 400);
    wait_quiet();
    case_check("conn 3 opened again after the EXOKAY behind a reset", 1, 1, 1);
  endtask

  task automatic exokay_cases();
    wait_quiet();
    exokay_split(page_addr(16, 16'h0fc0), 200, 2'b01, 2'b00, 0);
    exokay_split(page_addr(16, 16'h1f80), 4096, 2'b00, 2'b01, 0);
    exokay_split(page_addr(16, 16'h3fc0), 200, 2'b01, 2'b00, 1);
    exokay_split(page_addr(16, 16'hffc0), 200, 2'b01, 2'b01, 0);
    exokay_release(0);
    exokay_release(1);
    exokay_error_state(0);
    exokay_error_state(1);
    for (int gap = 1; gap <= 2; gap++) begin
      exokay_after_fault(0, gap);
      exokay_after_fault(1, gap);
    end
    exokay_opens();
    exokay_after_reset();
    $display("axi_bresp[0] unknown or changing in %0d cycles without a response, %0d of them in reset or the sweep",
             bresp_noise_cycles, bresp_noise_reset);
  endtask

  task automatic test_faults();
    logic [63:0] operand;
    logic [23:0] psn;
    watchdog_cycles = 25000;
    b_latency_min = 10;
    b_latency_max = 30;
    bresp_noise = 1;
    apply_reset(16);
    configure(20);

    // key bounds fault with a signal pending on the connection
    b_hold_conn[2] = 1;
    void'(stim.put(2, page_addr(20, 0), 300));
    operand = stim.put(2, page_addr(20, 4096), 200, 1);
    good_traffic(2);
    wait_quiet();
    good_traffic(1);
    void'(stim.put(2, page_addr(KEY_PAGES - 1, 65536 - 100), 200));
    good_traffic(1);
    void'(stim.put(2, page_addr(21, 0), 100));
    good_traffic(2);

    // eight faults back to back while responses arrive every cycle
    b_hold_conn[1] = 1;
    for (int k = 0; k < 48; k++)
      void'(stim.put(1, page_addr(44, 128 * k + 32), 96));
    wait_quiet();
    b_hold_conn[1] = 0;
    for (int conn = 12; conn < 20; conn++)
      void'(stim.put(conn, page_addr(22, 128 * conn), 64, 0, 0, '0, 9));

    // page miss, invalid key, missing write right
    void'(stim.put(3, page_addr(50, 0), 100));
    good_traffic(1);
    void'(stim.put(3, page_addr(21, 0), 64));
    void'(stim.put(10, page_addr(22, 0), 64, 0, 0, '0, 9));
    void'(stim.put(11, page_addr(22, 0), 64, 0, 0, '0, 3));
    good_traffic(2);
    wait_quiet();
    wait_cycles(80);
    b_hold_conn[2] = 0;
    wait_quiet();
    if (atom_cycle.exists(operand))
      fail("signal of a connection in the error state was released");

    // reopened, the connection works again
    stim.send_open(2, 100);
    operand = stim.put(2, page_addr(23, 0), 500, 1);
    wait_atomic(operand);

    // slave error on the second of four writes
    b_hold_conn[4] = 1;
    psn = stim.next_psn[4];
    b_error_fragment[{8'd4, psn + 24'd1}] = 2'b10;
    void'(stim.put(4, page_addr(24, 0), 100));
    void'(stim.put(4, page_addr(24, 4096), 100));
    operand = stim.put(4, page_addr(24, 8192), 100, 1);
    void'(stim.put(4, page_addr(24, 12288), 100, 1));
    good_traffic(2);
    wait_quiet();
    b_hold_conn[4] = 0;
    wait_response(4, psn + 1);
    good_traffic(1);
    wait_cycles(40);
    void'(stim.put(4, page_addr(24, 16384), 100));
    good_traffic(2);

    // decode error, taken while other connections' fragments wait for awready
    psn = stim.next_psn[5];
    b_error_fragment[{8'd5, psn}] = 2'b11;
    b_hold_conn[5] = 1;
    void'(stim.put(5, page_addr(25, 0), 700));
    wait_quiet();
    awready_percent = 0;
    good_traffic(6);
    wait_cycles(30);
    b_hold_conn[5] = 0;
    wait_response(5, psn);
    wait_cycles(30);
    awready_percent = 100;
    wait_cycles(40);
    void'(stim.put(5, page_addr(25, 4096), 64));
    wait_quiet();

    // a fragment on its way through translation as its connection faults
    model.race_faults = 1;
    for (int delay = -4; delay <= 5; delay++) begin
      fault_race_case(19, delay, 0, 0);
      fault_race_case(19, delay, 1, 0);
    end
    fault_race_case(19, -6, 0, 1);
    fault_race_case(19, -6, 1, 1);
    model.race_faults = 0;
    if (race_written == 0 || race_dropped == 0)
      fail($sformatf("the fault race gave %0d written and %0d dropped fragments", race_written, race_dropped));

    // flag faults leave the write alone
    void'(stim.put(7, page_addr(30, 65536 - 64), 200, 1, 0, page_addr(55, 16'h0010)));
    void'(stim.put(7, page_addr(31, 16'h0100), 64, 1, 0, page_addr(KEY_PAGES, 8)));
    operand = stim.put(7, page_addr(32, 0), 64, 1);
    good_traffic(1);
    wait_atomic(operand);
    flag_alignment();

    // format faults leave the connection alone
    stim.send_fragment(8'h07, 8, 24'd77, 1, page_addr(33), 64, 1, 0, '0, '0);
    stim.send_fragment(OP_PUT, 8, 24'd78, 1, page_addr(33), 0, 1, 0, '0, '0);
    stim.send_fragment(OP_PUT_SIGNAL, 8, 24'd79, 1, page_addr(33), 4097, beats_for(4097), 0, page_addr(33), 64'd5);
    stim.send_fragment(8'h13, 8, 24'd80, 1, page_addr(33), 64, 2, 0, '0, '0);
    operand = stim.put(8, page_addr(33, 16'h0200), 300, 1);
    wait_atomic(operand);
    wait_quiet();

    // events that find the queue full are counted
    evt_ready_percent = 0;
    for (int i = 0; i < 7; i++)
      stim.send_fragment(8'hee, 9, 24'(1000 + i), 1, page_addr(33), 64, 1, 0, '0, '0);
    good_traffic(2);
    wait_ingress();
    wait_cycles(60);
    evt_ready_percent = 100;
    wait_quiet();
    if (model.lost_total == 0)
      fail("no LOST event after seven events with evt_ready low");
    good_traffic(4);
    wait_quiet();

    // a fault behind a put-with-signal that still waits for its AW
    awready_percent = 0;
    operand = stim.put(6, page_addr(26, 0), 300, 1);
    void'(stim.put(6, page_addr(26, 4096), 64, 0, 0, '0, 9));
    wait_ingress();
    wait_cycles(30);
    awready_percent = 100;
    wait_quiet();
    if (atom_cycle.exists(operand))
      fail("signal armed ahead of a fault was released");
    if (event_at(EV_SIGNAL_DISCARD, 6, stim.next_psn[6] - 2) < 0)
      fail("no SIGNAL_DISCARD for the signal armed ahead of the fault");

    // slave error on a resend behind the head
    operand = stim.put(0, page_addr(27, 0), 64, 1);
    wait_atomic(operand);
    wait_quiet(60);
    b_error_fragment[{8'd0, stim.next_psn[0] - 24'd1}] = 2'b10;
    void'(stim.put_at(0, stim.next_psn[0] - 24'd1, page_addr(27, 0), 64, 1, 0, '0, operand));
    wait_quiet(40);
    void'(stim.put(0, page_addr(27, 4096), 64));

    // a fault on every other connection, then a dropped put on each, once
    // straight after its fault and once long after
    for (int conn = 20; conn < 256; conn++) begin
      void'(stim.put(conn, page_addr(28, 128 * (conn % 64)), 64, 0, 0, '0, 9));
      if (conn % 2 == 0)
        void'(stim.put(conn, page_addr(28, 16'h8000 + 128 * (conn % 64)), 64));
      if (conn % 4 == 0)
        void'(stim.put(1, page_addr(29, 16 * conn), 100));
    end
    for (int conn = 20; conn < 256; conn++)
      if (conn % 2 == 1)
        void'(stim.put(conn, page_addr(28, 16'h8000 + 128 * (conn % 64)), 64));
    wait_quiet();
    for (int conn = 20; conn < 256; conn++)
      if (event_at(EV_DROPPED, conn, 24'd1) < 0 && event_at(EV_KEY, conn, 24'd0) >= 0)
        fail($sformatf("conn %0d took a put after its fault", conn));

    flag_edges();
    exokay_cases();
  endtask

  // configuration against traffic in flight
  task automatic test_config();
    logic [63:0] operand;
    int generation;
    int old_response;
    watchdog_cycles = 15000;
    b_latency_min = 10;
    b_latency_max = 30;
    apply_reset(16);
    configure(12);

    // key loads between lookups
    stim.send_key(6, page_addr(24), 2 * 65536, 1, 1, 1);
    void'(stim.put(1, page_addr(24, 16'h0100), 300, 0, 0, '0, 6));
    stim.send_key(6, '0, '0, 0, 0, 0);
    void'(stim.put(2, page_addr(24, 16'h0200), 100, 0, 0, '0, 6));
    stim.send_key(6, page_addr(26), 65536, 1, 1, 1);
    void'(stim.put(1, page_addr(26, 16'h0300), 200, 0, 0, '0, 6));
    void'(stim.put(3, page_addr(24, 0), 64, 0, 0, '0, 6));

    // page loads between lookups
    void'(stim.put(1, page_addr(27, 16'h0040), 500));
    stim.send_page(1, page_addr(27), 52'h7_7700_0000_0000, 1);
    void'(stim.put(1, page_addr(27, 16'h0400), 500));
    stim.send_page(1, page_addr(27), '0, 0);
    void'(stim.put(4, page_addr(27, 16'h0800), 64));
    stim.send_page(1, page_addr(27), phys_page(27), 1);
    void'(stim.put(1, page_addr(27, 16'h0900), 64));

    // both ways hit: way 0 wins
    stim.send_page(1, page_addr(28), 52'h7_7710_0000_0000, 1);
    void'(stim.put(1, page_addr(28, 16'h0010), 100));
    stim.send_page(0, page_addr(28), '0, 0);
    void'(stim.put(1, page_addr(28, 16'h0020), 100));
    wait_quiet();

    // reopen with writes outstanding, their responses after the open
    stim.send_open(9, 3);
    for (int psn = 3; psn <= 5; psn++)
      hold_fragment(9, psn);
    for (int k = 0; k < 3; k++)
      void'(stim.put(9, page_addr(29, 4096 * k), 200));
    wait_quiet();
    generation = model.generation[9];
    stim.send_open(9, 0);
    for (int k = 0; k < 4; k++)
      void'(stim.put(9, page_addr(29, 16'h8000 + 4096 * k), 200));
    operand = stim.put(9, page_addr(29, 16'hc000), 200, 1);
    wait_ingress();
    wait_open_applied();
    wait_quiet();
    for (int psn = 3; psn <= 5; psn++)
      release_fragment(9, psn, -1, generation);
    wait_quiet();
    wait_cycles(100);
    if (atom_cycle.exists(operand))
      fail("signal released before its own data was answered after the reopen");
    release_fragment(9, 3);
    release_fragment(9, 4);
    wait_atomic(operand);

    // two opens within a round trip
    stim.send_open(7, 20);
    hold_fragment(7, 20);
    void'(stim.put(7, page_addr(30, 0), 64));
    wait_quiet();
    b_hold_fragment.delete({8'd7, 24'd20});
    generation = model.generation[7];
    stim.send_open(7, 50);
    stim.send_open(7, 20);
    operand = stim.put(7, page_addr(30, 4096), 64, 1);
    wait_cycles(200);
    b_cycle.delete({8'd7, 24'd20});
    release_fragment(7, 20, -1, generation);
    wait_response(7, 20);
    old_response = b_cycle[{8'd7, 24'd20}];
    wait_atomic(operand);
    if (fragment_start(7, 20) <= old_response)
      fail("a fragment behind a second open entered before the first open's writes were answered");

    // an open followed at once by a signal, with a response from before the open
    stim.send_open(8, 100);
    hold_fragment(8, 100);
    void'(stim.put(8, page_addr(31, 0), 64));
    wait_quiet();
    b_hold_fragment.delete({8'd8, 24'd100});
    generation = model.generation[8];
    stim.send_open(8, 100);
    operand = stim.put(8, page_addr(31, 4096), 64, 1);
    release_fragment(8, 100, -1, generation);
    wait_atomic(operand);

    // an open with a signal pending
    b_hold_conn[10] = 1;
    void'(stim.put(10, page_addr(32, 0), 64));
    operand = stim.put(10, page_addr(32, 4096), 64, 1);
    wait_quiet();
    stim.send_open(10, 500);
    wait_ingress();
    wait_open_applied();
    b_hold_conn[10] = 0;
    wait_quiet();
    if (atom_cycle.exists(operand))
      fail("a signal pending at an open was released");
    operand = stim.put(10, page_addr(32, 8192), 64, 1);
    wait_atomic(operand);
    wait_quiet();

    open_meets_error();
    bounds_sweep();
    flag_sweep();
    drain_checks();
    case_name = "head after open";
    head_after_open();
    case_name = "";
  endtask

  // HEAD events from before an open

  // The bench acts as the packet pipeline. Once ing_ready is high and no event waits, it offers
  // the highest PSN of conn that the window from the ports allows. The HEAD of stale, recorded
  // before the open whose beat was taken at cycle beat, must have left while ing_ready was still
  // low, and the put must be written with no WINDOW fault.
  task automatic window_after_open(string what, int conn, logic [23:0] stale, int beat, logic [47:0] addr);
    logic [23:0] psn;
    int start;
    int head_at;
    int risen;
    string outcome;
    start = cycle;
    while ((ing_ready !== 1'b1 || evt_valid === 1'b1) && cycle - start < 200)
      @(negedge clk_core);
    psn = port_head[conn] + 24'd63;
    b_cycle.delete({8'(conn), psn});
    event_cycle.delete({4'(EV_WINDOW), 8'(conn), psn});
    stim.beyond_window = 1;
    void'(stim.put_at(conn, psn, addr, 64));
    stim.beyond_window = 0;
    wait_ingress();
    start = cycle;
    while (!b_cycle.exists({8'(conn), psn}) && cycle - start < 200)
      @(negedge clk_core);
    wait_cycles(20);

    head_at = event_at(EV_HEAD, conn, stale);
    risen = open_applied_cycle.exists(conn) ? open_applied_cycle[conn] : -1;
    outcome = "written";
    if (event_at(EV_WINDOW, conn, psn) >= beat)
      outcome = "WINDOW fault";
    $display("%s: HEAD %0d taken at cycle %0d, ing_ready high again from cycle %0d, put of psn %0d from a window at %0d, %s",
             what, stale, head_at - beat, risen - beat, psn, port_head[conn], outcome);
    if (head_at <= beat)
      fail($sformatf("%s: the HEAD of psn %0d did not wait for the open's beat (taken at cycle %0d)", what, stale,
                     head_at - beat));
    else if (risen <= beat)
      fail($sformatf("%s: ing_ready did not rise after the open's beat", what));
    else if (head_at >= risen)
      fail($sformatf("%s: HEAD conn %0d psn %0d from before the open taken at cycle %0d, after ing_ready rose again at cycle %0d",
                     what, conn, stale, head_at - beat, risen - beat));
    if (!b_cycle.exists({8'(conn), psn}))
      fail($sformatf("%s: put of conn %0d psn %0d not answered", what, conn, psn));
    if (event_at(EV_WINDOW, conn, psn) >= beat || model.error[conn])
      fail($sformatf("%s: put of conn %0d psn %0d, the highest that the window from the ports allowed, faulted with WINDOW",
                     what, conn, psn));
  endtask

  // Connection 30 is opened at 200, and its put of PSN 200 is answered 32 cycles before it is
  // opened again at 190, while evt_ready is low until cycle 20 after that open's beat. Then five
  // rounds with evt_ready high, the open's beat taken 0 to 4 cycles after the response that
  // moves the head.
  task automatic head_after_open();
    int conn;
    int beat;
    int answered;
    logic [23:0] base;
    conn = 30;
    watchdog_cycles = cycle + 5000;
    b_latency_min = 4;
    b_latency_max = 4;
    b_random_order = 0;
    evt_ready_percent = 100;
    fresh_start();

    stim.send_open(conn, 24'd200);
    wait_ingress();
    wait_open_applied();
    wait_cycles(10);
    evt_ready_percent = 0;
    void'(stim.put(conn, page_addr(30, 32), 64));
    wait_response(conn, 200, 200);
    answered = b_cycle[{8'(conn), 24'd200}];
    while (cycle < answered + 31)
      edge_step();
    stim.send_open(conn, 24'd190);
    wait_ingress();
    beat = open_taken_cycle[conn];
    while (cycle < beat + 18)
      edge_step();
    evt_ready_percent = 100;
    window_after_open("evt_ready low until cycle 20", conn, 24'd201, beat, page_addr(30, 16'h1000 + 32));
    wait_quiet();

    for (int offset = 0; offset <= 4; offset++) begin
      string what;
      what = $sformatf("open %0d cycles after the response", offset);
      base = 24'd1000 + 24'(100 * offset);
      stim.send_open(conn, base);
      hold_fragment(conn, base);
      void'(stim.put(conn, page_addr(30, 16'h2000 + 16'(256 * offset) + 32), 64));
      wait_quiet();
      wait_cycles(40);
      edge_step();
      release_fragment(conn, base);
      edge_step(offset);
      stim.send_open(conn, base - 24'd10);
      wait_ingress();
      beat = open_taken_cycle[conn];
      answered = b_cycle.exists({8'(conn), base}) ? b_cycle[{8'(conn), base}] : -1;
      if (beat - answered != offset)
        fail($sformatf("%s: the open's beat was taken %0d cycles after the response", what, beat - answered));
      window_after_open(what, conn, base + 24'd1, beat, page_addr(30, 16'h2000 + 16'(256 * offset) + 160));
      wait_quiet();
    end
  endtask

  // An error response of connection 11 is released from nine cycles before its
  // open reaches the ingress to six cycles after, which brings the fault to S5
  // and S6 in the cycle of the open's decision and in each cycle around it.
  task automatic open_meets_error();
    logic [63:0] operand;
    logic [23:0] psn;
    logic [23:0] open_psn;
    int axi_cycle;
    int stale_cycle;
    psn = stim.next_psn[11];
    model.open_race = 1;
    for (int offset = -9; offset <= 6; offset++) begin
      open_psn = psn + 24'd100;
      hold_fragment(11, psn);
      hold_fragment(11, psn + 24'd1);
      b_error_fragment[{8'd11, psn}] = 2'b10;
      void'(stim.put(11, page_addr(33, 0), 64));
      void'(stim.put(11, page_addr(33, 4096), 64, 1));
      wait_quiet();
      wait_cycles(40);

      if (offset < 0) begin
        release_fragment(11, psn);
        wait_cycles(-offset);
        stim.send_open(11, open_psn);
      end else begin
        stim.send_open(11, open_psn);
        wait_cycles(offset);
        release_fragment(11, psn);
      end
      wait_ingress();
      wait_open_applied();
      release_fragment(11, psn + 1);

      operand = stim.put(11, page_addr(34, 0), 64, 1);
      void'(stim.put(11, page_addr(34, 4096), 64));
      wait_atomic(operand, 400);
      wait_quiet();

      axi_cycle = event_at(EV_AXI, 11, psn);
      stale_cycle = event_at(EV_STALE, 11, psn);
      if ((axi_cycle >= 0) == (stale_cycle >= 0))
        fail($sformatf("error response of psn %0d released at offset %0d from the open: AXI at %0d, STALE at %0d",
                       psn, offset, axi_cycle, stale_cycle));
      if (axi_cycle >= 0 && event_at(EV_SIGNAL_DISCARD, 11, psn + 24'd1) < 0)
        fail($sformatf("AXI fault of psn %0d taken ahead of the open without SIGNAL_DISCARD of psn %0d", psn, psn + 24'd1));
      psn = open_psn + 24'd2;
    end
    model.open_race = 0;
  endtask

  function automatic logic [47:0] random48();
    return {stim.random32(), stim.random32()}[47:0];
  endfunction

  // lowest set bit at position, random above it
  function automatic logic [47:0] random_edge(int position);
    return (random48() & ~((48'd2 << position) - 48'd1)) | (48'd1 << position);
  endfunction

  // Key bounds with their lowest set bit at every position, each probed just
  // inside and just outside, so every block of the compare sees a long carry.
  // The probes miss the page cache, so a fragment in bounds is a PAGE fault.
  task automatic bounds_sweep();
    for (int k = 0; k < 240; k++) begin
      int conn;
      int position;
      int length;
      logic [47:0] base;
      logic [47:0] limit;
      logic [63:0] size;
      logic [47:0] addr;
      conn = 16 + k;
      position = k % 48;
      length = k % 16 == 5 ? stim.random_range(97, 4096) : stim.random_range(1, 96);
      if (k < 144) begin
        base = random_edge(position);
        size = 64'h1000 + ({stim.random32(), stim.random32()} >> stim.random_range(4, 60));
        case (k / 48)
          0: addr = base - 48'd1;
          1: addr = base - (48'd1 << stim.random_range(0, position));
          default: addr = base;
        endcase
      end else begin
        limit = random_edge(position);
        if (limit < 48'h4000)
          limit = limit | 48'h8000_0000_0000;
        base = 48'(({stim.random32(), stim.random32()} % 64'(limit - 48'h2000)));
        size = 64'(limit - base);
        addr = k < 192 ? limit - 48'(length) : limit - 48'(length) + 48'd1;
      end
      stim.send_key(150, base, size, 1, 1, 1);
      void'(stim.put_at(conn, 24'd0, addr, length, 0, 0, '0, '0, 150));
    end
    wait_quiet();
  endtask

  // flag addresses below the key's base by a different high bit each time,
  // with both the payload and the flag in mapped pages
  task automatic flag_sweep();
    for (int position = 19; position < 47; position++) begin
      logic [47:0] base;
      base = page_addr(41) + (48'd1 << position) + 48'(8 * stim.random_range(0, 16'h0e00));
      stim.send_page(0, base, phys_page(position), 1);
      stim.send_key(151, base, 64'h1_0000, 1, 1, 1);
      void'(stim.put(11, base + 48'd64, 64, 1, 0, page_addr(41, 8 * stim.random_range(0, 8191)), 151));
    end
    wait_quiet();
  endtask

  // signal release, overflow queue, resends
  task automatic test_signals();
    logic [63:0] operand;
    logic [63:0] later;
    logic [47:0] flag;
    int start;
    int accepted;
    watchdog_cycles = 20000;
    b_latency_min = 10;
    b_latency_max = 30;
    apply_reset(16);
    configure(32);

    // nine back-to-back 9-beat put-with-signals on one connection, all held
    b_hold_conn[20] = 1;
    stim.send_open(20, 0);
    for (int k = 0; k < 9; k++)
      void'(stim.put(20, page_addr(10, 2048 * k + 32), 1120, 1));
    wait_ingress();
    start = fragment_start(20, 0);
    $display("nine 9-beat put-with-signals on one connection: 81 beats in %0d cycles", last_beat_cycle - start + 1);
    if (last_beat_cycle - start + 1 > 90)
      fail("put-with-signals on one connection held the stream");

    // the tenth overflows, another connection still arms
    void'(stim.put(20, page_addr(11, 32), 96, 1));
    operand = stim.put(21, page_addr(11, 16'h1000 + 32), 96, 1);
    wait_atomic(operand);
    wait_quiet();

    // overflow drops with evt_ready low are never lost
    evt_ready_percent = 0;
    for (int k = 0; k < 10; k++)
      void'(stim.put(20, page_addr(11, 16'h2000 + 128 * k + 32), 96, 1));
    wait_cycles(150);
    accepted = 0;
    for (int psn = 10; psn < 20; psn++)
      if (fragment_start(20, psn) >= 0)
        accepted++;
    $display("%0d of 10 overflowing fragments entered while evt_ready was low", accepted);
    evt_ready_percent = 100;
    wait_quiet();

    // released in psn order, then the dropped ones resent
    b_hold_conn[20] = 0;
    wait_quiet();
    stim.next_psn[20] = 9;
    for (int k = 0; k < 11; k++) begin
      if (k == 7)
        wait_quiet();
      void'(stim.put(20, page_addr(11, 16'h3000 + 128 * k + 32), 96, 1));
    end
    wait_quiet();

    // psns 9 and 11 signal, 8 and 10 arrive after them
    stim.send_open(22, 8);
    operand = stim.put_at(22, 9, page_addr(12, 32), 96, 1);
    later = stim.put_at(22, 11, page_addr(12, 160), 96, 1);
    void'(stim.put_at(22, 8, page_addr(12, 288), 96));
    void'(stim.put_at(22, 10, page_addr(12, 416), 96));
    wait_quiet();

    // a resend behind the head is disarmed at its own response
    stim.send_open(23, 0);
    flag = page_addr(12, 16'h1000);
    operand = stim.put_at(23, 0, page_addr(12, 16'h2000), 64, 1, 1, flag);
    wait_atomic(operand);
    wait_quiet();
    void'(stim.put_at(23, 0, page_addr(12, 16'h2000), 64, 1, 1, flag, operand));
    wait_quiet();

    // a resend of a signal that has not committed is applied once
    stim.send_open(24, 4);
    flag = page_addr(12, 16'h3000);
    operand = stim.put_at(24, 5, page_addr(12, 16'h4000), 64, 1, 1, flag);
    wait_quiet();
    void'(stim.put_at(24, 4, page_addr(12, 16'h5000), 64));
    void'(stim.put_at(24, 5, page_addr(12, 16'h4000), 64, 1, 1, flag, operand));
    wait_quiet();

    // a signal and its resend both in the overflow queue
    stim.send_open(27, 3);
    hold_fragment(27, 3);
    void'(stim.put_at(27, 3, page_addr(12, 16'h6000), 64, 1));
    operand = stim.put_at(27, 5, page_addr(12, 16'h6100), 64, 1, 1, page_addr(12, 16'h6200));
    void'(stim.put_at(27, 5, page_addr(12, 16'h6100), 64, 1, 1, page_addr(12, 16'h6200), operand));
    void'(stim.put_at(27, 4, page_addr(12, 16'h6300), 64));
    wait_quiet();
    release_fragment(27, 3);
    wait_quiet();

    // the lowest passed psn leaves first, wherever it is held
    stim.send_open(25, 4);
    flag = page_addr(13, 16'h0080);
    hold_fragment(25, 4);
    void'(stim.put_at(25, 4, page_addr(13, 16'h1000), 64, 1, 0, flag));
    b_hold_conn[26] = 1;
    for (int k = 0; k < 9; k++)
      void'(stim.put(26, page_addr(13, 16'h2000 + 128 * k), 64, 1));
    wait_quiet();
    operand = stim.put_at(25, 5, page_addr(13, 16'h3000), 64, 1, 0, flag);
    wait_quiet();
    release_fragment(25, 4);
    wait_quiet();
    hold_fragment(25, 6);
    later = stim.put_at(25, 6, page_addr(13, 16'h4000), 64, 1, 0, flag);
    b_hold_conn[26] = 0;
    wait_quiet();
    release_fragment(25, 6);
    wait_quiet();
    void'(stim.put_at(25, 5, page_addr(13, 16'h3000), 64, 1, 0, flag, operand));
    wait_atomic(later);
    if (!atom_cycle.exists(operand) || atom_cycle[operand] > atom_cycle[later])
      fail("psn 6 left before the resent psn 5");
    wait_quiet();

    queue_order();
    queue_discard();
    arm_meets_response();
    release_meets_resend();
    drain_checks();
    test_overflow_gap();
    drain_checks();
    case_name = "overflow stream";
    overflow_stream();
    case_name = "";
    drain_checks();
    case_name = "spare partner";
    spare_partner();
    case_name = "";
    drain_checks();
    test_queue_copies();
  endtask

  // Connection 31 holds a signal in the table and its resend in the overflow queue. The
  // first response of the PSN releases the table entry, and the resend's response follows
  // at four to twelve cycles, so that it passes through the pipeline just behind the
  // release. The resend is discarded with DUPLICATE at the release, and its own response
  // must find no signal left to discard.
  task automatic release_meets_resend();
    logic [63:0] operand;
    logic [47:0] flag;
    logic [23:0] psn;
    int first;
    int second;
    model.release_race = 1;
    for (int delay = 4; delay <= 12; delay++) begin
      psn = stim.next_psn[31];
      flag = page_addr(18, 16'hff00 + 8 * delay);
      hold_fragment(31, psn);
      operand = stim.put(31, page_addr(18, 128 * delay), 64, 1, 0, flag);
      wait_quiet();
      void'(stim.put_at(31, psn, page_addr(18, 128 * delay), 64, 1, 0, flag, operand));
      wait_quiet();
      wait_cycles(40);

      first = -1;
      second = -1;
      foreach (outstanding[i])
        if (bursts[outstanding[i]].conn == 31 && bursts[outstanding[i]].psn == psn) begin
          if (first < 0)
            first = outstanding[i];
          else
            second = outstanding[i];
        end
      if (second < 0) begin
        fail($sformatf("psn %0d of connection 31 and its resend are not both outstanding", psn));
        break;
      end
      b_hold_fragment.delete({8'd31, psn});
      bursts[first].held = 0;
      wait_cycles(delay);
      bursts[second].held = 0;
      wait_atomic(operand, 400);
      wait_quiet();

      if (event_at(EV_DUPLICATE, 31, psn) < 0 || event_at(EV_RESEND, 31, psn) >= 0)
        fail($sformatf("resend of psn %0d answered %0d cycles after the release: DUPLICATE at %0d, RESEND at %0d",
                       psn, delay, event_at(EV_DUPLICATE, 31, psn), event_at(EV_RESEND, 31, psn)));
    end
    model.release_race = 0;
  endtask

  // Connection 30 is opened at the PSN that its pending row already holds, and the
  // response of that PSN is followed by the arm of the next one at zero to three
  // cycles, so that the arm lands while the response is between its pending read
  // and its update. The signal must wait for its own response.
  task automatic arm_meets_response();
    logic [63:0] operand;
    logic [23:0] psn;
    psn = 24'd0;
    for (int delay = 0; delay <= 3; delay++) begin
      stim.send_open(30, psn);
      hold_fragment(30, psn);
      hold_fragment(30, psn + 24'd1);
      void'(stim.put(30, page_addr(17, 128 * delay), 64));
      wait_quiet();
      wait_cycles(40);

      release_fragment(30, psn);
      wait_cycles(delay);
      operand = stim.put(30, page_addr(17, 4096 + 128 * delay), 64, 1);
      wait_quiet();
      wait_cycles(60);
      if (atom_cycle.exists(operand))
        fail($sformatf("signal of psn %0d armed %0d cycles after the response of psn %0d left before its own response",
                       psn + 24'd1, delay, psn));
      release_fragment(30, psn + 1);
      wait_atomic(operand, 400);
      psn = psn + 24'd1;
    end
  endtask

  // A full overflow queue of one connection, armed out of psn order with a
  // duplicate, all passed by the head at once. The model checks that the
  // atomics leave in psn order.
  task automatic queue_order();
    int orders [4][9] = '{'{4, 7, 2, 8, 2, 5, 1, 6, 3},
                          '{8, 1, 7, 2, 6, 3, 5, 3, 4},
                          '{1, 8, 3, 6, 5, 4, 7, 2, 6},
                          '{5, 3, 8, 1, 1, 7, 2, 6, 4}};
    for (int round = 0; round < 4; round++) begin
      logic [23:0] base;
      base = 24'(200 * round + 100);
      stim.send_open(28, base);
      hold_fragment(28, base);
      void'(stim.put_at(28, base, page_addr(14, 0), 64));
      for (int k = 0; k < 9; k++)
        void'(stim.put_at(28, base + 24'(orders[round][k]), page_addr(14, 16'h1000 * (round + 1) + 128 * k), 64, 1));
      wait_quiet();
      release_fragment(28, base);
      wait_quiet();
    end
  endtask

  // Each of eight connections holds one signal in the table and one in the
  // overflow queue. A fault on each in turn discards its own queue entry alone.
  task automatic queue_discard();
    for (int conn = 40; conn < 48; conn++) begin
      b_hold_conn[conn] = 1;
      void'(stim.put(conn, page_addr(15, 128 * conn), 64, 1));
      wait_cycles(4);
    end
    for (int conn = 40; conn < 48; conn++)
      void'(stim.put(conn, page_addr(15, 16'h2000 + 128 * conn), 64, 1));
    wait_quiet();
    for (int step = 0; step < 8; step++) begin
      int conn;
      conn = 40 + (step * 3) % 8;
      void'(stim.put(conn, page_addr(15, 16'h4000 + 128 * conn), 64, 0, 0, '0, 9));
      wait_ingress();
      wait_cycles(20);
      if (event_at(EV_SIGNAL_DISCARD, conn, 24'd1) < 0 || event_at(EV_SIGNAL_DISCARD, conn, 24'd0) < 0)
        fail($sformatf("conn %0d fault left a signal without its SIGNAL_DISCARD", conn));
    end
    wait_cycles(80);
    for (int conn = 40; conn < 48; conn++)
      b_hold_conn[conn] = 0;
    wait_quiet();

    // the queue is empty again
    b_hold_conn[48] = 1;
    for (int k = 0; k < 9; k++)
      void'(stim.put(48, page_addr(15, 16'h6000 + 128 * k), 64, 1));
    wait_quiet();
    b_hold_conn[48] = 0;
    wait_quiet();
  endtask

  // fragments split at 4 KiB, answered in both orders
  task automatic split_case(int conn, logic [47:0] addr, int length, int first_piece);
    logic [63:0] operand;
    logic [23:0] psn;
    psn = stim.next_psn[conn];
    hold_fragment(conn, psn);
    operand = stim.put(conn, addr, length, 1);
    wait_quiet();
    release_fragment(conn, psn, first_piece);
    wait_cycles(100);
    if (atom_cycle.exists(operand))
      fail($sformatf("atomic of conn %0d psn %0d left with one piece unanswered", conn, psn));
    release_fragment(conn, psn);
    wait_atomic(operand);
  endtask

  // error responses on the pieces of a split put-with-signal: one AXI event and one
  // SIGNAL_DISCARD, the head stays, and the next put is dropped
  task automatic split_fault_case(int conn, logic [47:0] addr, int length, logic [1:0] resp_first,
                                  logic [1:0] resp_second, int first_piece);
    logic [63:0] operand;
    logic [23:0] psn;
    logic [23:0] head;
    int count;
    stim.send_open(conn, 24'(2000 + 100 * conn));
    wait_ingress();
    wait_open_applied();
    psn = stim.next_psn[conn];
    head = psn;
    hold_fragment(conn, psn);
    b_error_piece[{1'(first_piece), 8'(conn), psn}] = resp_first;
    b_error_piece[{1'(1 - first_piece), 8'(conn), psn}] = resp_second;
    count = event_count[EV_AXI];
    operand = stim.put(conn, addr, length, 1);
    wait_quiet();
    wait_cycles(40);
    release_fragment(conn, psn, first_piece);
    wait_cycles(100);
    release_fragment(conn, psn);
    wait_quiet();
    void'(stim.put(conn, page_addr(7, 16'h0100), 64));
    wait_quiet();
    if (atom_cycle.exists(operand))
      fail($sformatf("signal of conn %0d psn %0d left after an error response on a piece", conn, psn));
    if (event_count[EV_AXI] != count + 1)
      fail($sformatf("split put of conn %0d psn %0d gave %0d AXI events", conn, psn, event_count[EV_AXI] - count));
    if (event_at(EV_SIGNAL_DISCARD, conn, psn) < 0 || event_at(EV_DROPPED, conn, psn + 24'd1) < 0)
      fail($sformatf("split put of conn %0d psn %0d: no SIGNAL_DISCARD, or the next put was not dropped", conn, psn));
    if (model.head[conn] != head)
      fail($sformatf("conn %0d head moved to %0d after an error response", conn, model.head[conn]));
  endtask

  // a split put answered across an open reports one STALE event, at its last response
  task automatic split_stale_case(int conn, logic [47:0] addr, int length, int before_open);
    logic [23:0] psn;
    int count;
    stim.send_open(conn, 24'(3000 + 100 * conn));
    wait_ingress();
    wait_open_applied();
    psn = stim.next_psn[conn];
    hold_fragment(conn, psn);
    count = event_count[EV_STALE];
    void'(stim.put(conn, addr, length));
    wait_quiet();
    if (before_open >= 0) begin
      release_fragment(conn, psn, before_open);
      wait_quiet();
    end
    stim.send_open(conn, 24'(3500 + 100 * conn));
    wait_ingress();
    wait_open_applied();
    release_fragment(conn, psn, before_open == 0 ? 1 : 0);
    wait_cycles(100);
    release_fragment(conn, psn);
    wait_quiet();
    if (event_count[EV_STALE] != count + 1)
      fail($sformatf("split put of conn %0d psn %0d gave %0d STALE events", conn, psn, event_count[EV_STALE] - count));
  endtask

  task automatic test_splits();
    watchdog_cycles = 12000;
    b_latency_min = 5;
    b_latency_max = 20;
    apply_reset(16);
    configure(32);

    split_case(30, page_addr(3, 16'h1f80), 4096, 1);
    split_case(31, page_addr(4, 16'hff80), 4096, 0);
    split_case(30, page_addr(6, 16'h0fc0), 200, 0);
    split_case(31, page_addr(6, 16'h2fc0), 200, 1);

    // error and stale responses on single pieces
    split_fault_case(26, page_addr(9, 16'h1f80), 4096, 2'b10, 2'b00, 0);
    split_fault_case(26, page_addr(9, 16'h3f80), 4096, 2'b11, 2'b00, 1);
    split_fault_case(26, page_addr(9, 16'h5fc0), 200, 2'b00, 2'b10, 0);
    split_fault_case(26, page_addr(9, 16'h7fc0), 200, 2'b00, 2'b11, 1);
    split_fault_case(26, page_addr(10, 16'hff80), 4096, 2'b10, 2'b11, 1);
    split_stale_case(25, page_addr(11, 16'h1f80), 4096, -1);
    split_stale_case(25, page_addr(11, 16'h3fc0), 200, 0);
    split_stale_case(25, page_addr(11, 16'h5fc0), 200, 1);

    // the end of the remote address space, under a key that reaches past 2^48: a put that ends
    // exactly at 2^48 is written, and one that crosses it is out of bounds (KEY), where a wrapped
    // second page number would look up page 0
    stim.send_key(4, 48'hffff_ffff_0000, 64'h2_0000, 1, 1, 1);
    stim.send_page(0, 48'hffff_ffff_0000, {36'h9_8765_00ff, 16'h0000}, 1);
    void'(stim.put(27, 48'hffff_ffff_ff80, 128, 0, 0, '0, 4));
    wait_quiet();
    void'(stim.put(27, 48'hffff_ffff_ff80, 256, 0, 0, '0, 4));
    wait_quiet();

    awready_percent = 70;
    wready_percent = 70;
    b_random_order = 1;
    b_latency_max = 60;
    for (int i = 0; i < 24; i++) begin
      int conn;
      int length;
      int page;
      int block;
      conn = 28 + i % 4;
      length = stim.random_range(2, 4096);
      page = stim.random_range(0, MAPPED_PAGES - 2);
      block = stim.random_range(1, 16);
      void'(stim.put(conn, page_addr(page, 4096 * block - stim.random_range(1, length - 1)), length, stim.chance(60) && stim.signal_fits(conn)));
    end
    wait_quiet();
  endtask

  // resets alone, in mid-traffic, and with test_mode high
  task automatic reset_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int conn;
      conn = i % 8;
      if (i % 3 == 0)
        void'(stim.put(conn, page_addr(i % MAPPED_PAGES, 0), 4096, stim.signal_fits(conn)));
      else
        void'(stim.put(conn, page_addr(i % MAPPED_PAGES, 16'h2000 + 64 * i), stim.random_range(1, 300), stim.signal_fits(conn)));
    end
  endtask

  bit reset_at_handshake = 0;
  int reset_handshake_cycle = -1;

  always @(negedge clk_core) begin
    #(period_ns / 8.0);
    if (reset_at_handshake && axi_awvalid === 1'b1 && ing_ready === 1'b1 && ing_presenting) begin
      axi_awready = 1;
      axi_wready = 0;
      atom_ready = 0;
      evt_ready = 0;
      wready_percent = 0;
      awready_percent = 0;
      rst_core_n = 0;
      reset_at_handshake = 0;
      reset_handshake_cycle = cycle + 1;
      $display("reset asserted at cycle %0d: %0d writes outstanding, burst %0d %0s, %0d atomics and %0d events waiting",
               cycle + 1, outstanding.size() + model.aw_queue.size(), w_burst,
               w_first_cycle.exists(w_burst) ? "part sent" : "not started", model.released.size(),
               model.events_outstanding());
      if (outstanding.size() == 0 || !w_first_cycle.exists(w_burst) || model.released.size() == 0 ||
          model.events_outstanding() == 0)
        fail("the mid-traffic reset missed an outstanding write, a part-sent burst, an atomic or an event");
    end
  end

  // An ingress beat and an AW offered together at the given edge of a reset assertion,
  // counting the first edge that samples rst_core_n low as 1
  task automatic reset_handshake_case(int edge_number);
    int start;
    string ingress;
    string aw;
    awready_percent = 0;
    reset_traffic(4);
    start = cycle;
    while (axi_awvalid !== 1'b1 && cycle - start < 300)
      @(negedge clk_core);
    ing_hold = 1;
    while (ing_presenting)
      @(negedge clk_core);
    if (axi_awvalid !== 1'b1 || ing_ready !== 1'b1 || stim.queue.size() == 0)
      fail("no AW waiting and no beat to offer at the reset");
    rst_core_n = 0;
    repeat (edge_number - 1)
      @(negedge clk_core);
    #(period_ns / 8.0);
    awready_percent = 100;
    axi_awready = 1;
    ing_presenting = 1;
    ing_valid = 1;
    ing_data = stim.queue[0].data;
    ing_first = stim.queue[0].first;
    ing_last = stim.queue[0].last;
    @(posedge clk_core);
    ingress = ing_ready === 1'b1 ? "taken" : "refused";
    aw = axi_awvalid === 1'b1 ? "taken" : "not offered";
    $display("reset edge %0d: ingress beat %s, AW %s", edge_number, ingress, aw);
    @(negedge clk_core);
    stim.flush();
    ing_presenting = 0;
    ing_valid = 0;
    ing_hold = 0;
    wait_cycles(16 - edge_number);
    rst_core_n = 1;
    configure(8);
    reset_traffic(8);
    wait_quiet();
  endtask

  // With test_mode high the macros keep their last read words, so a response taken then
  // repeats the update and head report of the response read before it, and is itself lost.
  task automatic test_mode_response();
    logic [23:0] psn;
    logic [23:0] head;
    int release_cycle;
    void'(stim.put(3, page_addr(2, 32), 96));
    psn = stim.next_psn[5];
    hold_fragment(5, psn);
    void'(stim.put(5, page_addr(2, 16'h1000 + 32), 96));
    wait_quiet();
    head = model.head[3];
    if (event_at(EV_HEAD, 3, head) < 0)
      fail("no direct HEAD report ahead of the test_mode response");
    wait_cycles(20);
    test_mode = 1;
    wait_cycles(2);
    release_cycle = cycle;
    release_fragment(5, psn);
    wait_response(5, psn);
    wait_cycles(12);
    test_mode = 0;
    wait_cycles(20);
    if (event_at(EV_HEAD, 3, head) <= release_cycle)
      fail($sformatf("a response taken with test_mode high did not repeat HEAD %0d of conn 3", head));
    if (model.head_events == 0 || event_at(EV_HEAD, 5, psn + 24'd1) >= 0)
      fail("a response taken with test_mode high was applied");
    stim.send_open(5, 24'd7000);
    wait_ingress();
    wait_open_applied();
  endtask

  task automatic test_reset();
    int start;
    watchdog_cycles = 15000;
    b_latency_min = 10;
    b_latency_max = 30;

    // alone, at the minimum length, with an access waiting for the end of the sweep
    apply_reset(16);
    configure(8);
    reset_traffic(12);
    wait_quiet();

    // in mid-burst with writes, atomics and events outstanding and their readies low
    b_latency_min = 60;
    b_latency_max = 120;
    atom_ready_percent = 0;
    evt_ready_percent = 0;
    reset_traffic(6);
    stim.send_fragment(8'h07, 1, 24'd5, 1, page_addr(1), 64, 1, 0, '0, '0);
    start = cycle;
    while (model.released.size() == 0 && cycle - start < 1000)
      @(negedge clk_core);
    wready_percent = 50;
    reset_traffic(8);
    start = w_beats_seen;
    while (w_beats_seen < start + 10)
      @(negedge clk_core);
    reset_at_handshake = 1;
    start = cycle;
    while (reset_at_handshake && cycle - start < 300)
      @(negedge clk_core);
    if (reset_at_handshake) begin
      fail("no cycle with both an ingress and an AW handshake to reset in");
      reset_at_handshake = 0;
      rst_core_n = 0;
    end
    @(negedge clk_core);
    stim.flush();
    ing_presenting = 0;
    wait_cycles(15);
    rst_core_n = 1;

    // first access after the sweep: the key loaded before the reset must be gone
    void'(stim.put(40, page_addr(1, 0), 64));
    wait_cycles(100);
    wready_percent = 100;
    awready_percent = 100;
    atom_ready_percent = 100;
    evt_ready_percent = 100;
    b_latency_min = 10;
    b_latency_max = 30;
    wait_ingress();
    configure(8);
    reset_traffic(12);
    wait_quiet();

    // released with test_mode high, which holds the sweep
    apply_reset(16, 40);
    configure(8);
    reset_traffic(9);
    wait_quiet();

    test_mode_response();
    reset_traffic(8);
    wait_quiet();

    for (int edge_number = 1; edge_number <= 4; edge_number++)
      reset_handshake_case(edge_number);
  endtask

  // out-of-order responses on one connection, kept inside the window by the head reports
  task automatic test_window_reorder();
    logic [63:0] operand;
    logic [63:0] discarded;
    logic [23:0] head;
    int start;
    int reports;
    int last_response;
    int fault;
    watchdog_cycles = 6000;
    b_latency_min = 60;
    b_latency_max = 60;
    apply_reset(16);
    configure(4);

    // one put a cycle, psn 0 answered after 200 cycles and the others after 60
    stim.send_open(3, 0);
    wait_ingress();
    b_delay_fragment[{8'd3, 24'd0}] = 200;
    start = cycle;
    reports = model.head_events;
    for (int psn = 0; psn < 159; psn++)
      void'(stim.put(3, page_addr(5, 32 + 128 * psn), 96));
    operand = stim.put(3, page_addr(6, 32), 96, 1);
    wait_atomic(operand, 3000);
    last_response = -1;
    for (int psn = 0; psn < 160; psn++) begin
      bit [31:0] key;
      key = {8'd3, 24'(psn)};
      if (!b_cycle.exists(key))
        fail($sformatf("conn 3 psn %0d has no response", psn));
      else if (b_cycle[key] > last_response)
        last_response = b_cycle[key];
    end
    if (event_count[EV_WINDOW] != 0)
      fail("WINDOW fault with every put inside the reported window");
    if (model.error[3] || model.head[3] != 24'd160)
      fail($sformatf("conn 3 head %0d after 160 puts, error %b", model.head[3], model.error[3]));
    if (atom_cycle.exists(operand) && atom_cycle[operand] <= last_response)
      fail($sformatf("signal of psn 159 left at cycle %0d, not after the last response at %0d",
                     atom_cycle[operand], last_response));
    while (model.reported_head[3] != 24'd160 && cycle - last_response < 300)
      @(negedge clk_core);
    if (model.reported_head[3] != 24'd160)
      fail($sformatf("last HEAD of conn 3 reports %0d, head 160", model.reported_head[3]));
    $display("160 puts on one connection committed in %0d cycles, %0d cycles held by the window, %0d HEAD events",
             last_response - start, window_wait_cycles, model.head_events - reports);

    // a put at the reported head plus 64, against the rule, answered while the head is behind
    head = stim.next_psn[2];
    hold_fragment(2, head);
    void'(stim.put(2, page_addr(7, 0), 64));
    discarded = stim.put(2, page_addr(7, 4096), 64, 1);
    stim.beyond_window = 1;
    void'(stim.put_at(2, head + 24'd64, page_addr(7, 8192), 64));
    stim.beyond_window = 0;
    wait_response(2, head + 64);
    start = cycle;
    while (event_at(EV_WINDOW, 2, head + 64) < 0 && cycle - start < 200)
      @(negedge clk_core);
    wait_cycles(40);
    void'(stim.put(2, page_addr(7, 12288), 64));
    wait_quiet();
    release_fragment(2, head);
    wait_quiet();
    fault = event_at(EV_WINDOW, 2, head + 64);
    if (fault < 0)
      fail($sformatf("no WINDOW event for conn 2 psn %0d", head + 64));
    if (event_at(EV_SIGNAL_DISCARD, 2, head + 1) < 0)
      fail("no SIGNAL_DISCARD for the signal pending at the WINDOW fault");
    if (event_at(EV_DROPPED, 2, head + 2) < fault)
      fail("no DROPPED event for the put behind the WINDOW fault");
    if (atom_cycle.exists(discarded))
      fail("signal of a connection in the error state was released");
    if (!model.error[2] || model.head[2] != head)
      fail($sformatf("conn 2 head %0d error %b after the WINDOW fault", model.head[2], model.error[2]));

    // reopened, the connection works again
    stim.send_open(2, 0);
    operand = stim.put(2, page_addr(7, 16384), 64, 1);
    wait_atomic(operand);

    fresh_window();
  endtask

  // An open starts its connection with an empty window. The PSNs after it are answered one at
  // a time in order, and each advance must be reported before the next response, so that a
  // window bit left set by the open shows as a head that skips a PSN.
  task automatic fresh_window();
    logic [23:0] base;
    logic [23:0] psn;
    int start;
    base = 24'd5000;
    stim.send_open(1, base);
    wait_ingress();
    wait_open_applied();
    for (int k = 0; k < 64; k++) begin
      hold_fragment(1, base + 24'(k));
      void'(stim.put(1, page_addr(8, 32 + 128 * k), 96));
    end
    wait_quiet();
    wait_cycles(40);

    for (int k = 0; k < 64; k++) begin
      psn = base + 24'(k);
      release_fragment(1, psn);
      wait_response(1, psn, 200);
      start = cycle;
      while (model.reported_head[1] != psn + 24'd1 && cycle - start < 40)
        @(negedge clk_core);
      if (model.reported_head[1] != psn + 24'd1)
        fail($sformatf("conn 1 opened at %0d: last HEAD %0d after the response of psn %0d", base,
                       model.reported_head[1], psn));
    end
  endtask

  // A directed case that follows another test in its run starts from a reset, with every
  // connection at PSN 0 and only the keys and pages loaded.
  task automatic fresh_start();
    apply_reset(16);
    for (int conn = 0; conn < 256; conn++)
      stim.next_psn[conn] = '0;
    configure(0);
  endtask

  // AW queue

  function automatic void start_write_log();
    aw_log.delete();
    w_log.delete();
    w_log_latency.delete();
    w_log_fragment.delete();
    log_writes = 1;
  endfunction

  function automatic string cycle_list(int cycles [$], int origin);
    string text;
    text = "";
    foreach (cycles[i])
      text = {text, $sformatf(" %0d", cycles[i] - origin)};
    return text;
  endfunction

  // Each put is taken in the cycle after the ing_ready gap that the one ahead of it owes, so
  // the checks start by confirming the beat cycles.
  function automatic bit beats_at(string what, int conns [$], logic [23:0] psns [$], int expected [$], int origin);
    foreach (conns[i])
      if (fragment_start(conns[i], psns[i]) - origin != expected[i]) begin
        fail($sformatf("%s: conn %0d psn %0d taken at cycle %0d, expected %0d", what, conns[i], psns[i],
                       fragment_start(conns[i], psns[i]) - origin, expected[i]));
        return 0;
      end
    return 1;
  endfunction

  // Only the offset inside the 64 KiB page and the crossings set the timing, so the pages are
  // those of key 1's region.
  task automatic aw_queue_late_lines();
    int conns [$] = '{1, 2, 3};
    logic [23:0] psns [$];
    int expected_w [$] = '{6, 7, 8, 9, 10};
    int expected_latency [$] = '{6, 7, 6, 7, 6};
    int origin;
    wait_quiet();
    foreach (conns[i])
      psns.push_back(stim.next_psn[conns[i]]);
    start_write_log();
    ready_check = 1;

    // a page crossing with a late last line, a 4 KiB split with a late last line, an aligned put
    void'(stim.put(1, page_addr(3, 16'hfffd), 23));
    void'(stim.put(2, page_addr(4, 16'h3fff), 19));
    void'(stim.put(3, page_addr(5, 16'ha371), 2));
    wait_quiet();
    ready_check = 0;
    log_writes = 0;

    origin = fragment_start(1, psns[0]);
    $display("AW queue, late lines: beats at 0 2 4, AW at%s, W at%s, latencies%s", cycle_list(aw_log, origin),
             cycle_list(w_log, origin), cycle_list(w_log_latency, 0));
    if (!beats_at("AW queue, late lines", conns, psns, '{0, 2, 4}, origin))
      return;
    if (w_log.size() != expected_w.size()) begin
      fail($sformatf("AW queue, late lines: %0d W beats, expected %0d", w_log.size(), expected_w.size()));
      return;
    end
    foreach (expected_w[i])
      if (w_log[i] - origin != expected_w[i] || w_log_latency[i] != expected_latency[i]) begin
        fail($sformatf("AW queue stall: W beats at%s, expected 6 7 8 9 10; W beat %0d of conn %0d psn %0d took %0d cycles, expected %0d",
                       cycle_list(w_log, origin), i, model.fragments[w_log_fragment[i]].conn,
                       model.fragments[w_log_fragment[i]].psn, w_log_latency[i], expected_latency[i]));
        break;
      end
  endtask

  // A page crossing, a 4 KiB split with a late last line, and a two-beat put-with-signal with
  // three lookups, whose second line waits behind the pieces of the first two.
  task automatic aw_queue_three_lookups();
    int conns [$] = '{1, 2, 3};
    logic [23:0] psns [$];
    int origin;
    int worst;
    wait_quiet();

    // page 48 lies above the pages that configure() maps
    stim.send_page(0, page_addr(48), phys_page(48), 1);
    wait_quiet();
    foreach (conns[i])
      psns.push_back(stim.next_psn[conns[i]]);
    start_write_log();
    ready_check = 1;
    void'(stim.put(1, page_addr(12, 16'hffff), 46));
    void'(stim.put(2, page_addr(48, 16'heff9), 65));
    void'(stim.put(3, page_addr(42, 16'hff6b), 199, 1, 0, page_addr(45, 16'h0100)));
    wait_quiet();
    ready_check = 0;
    log_writes = 0;

    origin = fragment_start(1, psns[0]);
    worst = 0;
    foreach (w_log_latency[i])
      if (w_log_latency[i] > w_log_latency[worst])
        worst = i;
    $display("AW queue, three lookups: W at%s, latencies%s, worst %0d cycles", cycle_list(w_log, origin),
             cycle_list(w_log_latency, 0), w_log_latency[worst]);
    if (!beats_at("AW queue, three lookups", conns, psns, '{0, 2, 4}, origin))
      return;
    if (last_beat_cycle - origin != 6)
      fail($sformatf("AW queue, three lookups: last beat taken at cycle %0d, expected 6", last_beat_cycle - origin));
    if (w_log_latency[worst] > 8)
      fail($sformatf("AW queue stall: W beat %0d of conn %0d psn %0d left %0d cycles after its beat, above 8",
                     worst, model.fragments[w_log_fragment[worst]].conn, model.fragments[w_log_fragment[worst]].psn,
                     w_log_latency[worst]));
  endtask

  task automatic aw_queue_cases();
    b_latency_min = 20;
    b_latency_max = 40;
    awready_percent = 100;
    wready_percent = 100;
    ing_gap_percent = 0;
    aw_queue_late_lines();
    aw_queue_three_lookups();
  endtask

  task automatic test_aw_queue();
    watchdog_cycles = cycle + 4000;
    fresh_start();
    aw_queue_cases();
  endtask

  // AW queue under backpressure

  function automatic void check_aw_cycles(string what, int expected [$], int origin);
    string text;
    text = cycle_list(aw_log, origin);
    $display("%s: AW at%s, W at%s", what, text, cycle_list(w_log, origin));
    if (aw_log.size() != expected.size()) begin
      fail($sformatf("%s: %0d AW handshakes at%s, expected %0d", what, aw_log.size(), text, expected.size()));
      return;
    end
    foreach (expected[i])
      if (aw_log[i] - origin != expected[i]) begin
        fail($sformatf("%s: AW handshakes at%s, expected%s", what, text, cycle_list(expected, 0)));
        return;
      end
  endfunction

  // A page crossing decided late, an aligned put and a 4 KiB split decided early in the
  // next two cycles push two, one and two pieces with axi_awready low, so the second
  // piece of the split fills the last slot. The five pieces leave one a cycle from the
  // first cycle with axi_awready high.
  task automatic aw_queue_full();
    int conns [$] = '{1, 3, 2};
    logic [23:0] psns [$];
    int origin;
    wait_quiet();
    foreach (conns[i])
      psns.push_back(stim.next_psn[conns[i]]);
    start_write_log();
    repeat (20)
      awready_plan.push_back(0);
    void'(stim.put(1, page_addr(3, 16'hfffd), 23));
    void'(stim.put(3, page_addr(5, 16'ha371), 2));
    void'(stim.put(2, page_addr(4, 16'h3fff), 19));
    wait_quiet();
    log_writes = 0;

    origin = fragment_start(1, psns[0]);
    if (!beats_at("AW queue full", conns, psns, '{0, 2, 3}, origin))
      return;
    check_aw_cycles("AW queue full", '{20, 21, 22, 23, 24}, origin);
  endtask

  task automatic test_aw_queue_backpressure();
    watchdog_cycles = cycle + 4000;
    fresh_start();
    b_latency_min = 20;
    b_latency_max = 40;
    awready_percent = 100;
    wready_percent = 100;
    ing_gap_percent = 0;
    aw_queue_full();
  endtask

  // OVERFLOW drop at the head

  function automatic logic [47:0] gap_addr(int conn, logic [23:0] psn);
    return page_addr(20 + conn % 8, 16'h0400 + 16'(128 * psn));
  endfunction

  function automatic logic [47:0] gap_flag(int conn, logic [23:0] psn);
    return page_addr(20 + conn % 8, 16'hf000 + 16'(8 * psn));
  endfunction

  // Each dropped put-with-signal is sent again 200 cycles after its OVERFLOW event, at most
  // resend_limit times, until a copy is written.
  task automatic resend_dropped(int conns [$], logic [23:0] psn, logic [63:0] operands [$], int resend_limit,
                                output bit written_all);
    int dropped_at [$];
    int sent_at [$];
    int resends [$];
    bit written [$];
    int remaining;
    foreach (conns[i]) begin
      dropped_at.push_back(event_at(EV_OVERFLOW, conns[i], psn));
      sent_at.push_back(-1);
      resends.push_back(0);
      written.push_back(0);
      b_cycle.delete({8'(conns[i]), psn});
    end
    remaining = conns.size();
    written_all = 0;
    while (remaining > 0) begin
      @(negedge clk_core);
      foreach (conns[i]) begin
        if (written[i])
          continue;
        if (sent_at[i] >= 0) begin
          if (event_at(EV_OVERFLOW, conns[i], psn) > sent_at[i]) begin
            dropped_at[i] = event_at(EV_OVERFLOW, conns[i], psn);
            sent_at[i] = -1;
            $display("conn %0d psn %0d: copy %0d dropped with OVERFLOW at cycle %0d", conns[i], psn, resends[i],
                     dropped_at[i]);
          end else if (b_cycle.exists({8'(conns[i]), psn})) begin
            written[i] = 1;
            remaining--;
            $display("conn %0d psn %0d: copy %0d armed in %s, answered at cycle %0d", conns[i], psn, resends[i],
                     model.armed_place(conns[i], psn), b_cycle[{8'(conns[i]), psn}]);
          end else if (cycle - sent_at[i] > 300) begin
            fail($sformatf("conn %0d psn %0d: copy %0d neither dropped nor answered within 300 cycles", conns[i], psn,
                           resends[i]));
            return;
          end
        end else if (cycle >= dropped_at[i] + 200) begin
          if (resends[i] == resend_limit) begin
            fail($sformatf("OVERFLOW drop at the head locks conn %0d: psn %0d dropped again at resend %0d, head stays at %0d",
                           conns[i], psn, resends[i], model.head[conns[i]]));
            return;
          end
          void'(stim.put_at(conns[i], psn, gap_addr(conns[i], psn), 64, 1, 0, gap_flag(conns[i], psn), operands[i]));
          resends[i]++;
          sent_at[i] = cycle;
        end
      end
    end
    written_all = 1;
  endtask

  // The head is reported past every PSN, and the atomics leave in PSN order.
  task automatic gap_closed(int conn, int count, logic [63:0] operands [$]);
    int start;
    string cycles;
    for (int psn = 0; psn < count; psn++)
      wait_atomic(operands[psn], 1000);
    start = cycle;
    while (model.reported_head[conn] != 24'(count) && cycle - start < 500)
      @(negedge clk_core);
    if (model.reported_head[conn] != 24'(count))
      fail($sformatf("conn %0d: last HEAD reports %0d, expected %0d", conn, model.reported_head[conn], count));
    cycles = "";
    for (int psn = 0; psn < count; psn++) begin
      if (!atom_cycle.exists(operands[psn]))
        return;
      cycles = {cycles, $sformatf(" %0d", atom_cycle[operands[psn]])};
      if (psn > 0 && atom_cycle[operands[psn]] <= atom_cycle[operands[psn - 1]])
        fail($sformatf("conn %0d: atomic of psn %0d left at cycle %0d, not after psn %0d", conn, psn,
                       atom_cycle[operands[psn]], psn - 1));
    end
    $display("conn %0d: head %0d reported, atomics of psn 0 to %0d at%s", conn, model.reported_head[conn], count - 1, cycles);
  endtask

  // PSN 1 in the table entry, PSNs 2 to 9 in the eight shared entries, then PSN 0.
  task automatic overflow_at_head(output bit passed);
    int conn;
    int origin;
    logic [63:0] operands [$];
    conn = 150;
    stim.next_psn[conn] = 24'd10;
    b_cycle.delete({8'(conn), 24'd0});
    operands.push_back(stim.next_operand(conn, 0));
    edge_step();
    for (int psn = 1; psn <= 9; psn++) begin
      operands.push_back(stim.put_at(conn, psn, gap_addr(conn, psn), 64, 1, 0, gap_flag(conn, psn)));
      edge_step(2);
    end
    origin = fragment_start(conn, 1);
    while (cycle < origin + 116)
      edge_step();
    void'(stim.put_at(conn, 0, gap_addr(conn, 0), 64, 1, 0, gap_flag(conn, 0), operands[0]));
    wait_ingress();
    while (event_at(EV_OVERFLOW, conn, 0) < origin && cycle - origin < 400)
      @(negedge clk_core);
    $display("conn %0d: psn 1 to 9 taken at cycles 0 to %0d, psn 0 at %0d, OVERFLOW at %0d, spare entry reservations in the model: %0d",
             conn, fragment_start(conn, 9) - origin, fragment_start(conn, 0) - origin,
             event_at(EV_OVERFLOW, conn, 0) - origin, model.reservations);
    if (event_at(EV_OVERFLOW, conn, 0) < origin) begin
      fail($sformatf("conn %0d psn 0 was not dropped with OVERFLOW", conn));
      passed = 0;
      return;
    end

    resend_dropped('{conn}, 0, '{operands[0]}, 1, passed);
    if (passed)
      gap_closed(conn, 10, operands);
  endtask

  // Two connections each fill their table entry and half the shared entries, then both drop
  // PSN 0. The first drop reserves the spare entry.
  task automatic overflow_pair(output bit passed);
    int conns [$] = '{160, 161};
    logic [63:0] operands [2][$];
    logic [63:0] first [$];
    int start;
    start = cycle;
    for (int psn = 1; psn <= 5; psn++)
      foreach (conns[i]) begin
        if (operands[i].size() == 0)
          operands[i].push_back(stim.next_operand(conns[i], 0));
        operands[i].push_back(stim.put_at(conns[i], psn, gap_addr(conns[i], psn), 64, 1, 0, gap_flag(conns[i], psn)));
      end
    wait_quiet();
    foreach (conns[i]) begin
      stim.next_psn[conns[i]] = 24'd6;
      void'(stim.put_at(conns[i], 0, gap_addr(conns[i], 0), 64, 1, 0, gap_flag(conns[i], 0), operands[i][0]));
      first.push_back(operands[i][0]);
    end
    wait_ingress();
    wait_cycles(60);
    foreach (conns[i])
      if (event_at(EV_OVERFLOW, conns[i], 0) < start) begin
        fail($sformatf("conn %0d psn 0 was not dropped with OVERFLOW", conns[i]));
        passed = 0;
        return;
      end

    resend_dropped(conns, 0, first, 10, passed);
    if (passed)
      foreach (conns[i])
        gap_closed(conns[i], 6, operands[i]);
  endtask

  task automatic test_overflow_gap();
    bit passed;
    watchdog_cycles = cycle + 8000;
    b_latency_min = 5;
    b_latency_max = 10;
    b_random_order = 0;
    fresh_start();
    overflow_at_head(passed);
    if (!passed)
      return;
    wait_quiet();
    overflow_pair(passed);
    wait_quiet();
  endtask

  // OVERFLOW drops under a response stream

  function automatic logic [47:0] stream_addr(int line);
    return page_addr(line / 512, 32 + 128 * (line % 512));
  endfunction

  // Connection 150 holds PSN 1 in the table and PSNs 2 to 9 in the shared entries, with PSN 0
  // late. Single-beat puts on connections 80 to 95 are offered in every cycle and answered in
  // order 45 cycles after their W beat. Once a response arrives in nearly every cycle, 24
  // put-with-signals of connection 150 join the stream back to back and are dropped with
  // OVERFLOW. The last line of each completes after its beat, so each leaves one cycle with
  // ing_ready low, and the OVERFLOW queue then always has room. No other row of the ingress
  // table applies, so ing_ready is never low in two adjacent cycles, the drops are taken within
  // 48 cycles, and the 300 cycles from the first take 276 fragments, of which 270 are required.
  task automatic overflow_stream();
    int conn;
    int line;
    int start;
    int origin;
    int span;
    int taken;
    int lows;
    int adjacent;
    int longest;
    int run;
    int low_cycles [$];
    logic [63:0] operands [$];
    logic [63:0] signal_operands [$];
    watchdog_cycles = cycle + 6000;
    b_latency_min = 45;
    b_latency_max = 45;
    b_random_order = 0;
    awready_percent = 100;
    wready_percent = 100;
    atom_ready_percent = 100;
    evt_ready_percent = 100;
    ing_gap_percent = 0;
    fresh_start();

    conn = 150;
    operands.push_back(stim.next_operand(conn, 0));
    for (int psn = 1; psn <= 9; psn++)
      operands.push_back(stim.put_at(conn, psn, gap_addr(conn, psn), 64, 1, 0, gap_flag(conn, psn)));
    wait_quiet();

    line = 0;
    start = cycle;
    origin = -1;
    while (origin < 0 || cycle < origin + 300) begin
      if (cycle - start == 400)
        for (int psn = 10; psn <= 33; psn++)
          signal_operands.push_back(stim.put_at(conn, psn, gap_addr(conn, psn), 64, 1, 0, gap_flag(conn, psn)));
      while (stim.queue.size() < 3) begin
        void'(stim.put(stim.random_range(80, 95), stream_addr(line), 64));
        line++;
      end
      if (ing_ready !== 1'b1)
        low_cycles.push_back(cycle + 1);
      @(negedge clk_core);
      if (origin < 0 && fragment_start(conn, 10) >= 0)
        origin = fragment_start(conn, 10);
      if (cycle - start > 1200) begin
        fail("the put-with-signals of conn 150 were not taken");
        return;
      end
    end

    span = fragment_start(conn, 33) - origin + 1;
    taken = 0;
    foreach (first_beat_cycle[key])
      if (first_beat_cycle[key] >= origin && first_beat_cycle[key] < origin + 300)
        taken++;
    lows = 0;
    adjacent = 0;
    longest = 0;
    run = 0;
    foreach (low_cycles[i]) begin
      if (low_cycles[i] < origin || low_cycles[i] >= origin + 300)
        continue;
      lows++;
      run = i > 0 && low_cycles[i - 1] == low_cycles[i] - 1 && low_cycles[i - 1] >= origin ? run + 1 : 1;
      if (run > 1)
        adjacent++;
      if (run > longest)
        longest = run;
    end
    $display("overflow stream: 24 drops of conn 150 taken in %0d cycles; in the 300 cycles from the first, ing_ready low in %0d, %0d in a row at most, %0d fragments taken",
             span, lows, longest, taken);
    if (adjacent > 0)
      fail($sformatf("ing_ready low in %0d cycles that follow a low one, %0d in a row at most, while 24 OVERFLOW drops met a response stream",
                     adjacent, longest));
    if (span > 48)
      fail($sformatf("24 OVERFLOW drops taken in %0d cycles, above 48", span));
    if (taken < 270)
      fail($sformatf("%0d fragments taken in 300 cycles, below 270", taken));
    wait_quiet();
    for (int psn = 10; psn <= 33; psn++)
      if (event_at(EV_OVERFLOW, conn, psn) < origin)
        fail($sformatf("conn %0d psn %0d was not dropped with OVERFLOW", conn, psn));

    // the put that closes the gap takes the spare entry that a probe of conn 150 reserved
    b_cycle.delete({8'(conn), 24'd0});
    start = cycle;
    void'(stim.put_at(conn, 0, gap_addr(conn, 0), 64, 1, 0, gap_flag(conn, 0), operands[0]));
    while (!b_cycle.exists({8'(conn), 24'd0}) && event_at(EV_OVERFLOW, conn, 0) < start && cycle - start < 300)
      @(negedge clk_core);
    if (event_at(EV_OVERFLOW, conn, 0) >= start) begin
      fail($sformatf("psn 0 of conn %0d, which closes the gap, was dropped with OVERFLOW", conn));
      return;
    end
    if (!b_cycle.exists({8'(conn), 24'd0})) begin
      fail($sformatf("psn 0 of conn %0d, which closes the gap, was not answered", conn));
      return;
    end
    gap_closed(conn, 10, operands);
    foreach (signal_operands[i])
      if (atom_seen.exists(signal_operands[i]))
        fail($sformatf("conn %0d psn %0d left an atomic though it was dropped", conn, 10 + i));
  endtask

  // spare entry against the partner of a dropping connection

  function automatic logic [47:0] partner_addr(int conn, logic [23:0] psn);
    return page_addr(30 + conn % 8, 16'(2048 * (conn % 16)) + 16'(128 * psn));
  endfunction

  function automatic logic [47:0] partner_flag(int conn, logic [23:0] psn);
    return page_addr(38 + conn % 8, 16'h8000 + 16'(256 * (conn % 64)) + 16'(8 * psn));
  endfunction

  // Connection 151 holds PSN 1 in its table entry and PSNs 2 to 9 in the eight shared entries,
  // all written and answered, with PSN 0 late.
  task automatic partner_fill(output logic [63:0] operands [$]);
    operands.delete();
    fresh_start();
    stim.send_key(1, 48'h0, 64'h1_0000_0000_0000, 1, 1, 1);
    operands.push_back(stim.next_operand(151, 0));
    for (int psn = 1; psn <= 9; psn++)
      operands.push_back(stim.put_at(151, psn, partner_addr(151, psn), 64, 1, 0, partner_flag(151, psn)));
    wait_quiet();
    b_cycle.delete({8'd150, 24'd0});
    b_cycle.delete({8'd151, 24'd0});
  endtask

  function automatic logic [63:0] partner_put(int conn, logic [23:0] psn, logic [63:0] operand = '0);
    return stim.put_at(conn, psn, partner_addr(conn, psn), 64, 1, 0, partner_flag(conn, psn), operand);
  endfunction

  task automatic writes_done();
    wait_ingress();
    while (model.aw_queue.size() > 0 || model.w_queue.size() > 0)
      @(negedge clk_core);
  endtask

  // From origin, the beat of the first copy of PSN 0 of connection 151, the sender sends that
  // copy again gap cycles after each OVERFLOW event, at most limit times, until one is answered.
  // atom_ready rises at cycle open_at from origin. Returns the number of copies dropped and the
  // cycle of the answer, or -1.
  task automatic partner_resend(int origin, logic [63:0] operand, int gap, int limit, int open_at,
                                output int drops, output int answered);
    int sent_at;
    int dropped_at;
    int resends;
    drops = 0;
    answered = -1;
    sent_at = origin;
    dropped_at = -1;
    resends = 0;
    while (answered < 0) begin
      @(negedge clk_core);
      if (open_at >= 0 && cycle >= origin + open_at)
        atom_ready_percent = 100;
      if (sent_at >= 0) begin
        if (event_at(EV_OVERFLOW, 151, 0) >= sent_at) begin
          drops++;
          dropped_at = event_at(EV_OVERFLOW, 151, 0);
          sent_at = -1;
        end else if (b_cycle.exists({8'd151, 24'd0}) && b_cycle[{8'd151, 24'd0}] >= sent_at) begin
          answered = b_cycle[{8'd151, 24'd0}];
        end else if (cycle - sent_at > 400) begin
          fail($sformatf("copy %0d of conn 151 psn 0 neither dropped nor answered within 400 cycles", resends));
          return;
        end
      end else if (cycle >= dropped_at + gap) begin
        if (resends == limit)
          return;
        void'(partner_put(151, 0, operand));
        resends++;
        sent_at = cycle;
      end
    end
  endtask

  function automatic int atomics_of(logic [63:0] operands [$]);
    int count;
    count = 0;
    foreach (operands[i])
      if (atom_seen.exists(operands[i]))
        count++;
    return count;
  endfunction

  function automatic void reservation_clear(string what);
    if (model.holders.size() != 0 || model.spare_state(cycle) != 0)
      fail($sformatf("%s: the spare entry is still reserved or in use", what));
  endfunction

  // Connection 150, the partner of 151, holds a due signal in its table entry that waits for the
  // atomic port, and its head is past every PSN that it sent. The drop of PSN 0 of 151 must
  // reserve the spare entry for 151, so that its resend is written.
  task automatic partner_backpressure(output bit passed);
    logic [63:0] operands [$];
    logic [63:0] others [$];
    int origin;
    int answered;
    int drops;
    int last_drop;
    passed = 0;
    partner_fill(operands);

    atom_ready_percent = 0;
    others.push_back(partner_put(20, 0));
    others.push_back(partner_put(21, 0));
    wait_response(20, 0);
    wait_response(21, 0);
    wait_cycles(60);

    hold_fragment(150, 0);
    others.push_back(partner_put(150, 0));
    writes_done();
    wait_cycles(RACE_CYCLES);
    release_fragment(150, 0);
    wait_response(150, 0);
    edge_step(20);
    void'(partner_put(151, 0, operands[0]));
    wait_ingress();
    origin = fragment_start(151, 0);

    partner_resend(origin, operands[0], 300, 6, 300, drops, answered);
    last_drop = event_at(EV_OVERFLOW, 151, 0) - origin;
    $display("spare partner, atom_ready low: conn 150 answered at cycle %0d, conn 151 psn 0 dropped %0d times until cycle %0d, %s",
             b_cycle[{8'd150, 24'd0}] - origin, drops, last_drop,
             answered >= 0 ? $sformatf("then armed in %s and answered at cycle %0d", model.armed_place(151, 0), answered - origin)
                           : $sformatf("head %0d, %0d of its ten atomics", model.head[151], atomics_of(operands)));
    if (answered < 0) begin
      fail($sformatf("conn 151 psn 0 dropped with OVERFLOW at each of %0d copies over %0d cycles, head stays at %0d, %0d of its ten atomics",
                     drops, last_drop, model.head[151], atomics_of(operands)));
      return;
    end
    if (drops > 1)
      fail($sformatf("conn 151 psn 0 dropped %0d times, written only at resend %0d", drops, drops));
    gap_closed(151, 10, operands);
    wait_quiet();
    foreach (others[i])
      if (!atom_seen.exists(others[i]))
        fail($sformatf("no atomic for psn 0 of conn %0d", i < 2 ? 20 + i : 150));
    reservation_clear("atom_ready low");
    passed = 1;
  endtask

  // Every ready high. Connections 40 to 79 and then 150 each have PSN 0 written, and the host
  // bridge answers the 41 writes one a cycle in order while the drop of PSN 0 of 151 waits for
  // its probe. The answer of 150 lands at offset cycles from the drop's beat.
  task automatic partner_stream(int offset, int gap, output bit passed, output int answered_150, output int answered_151);
    logic [63:0] operands [$];
    logic [63:0] others [$];
    int conns [$];
    int origin;
    int drops;
    passed = 0;
    answered_151 = -1;
    partner_fill(operands);
    for (int conn = 40; conn < 80; conn++)
      conns.push_back(conn);
    conns.push_back(150);
    foreach (conns[i]) begin
      hold_fragment(conns[i], 0);
      b_cycle.delete({8'(conns[i]), 24'd0});
      others.push_back(partner_put(conns[i], 0));
    end
    writes_done();
    wait_cycles(RACE_CYCLES);
    edge_step();
    void'(partner_put(151, 0, operands[0]));
    wait_ingress();
    origin = fragment_start(151, 0);

    while (cycle < origin + offset - conns.size() - 3)
      edge_step();
    foreach (conns[i])
      release_fragment(conns[i], 0);
    partner_resend(origin, operands[0], gap, 2, -1, drops, answered_151);
    answered_150 = b_cycle.exists({8'd150, 24'd0}) ? b_cycle[{8'd150, 24'd0}] - origin : -1;
    if (answered_151 < 0) begin
      fail($sformatf("150 answered at cycle %0d: conn 151 psn 0 dropped with OVERFLOW at each of %0d copies, head stays at %0d",
                     answered_150, drops, model.head[151]));
      return;
    end
    answered_151 -= origin;
    if (drops > 1)
      fail($sformatf("150 answered at cycle %0d: conn 151 psn 0 dropped %0d times, written only at resend %0d",
                     answered_150, drops, drops));
    gap_closed(151, 10, operands);
    wait_quiet();
    foreach (others[i])
      if (!atom_seen.exists(others[i]))
        fail($sformatf("no atomic for psn 0 of conn %0d", conns[i]));
    reservation_clear($sformatf("150 answered at cycle %0d", answered_150));
    passed = 1;
  endtask

  // Connection 150 drops PSN 1 too, while its table entry holds PSN 0 at its head with the
  // response held back, or a resend of PSN 0 behind its head. Neither lies beyond the head, so
  // the drop of PSN 0 of 151 must still reserve the spare entry for 151.
  task automatic partner_dropped(bit behind, output bit passed);
    logic [63:0] operands [$];
    logic [63:0] partner [$];
    string what;
    int origin;
    int answered;
    int drops;
    passed = 0;
    what = behind ? "a resend of psn 0 behind the head" : "psn 0 at the head";
    partner_fill(operands);
    partner.push_back(partner_put(150, 0));
    if (behind) begin
      wait_atomic(partner[0], 400);
      wait_quiet();
      b_cycle.delete({8'd150, 24'd0});
      void'(partner_put(150, 0));
    end
    hold_fragment(150, 0);
    writes_done();
    wait_cycles(RACE_CYCLES);
    partner.push_back(partner_put(150, 1));
    wait_ingress();
    while (event_at(EV_OVERFLOW, 150, 1) < fragment_start(150, 1) && cycle - fragment_start(150, 1) < 100)
      @(negedge clk_core);
    if (event_at(EV_OVERFLOW, 150, 1) < fragment_start(150, 1)) begin
      fail($sformatf("conn 150 psn 1 was not dropped with OVERFLOW while its table entry held %s", what));
      return;
    end
    edge_step();
    void'(partner_put(151, 0, operands[0]));
    wait_ingress();
    origin = fragment_start(151, 0);

    partner_resend(origin, operands[0], 300, 2, -1, drops, answered);
    $display("spare partner, conn 150 dropped psn 1 holding %s: conn 151 psn 0 dropped %0d times, %s", what, drops,
             answered >= 0 ? $sformatf("then armed in %s and answered at cycle %0d", model.armed_place(151, 0), answered - origin)
                           : "never written");
    if (answered < 0) begin
      fail($sformatf("conn 150 dropped psn 1 holding %s: conn 151 psn 0 dropped with OVERFLOW at each of %0d copies", what, drops));
      return;
    end
    if (drops > 1)
      fail($sformatf("conn 150 dropped psn 1 holding %s: conn 151 psn 0 dropped %0d times", what, drops));
    gap_closed(151, 10, operands);

    release_fragment(150, 0);
    wait_quiet();
    if (behind && event_at(EV_RESEND, 150, 0) < origin)
      fail("the resend of psn 0 of conn 150 behind its head gave no RESEND");
    void'(partner_put(150, 1, partner[1]));
    wait_atomic(partner[1], 400);
    wait_quiet();
    foreach (partner[i])
      if (!atom_seen.exists(partner[i]))
        fail($sformatf("no atomic for psn %0d of conn 150", i));
    reservation_clear(what);
    passed = 1;
  endtask

  task automatic spare_partner();
    bit passed;
    int written;
    int latest;
    int answered_150;
    int answered_151;
    string spread;
    watchdog_cycles = cycle + 60000;
    b_latency_min = 4;
    b_latency_max = 8;
    b_random_order = 0;
    awready_percent = 100;
    wready_percent = 100;
    atom_ready_percent = 100;
    evt_ready_percent = 100;
    ing_gap_percent = 0;
    partner_backpressure(passed);
    partner_dropped(0, passed);
    partner_dropped(1, passed);

    written = 0;
    latest = 0;
    spread = "";
    for (int step = 0; step < 16; step++) begin
      partner_stream(45 + 8 * step, 900, passed, answered_150, answered_151);
      spread = {spread, $sformatf(" %0d", answered_150)};
      if (passed) begin
        written++;
        if (answered_151 > latest)
          latest = answered_151;
      end
    end
    $display("spare partner, 41 answers one a cycle: conn 150 answered at cycles%s; resend of conn 151 psn 0 written in %0d of 16, answered by cycle %0d at the latest",
             spread, written, latest);
    atom_ready_percent = 100;
  endtask

  // overflow queue copies

  function automatic bit queue_empty(string what);
    if (model.queue_possible_count(cycle) != 0) begin
      fail($sformatf("%s: the overflow queue still holds %0d signals", what, model.queue_possible_count(cycle)));
      return 0;
    end
    return 1;
  endfunction

  // The table entry holds psn 0 and shared entries 0 to 6 hold psns 1 to 7, so a copy of
  // the psn in the given entry lands in entry 7 and is discarded with DUPLICATE. Then psn 8
  // takes the table entry and psns 9 to 16 fill entries 0 to 7 again, so that entry 7 and
  // the given entry hold different psns and both must be released.
  task automatic queue_copies_round(int conn, int entry);
    logic [63:0] operands [$];
    logic [47:0] addresses [$];
    logic [23:0] copy;
    int start;
    string what;
    what = $sformatf("conn %0d, copy of entry %0d in entry 7", conn, entry);
    copy = 24'(entry + 1);
    if (!queue_empty(what))
      return;
    start = cycle;
    hold_fragment(conn, 0);
    for (int psn = 0; psn < 8; psn++) begin
      addresses.push_back(page_addr(20 + entry, 128 * psn));
      operands.push_back(stim.put_at(conn, psn, addresses[psn], 64, 1));
    end
    void'(stim.put_at(conn, copy, addresses[copy], 64, 1, 0, stim.default_flag(addresses[copy]), operands[copy]));
    stim.next_psn[conn] = 24'd8;
    wait_quiet();
    release_fragment(conn, 0);
    wait_quiet();
    foreach (operands[psn])
      if (!atom_cycle.exists(operands[psn]))
        fail($sformatf("%s: no atomic for psn %0d", what, psn));
    if (event_at(EV_DUPLICATE, conn, copy) < start)
      fail($sformatf("%s: no DUPLICATE for the copy of psn %0d", what, copy));

    if (!queue_empty(what))
      return;
    start = cycle;
    hold_fragment(conn, 8);
    for (int psn = 8; psn < 17; psn++)
      operands.push_back(stim.put(conn, page_addr(20 + entry, 16'h2000 + 128 * psn), 64, 1));
    wait_quiet();
    release_fragment(conn, 8);
    wait_quiet();
    for (int psn = 8; psn < 17; psn++) begin
      if (!atom_cycle.exists(operands[psn]))
        fail($sformatf("%s: no atomic for psn %0d", what, psn));
      if (event_at(EV_DUPLICATE, conn, psn) >= start)
        fail($sformatf("%s: psn %0d discarded with DUPLICATE though no copy was held", what, psn));
    end
    $display("%s: atomics of psn 0 to 16, DUPLICATE for the copy of psn %0d", what, copy);
  endtask

  task automatic test_queue_copies();
    watchdog_cycles = cycle + 8000;
    b_latency_min = 5;
    b_latency_max = 10;
    b_random_order = 0;
    fresh_start();
    for (int entry = 0; entry < 7; entry++)
      queue_copies_round(170 + entry, entry);
  endtask

  // release rate

  // Single-beat puts on connections 80 to 95 keep two beats waiting at the ingress, each
  // answered in order 45 cycles after its W beat. Eight put-with-signals on idle connections
  // join the stream two cycles apart, so they fall due two cycles apart while a response
  // arrives in nearly every cycle.
  task automatic test_release_rate();
    logic [63:0] operands [$];
    int signal_conns [$];
    int atomics [$];
    int origin;
    int line;
    int largest;
    int atomics_start;
    int responses;
    int load_start;
    real load;
    string gaps;
    string latencies;
    watchdog_cycles = cycle + 6000;
    b_latency_min = 45;
    b_latency_max = 45;
    b_random_order = 0;
    awready_percent = 100;
    wready_percent = 100;
    ing_gap_percent = 0;
    fresh_start();
    for (int conn = 0; conn < 8; conn++) begin
      signal_conns.push_back(130 + conn);
      b_cycle.delete({8'(130 + conn), 24'd0});
    end

    origin = cycle;
    line = 0;
    atomics_start = atomics_total;
    load_start = -1;
    while (atomics_total - atomics_start < 8 && cycle - origin < 1400) begin
      while (stim.queue.size() < 3) begin
        void'(stim.put(80 + line % 16, page_addr(line / 512, 32 + 128 * (line % 512)), 64));
        line++;
      end
      if (cycle - origin == 400) begin
        load_start = cycle;
        responses = responses_total;
        foreach (signal_conns[i]) begin
          operands.push_back(stim.put(signal_conns[i], page_addr(46, 16'h0020 + 16'(128 * i)), 64, 1));
          void'(stim.put(80 + line % 16, page_addr(line / 512, 32 + 128 * (line % 512)), 64));
          line++;
        end
      end
      @(negedge clk_core);
    end
    load = real'(responses_total - responses) / real'(cycle - load_start);
    wait_quiet();

    $display("%0.2f responses a cycle from the first put-with-signal to the last atomic", load);
    if (load < 0.9)
      fail($sformatf("release rate: only %0.2f responses a cycle, so the releases were not measured under load", load));
    foreach (operands[i])
      if (!atom_cycle.exists(operands[i])) begin
        fail($sformatf("no atomic for conn %0d psn 0", signal_conns[i]));
        return;
      end
    foreach (operands[i])
      atomics.push_back(atom_cycle[operands[i]]);
    atomics.sort();
    largest = 0;
    gaps = "";
    for (int i = 1; i < atomics.size(); i++) begin
      gaps = {gaps, $sformatf(" %0d", atomics[i] - atomics[i - 1])};
      if (atomics[i] - atomics[i - 1] > largest)
        largest = atomics[i] - atomics[i - 1];
    end
    latencies = "";
    foreach (operands[i]) begin
      int latency;
      latency = atom_cycle[operands[i]] - b_cycle[{8'(signal_conns[i]), 24'd0}];
      latencies = {latencies, $sformatf(" %0d", latency)};
    end
    $display("releases under a response in nearly every cycle: atomics at%s, gaps%s", cycle_list(atomics, origin), gaps);
    $display("cycles from the due response to the atomic of conn 130 to 137:%s", latencies);
    $display("FIGURE release_interval_cycles %0d", largest);
    if (largest > 18)
      fail($sformatf("release wait: atomics %0d cycles apart under a response in nearly every cycle, above 18", largest));
  endtask

  initial begin
    wait_cycles(2);
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "completions":    test_completions();
      "random":         test_random();
      "faults":         test_faults();
      "config":         test_config();
      "signals":        test_signals();
      "splits":         test_splits();
      "reset":          test_reset();
      "window_reorder": test_window_reorder();
      "aw_queue":       test_aw_queue();
      "aw_queue_backpressure": test_aw_queue_backpressure();
      "queue_copies":   test_queue_copies();
      "overflow_gap":   test_overflow_gap();
      "release_rate":   test_release_rate();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
