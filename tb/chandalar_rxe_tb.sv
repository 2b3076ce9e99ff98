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

  function automatic void fail(string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endfunction

  // bench policies, set by each test

  int  ing_gap_percent = 0;
  int  awready_percent = 100;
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

  // atomic and event side

  int     atom_cycle [logic [63:0]];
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

    model.ready_sample(ing_ready, cycle);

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
      reason = model.atomic_seen(atom_addr, atom_operand, atom_opcode, cycle);
      if (reason != "")
        fail($sformatf("atomic addr %h operand %h opcode %h: %s", atom_addr, atom_operand, atom_opcode, reason));
      atom_cycle[atom_operand] = cycle;
      atomics_total++;
    end

    // events
    if (evt_valid === 1'b1 && evt_ready) begin
      if ($isunknown({evt_code, evt_conn, evt_psn}))
        fail("event with unknown bits");
      if (evt_code == EV_HEAD) begin
        string reason;
        reason = model.head_seen(evt_conn, evt_psn, cycle);
        if (reason != "")
          fail($sformatf("HEAD conn %0d psn %0d %s", evt_conn, evt_psn, reason));
      end else if (!model.event_seen(evt_code, evt_conn, evt_psn, cycle)) begin
        fail($sformatf("unexpected event code %0d conn %0d psn %0d", evt_code, evt_conn, evt_psn));
      end
      model.event_taken(evt_code, cycle);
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
    if (axi_wlast) begin
      w_last_seen[w_burst] = 1;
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

  task automatic finish_run();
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
    end

    $display("FIGURE completion_interval_cycles %0.2f", interval);
    if (interval > 1.0)
      fail($sformatf("completion interval %0.2f cycles above its target of 1", interval));

    marked_reports();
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

  // mixed traffic with backpressure on every channel
  task automatic test_random();
    int count;
    int hold_start;
    int stall_start;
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
      end
      void'(stim.put(conn, addr, length, with_signal, stim.chance(50), flag, region_b ? 2 : 1));
    end
    b_hold_all = 0;
    wait_quiet(50, 8000);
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

  task automatic test_faults();
    logic [63:0] operand;
    logic [23:0] psn;
    watchdog_cycles = 25000;
    b_latency_min = 10;
    b_latency_max = 30;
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

    bounds_sweep();
    flag_sweep();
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
