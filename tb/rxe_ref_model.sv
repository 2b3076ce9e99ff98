package rxe_ref_pkg;

  localparam logic [7:0] OP_PUT        = 8'h01;
  localparam logic [7:0] OP_PUT_SIGNAL = 8'h02;
  localparam logic [7:0] OP_CFG_KEY    = 8'h10;
  localparam logic [7:0] OP_CFG_PAGE   = 8'h11;
  localparam logic [7:0] OP_CFG_OPEN   = 8'h12;

  localparam int EV_KEY            = 1;
  localparam int EV_PAGE           = 2;
  localparam int EV_AXI            = 3;
  localparam int EV_WINDOW         = 4;
  localparam int EV_DROPPED        = 5;
  localparam int EV_SIGNAL_DISCARD = 6;
  localparam int EV_OVERFLOW       = 7;
  localparam int EV_FLAG           = 8;
  localparam int EV_STALE          = 9;
  localparam int EV_RESEND         = 10;
  localparam int EV_FORMAT         = 11;
  localparam int EV_DUPLICATE      = 12;
  localparam int EV_HEAD           = 13;
  localparam int EV_LOST           = 15;

  localparam int OVERFLOW_ENTRIES = 8;
  localparam int TAGS = 64;

  // An OVERFLOW drop only marks its connection's pair (the two connections of a head row). The
  // scoreboard scans the 128 pair marks one a cycle, and picks a marked pair one cycle after the
  // scan reaches it. Its even connection is then probed first, each probe in a slot of its own,
  // and the scan waits for both. A probe reserves the spare entry for its connection and head
  // PSN at S6 when the connection is healthy, holds a signal in the table whose PSN lies beyond
  // the head, and has had an OVERFLOW drop since that signal was armed, and the entry is
  // neither reserved nor in use. From the drop's beat that takes at most PROBE_MARK_CYCLES to
  // the mark, SCAN_PAIRS to the pick (the scan may have just passed the pair), a slot of
  // PROBE_SLOT_CYCLES for each probe under a response in every cycle and PROBE_PIPE_CYCLES from
  // the slot to the reservation register, so RESERVE_CYCLES is 8 + 128 + 2 * 17 + 4 = 174. Each
  // pair picked first adds its two slots, and each release or notice one. The mark comes 4
  // cycles after the beat without backpressure, and 8 allows for AW or W held a few cycles.
  // Where the scan stands is known from reset until marks of two pairs race it, and the model
  // then counts the distance from there instead of SCAN_PAIRS.
  localparam int PROBE_MARK_MIN    = 4;
  localparam int PROBE_MARK_CYCLES = 8;
  localparam int PROBE_SLOT_CYCLES = 17;
  localparam int PROBE_PIPE_CYCLES = 4;
  localparam int SCAN_PAIRS        = 128;
  localparam int RESERVE_CYCLES    = PROBE_MARK_CYCLES + SCAN_PAIRS + 2 * PROBE_SLOT_CYCLES + PROBE_PIPE_CYCLES;

  // A head advance, an arm, an open or a fault ends a reservation in the scoreboard or the signal
  // unit up to this many cycles from the cycle at which the model applies it.
  localparam int RESERVE_SKEW = 24;

  localparam int NEVER = 1 << 30;

  // A decision that depends on how far a request has travelled inside the
  // block is left undecided by the specification. The model refuses to
  // predict one closer than this many cycles to the request that races it.
  localparam int RACE_CYCLES = 32;

  // A head report recorded before an open or a connection fault can still
  // leave the event queue after it. After an open it may leave only while
  // ing_ready has stayed low since the open's beat, and it does not count as
  // reported. In the error state it is accepted until the fault's own event
  // has left, within a cycle bound in case that event was lost.
  localparam int HEAD_GRACE_CYCLES = 500;

  // outcome of a fragment caught by a fault of its connection in flight
  localparam int OUTCOME_NONE    = 0;
  localparam int OUTCOME_WRITTEN = 1;
  localparam int OUTCOME_DROPPED = 2;

  // A fragment whose first beat is taken up to this many cycles after the
  // handshake of a faulting response can still be written.
  localparam int FAULT_REACH_CYCLES = 2;

  typedef enum int {
    SIG_HELD,
    SIG_RELEASED,
    SIG_DONE,
    SIG_DISCARDED
  } signal_state_t;

  typedef struct {
    int          fragment;
    int          piece;
    logic [63:0] addr;
    logic [7:0]  len;
  } aw_expect_t;

  typedef struct {
    logic [1023:0] data;
    logic [127:0]  strb;
    logic          last;
    int            in_cycle;
    int            fragment;
  } w_expect_t;

  typedef struct {
    int code;
    int conn;
    int psn;
    bit optional;
    bit matched;
    int cycle;
  } event_expect_t;

  typedef struct {
    int conn;
    int psn;
    int generation;
    int pieces;
    int issued;
    int done;
    int answered;
    int signal;
    int first_cycle;
    bit with_signal;
    bit undecided;
    bit after_fault;
    int outcome;
  } fragment_t;

  typedef struct {
    int            conn;
    int            psn;
    logic [63:0]   addr;
    logic [63:0]   operand;
    logic [7:0]    opcode;
    signal_state_t state;
    int            arm_cycle;
    int            end_cycle;
    int            fragment;
    int            duplicate_of;
    bit            behind;
    bit            table_definite;
    bit            queue_definite;
    bit            queue_possible;
    bit            spare;
  } signal_t;

  // the pick of a marked pair: its place in the scan (-1 when unknown), whether its mark may
  // have joined the pick before it instead, the first and last cycle of the pick, and from them
  // the first cycle of a reservation by the even connection and the last of one by the odd one
  typedef struct {
    int pair;
    int order;
    bit joined;
    int pick_first;
    int pick_last;
    int first;
    int last;
  } probe_t;

  typedef struct {
    logic [7:0]  opcode;
    logic [7:0]  conn;
    logic [23:0] psn;
    logic [7:0]  key;
    logic [47:0] addr;
    logic [12:0] length;
    logic        kind;
    logic [47:0] flag;
    logic [63:0] operand;
  } header_t;

  function automatic header_t decode_header(logic [1023:0] data);
    header_t header;
    header.opcode  = data[7:0];
    header.conn    = data[15:8];
    header.psn     = data[39:16];
    header.key     = data[47:40];
    header.addr    = data[95:48];
    header.length  = data[108:96];
    header.kind    = data[112];
    header.flag    = data[175:128];
    header.operand = data[255:192];
    return header;
  endfunction

  // serial distance from head to psn, modulo 2^24
  function automatic int psn_distance(logic [23:0] psn, logic [23:0] head);
    logic [23:0] difference;
    difference = psn - head;
    return int'(difference);
  endfunction

  // the block issues no exclusive access, so EXOKAY is an error like SLVERR and DECERR
  function automatic bit error_response(logic [1:0] resp);
    return resp != 2'b00;
  endfunction

  class rxe_ref_model;

    int window_bits;

    // configuration state
    bit          key_valid  [256];
    bit          key_write  [256];
    bit          key_signal [256];
    logic [63:0] key_base   [256];
    logic [63:0] key_end    [256];
    bit          page_valid [2][256];
    logic [23:0] page_tag   [2][256];
    logic [35:0] page_phys  [2][256];

    // connection state
    logic [23:0] head              [256];
    int          generation        [256];
    bit          error             [256];
    bit          error_scoreboard  [256];
    int          error_cycle       [256];
    int          fault_cycle       [256];
    int          last_b_cycle      [256];
    int          last_arm_cycle    [256];
    int          last_head_cycle   [256];
    bit          completed [bit [31:0]];

    // head reports
    logic [23:0] reported_head     [256];
    bit          fault_reported    [256];
    int          head_serial;
    int          head_order      [bit [31:0]];
    int          head_generation [bit [31:0]];
    int          head_events;
    int          open_conn;
    int          open_cycle;
    bit          open_race;
    bit          release_race;

    // transactions
    fragment_t     fragments [$];
    signal_t       signals   [$];
    int            live_signals [$];
    int            tag_fragment [TAGS];
    bit            tag_busy     [TAGS];
    aw_expect_t    aw_queue  [$];
    w_expect_t     w_queue   [$];
    int            released  [$];
    event_expect_t events    [$];
    int            lost_total;
    int            guard_errors;
    int            signals_armed;
    int            exokay_faults;
    bit            race_faults;

    // spare overflow entry: the connections that may hold its reservation, each for its own
    // head, and with one of them the cycle from which it surely does
    int          holders [$];

    // a connection's OVERFLOW drop since its table entry was last armed (0 none, 1 surely, 2
    // either), and its head before the last advance or open
    int          dropped [256];
    logic [23:0] head_before [256];
    int          holder_settled;
    int          reservations;
    probe_t      probes [$];

    // scan of the OVERFLOW marks
    bit          scan_known;
    int          scan_rest;
    int          scan_from;
    int          scan_start;
    int          scan_stall;
    int          scan_last;
    int          scan_last_order;

    // fragment on the stream
    bit          rx_active;
    bit          rx_written;
    int          rx_fragment;
    int          rx_beat;
    logic [63:0] rx_addr;
    int          rx_length;
    logic [63:0] rx_split_line;
    logic [63:0] rx_final_line;
    bit          rx_line_open;
    logic [63:0] rx_line;
    w_expect_t   rx_w;

    function new();
      window_bits = 64;
      race_faults = 0;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 256; i++) begin
        key_valid[i] = 0;
        key_write[i] = 0;
        key_signal[i] = 0;
        key_base[i] = '0;
        key_end[i] = '0;
        for (int way = 0; way < 2; way++) begin
          page_valid[way][i] = 0;
          page_tag[way][i] = '0;
          page_phys[way][i] = '0;
        end
        head[i] = '0;
        generation[i] = 0;
        error[i] = 0;
        error_scoreboard[i] = 0;
        error_cycle[i] = -1000000;
        fault_cycle[i] = -1000000;
        last_b_cycle[i] = -1000000;
        last_arm_cycle[i] = -1000000;
        last_head_cycle[i] = -1000000;
        reported_head[i] = '0;
        fault_reported[i] = 0;
        dropped[i] = 0;
        head_before[i] = '0;
      end
      completed.delete();
      head_order.delete();
      head_generation.delete();
      head_serial = 0;
      head_events = 0;
      for (int i = 0; i < 256; i++)
        record_head(i);
      open_conn = -1;
      open_cycle = 0;
      open_race = 0;
      release_race = 0;
      fragments.delete();
      signals.delete();
      live_signals.delete();
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_fragment[tag] = -1;
        tag_busy[tag] = 0;
      end
      aw_queue.delete();
      w_queue.delete();
      released.delete();
      events.delete();
      lost_total = 0;
      holders.delete();
      holder_settled = NEVER;
      reservations = 0;
      probes.delete();
      scan_known = 1;
      scan_rest = 0;
      scan_last = -1;
      rx_active = 0;
      rx_written = 0;
      rx_line_open = 0;
    endfunction

    function void guard(string message);
      guard_errors++;
      $error("model: undecidable case, %s", message);
    endfunction

    function void expect_event(int code, int conn, int psn, bit optional, int cycle);
      event_expect_t entry;
      entry.code = code;
      entry.conn = conn;
      entry.psn = psn & 24'hffffff;
      entry.optional = optional;
      entry.matched = 0;
      entry.cycle = cycle;
      events.push_back(entry);
    endfunction

    // translation

    function bit page_lookup(logic [63:0] addr, output logic [35:0] phys);
      logic [7:0]  set;
      logic [23:0] tag;
      set = addr[23:16];
      tag = addr[47:24];
      phys = '0;
      for (int way = 0; way < 2; way++) begin
        if (page_valid[way][set] && page_tag[way][set] == tag) begin
          phys = page_phys[way][set];
          return 1;
        end
      end
      return 0;
    endfunction

    function logic [63:0] physical(logic [63:0] addr);
      logic [35:0] phys;
      void'(page_lookup(addr, phys));
      return {12'h000, phys, addr[15:0]};
    endfunction

    function bit key_allows(logic [7:0] key, logic [63:0] addr, int length);
      logic [63:0] last;
      last = addr + 64'(length);
      return key_base[key] <= addr && last <= key_end[key] && last <= 64'h1_0000_0000_0000;
    endfunction

    // connection faults

    function void connection_error(int conn, bit scoreboard, int cycle);
      error[conn] = 1;
      error_scoreboard[conn] = scoreboard;
      error_cycle[conn] = cycle;
      fault_reported[conn] = 0;
      end_reservation(conn, cycle);
      foreach (live_signals[i]) begin
        int id;
        id = live_signals[i];
        if (signals[id].conn == conn) begin
          if (signals[id].state == SIG_HELD) begin
            signals[id].state = SIG_DISCARDED;
            signals[id].end_cycle = cycle;
            expect_event(EV_SIGNAL_DISCARD, conn, signals[id].psn, 0, cycle);
            if (scoreboard)
              spare_left(id, cycle);
          end else if (signals[id].state == SIG_RELEASED) begin
            guard($sformatf("fault on connection %0d while its signal psn %0d is being released", conn, signals[id].psn));
          end
        end
      end
      if (scoreboard) begin
        foreach (fragments[f]) begin
          if (fragments[f].conn == conn && fragments[f].issued == 0 && fragments[f].outcome == OUTCOME_NONE &&
              fragments[f].generation == generation[conn]) begin
            fragments[f].undecided = 1;
            fragments[f].after_fault = 0;
          end
        end
      end
    endfunction

    // The fragment is written or dropped. A written put-with-signal gives one
    // SIGNAL_DISCARD, which for a fragment ahead of the fault is already
    // expected from the fault itself.
    function void resolve(int f, bit written, int cycle);
      int conn;
      conn = fragments[f].conn;
      fragments[f].undecided = 0;
      fragments[f].outcome = written ? OUTCOME_WRITTEN : OUTCOME_DROPPED;
      if (written) begin
        if (fragments[f].with_signal && fragments[f].after_fault)
          expect_event(EV_SIGNAL_DISCARD, conn, fragments[f].psn, 0, cycle);
        return;
      end
      begin
        aw_expect_t aw_keep [$];
        w_expect_t  w_keep [$];
        foreach (aw_queue[i])
          if (aw_queue[i].fragment != f)
            aw_keep.push_back(aw_queue[i]);
        aw_queue = aw_keep;
        foreach (w_queue[i])
          if (w_queue[i].fragment != f)
            w_keep.push_back(w_queue[i]);
        w_queue = w_keep;
      end
      if (fragments[f].with_signal && !fragments[f].after_fault) begin
        foreach (events[i])
          if (!events[i].matched && events[i].code == EV_SIGNAL_DISCARD && events[i].conn == conn &&
              events[i].psn == fragments[f].psn) begin
            events.delete(i);
            break;
          end
      end
      expect_event(EV_DROPPED, conn, fragments[f].psn, 0, cycle);
    endfunction

    function int undecided_count();
      int count;
      count = 0;
      foreach (fragments[f])
        if (fragments[f].undecided)
          count++;
      return count;
    endfunction

    // signal bookkeeping

    function bit possibly_held(int id, int cycle);
      case (signals[id].state)
        SIG_HELD, SIG_RELEASED: return 1;
        SIG_DISCARDED:          return cycle - signals[id].end_cycle < 2 * RACE_CYCLES;
        default:                return 0;
      endcase
    endfunction

    function void prune_signals(int cycle);
      int keep [$];
      foreach (live_signals[i])
        if (possibly_held(live_signals[i], cycle))
          keep.push_back(live_signals[i]);
      live_signals = keep;
    endfunction

    function bit connection_holds_signal(int conn, int cycle);
      foreach (live_signals[i])
        if (signals[live_signals[i]].conn == conn && possibly_held(live_signals[i], cycle))
          return 1;
      return 0;
    endfunction

    // shared entries only
    function int queue_possible_count(int cycle);
      int count;
      count = 0;
      foreach (live_signals[i])
        if (signals[live_signals[i]].queue_possible && !signals[live_signals[i]].spare &&
            possibly_held(live_signals[i], cycle))
          count++;
      return count;
    endfunction

    // spare entry: 0 free, 1 in use, 2 either
    function int spare_state(int cycle);
      int state;
      state = 0;
      foreach (live_signals[i])
        if (signals[live_signals[i]].spare) begin
          if (signals[live_signals[i]].state == SIG_HELD)
            return 1;
          if (possibly_held(live_signals[i], cycle))
            state = 2;
        end
      return state;
    endfunction

    // 1 when psn lies beyond the head that the probe finds, 0 when it does not, and 2 when the
    // probe may still find the head from before the last advance and the two heads disagree
    function int beyond_head(int conn, logic [23:0] psn, probe_t probe);
      int distance;
      bit present;
      bit past;
      distance = psn_distance(psn, head[conn]);
      present = distance > 0 && distance < (1 << 23);
      if (probe.first >= last_head_cycle[conn] + RESERVE_SKEW)
        return present;
      distance = psn_distance(psn, head_before[conn]);
      past = distance > 0 && distance < (1 << 23);
      return present == past ? present : 2;
    endfunction

    // Whether the probe of conn finds it eligible for the spare entry: 1 surely, 0 surely not,
    // 2 either. A signal that the head has passed, or that was armed behind the head, is never
    // beyond it, and a signal that may still be in the table counts as either.
    function int eligible(int conn, probe_t probe, int cycle);
      int state;
      if (error[conn] || dropped[conn] == 0)
        return 0;
      state = 0;
      foreach (live_signals[i]) begin
        int id;
        int beyond;
        id = live_signals[i];
        if (signals[id].conn != conn || signals[id].queue_definite || !possibly_held(id, cycle))
          continue;
        if (signals[id].behind || signals[id].duplicate_of >= 0)
          continue;
        beyond = signals[id].state == SIG_DISCARDED ? 2 : beyond_head(conn, signals[id].psn, probe);
        if (signals[id].table_definite && signals[id].state == SIG_HELD)
          return beyond == 1 && dropped[conn] == 1 ? 1 : beyond == 0 ? 0 : 2;
        if (beyond != 0)
          state = 2;
      end
      return state;
    endfunction

    function bit holding(int conn);
      foreach (holders[i])
        if (holders[i] == conn)
          return 1;
      return 0;
    endfunction

    // conn may hold the reservation from now on, and surely holds it from cycle sure
    function void add_holder(int conn, int sure);
      if (holding(conn)) begin
        if (holders.size() == 1 && sure < holder_settled)
          holder_settled = sure;
        return;
      end
      holders.push_back(conn);
      holder_settled = holders.size() == 1 ? sure : NEVER;
      if (holder_settled != NEVER)
        reservations++;
    endfunction

    function bit sure_holder();
      return holders.size() == 1 && holder_settled != NEVER;
    endfunction

    // Returns 0 for no reservation of conn and psn, 1 for one made and 2 when undecided. A
    // reservation is always for its connection's head, since an advance ends it.
    function int reserved_for(int conn, logic [23:0] psn, int cycle);
      if (!holding(conn))
        return 0;
      if (cycle - last_head_cycle[conn] < RESERVE_SKEW)
        return 2;
      if (psn != head[conn])
        return 0;
      return holders.size() == 1 && cycle >= holder_settled ? 1 : 2;
    endfunction

    // Probes whose last cycle has passed are done. The scan then stands two pairs past the last
    // one it picked, one step for the pick and one for the odd connection's slot.
    function void prune_probes(int cycle);
      probe_t keep [$];
      foreach (probes[i])
        if (probes[i].last >= cycle)
          keep.push_back(probes[i]);
      probes = keep;
      if (probes.size() == 0 && scan_known && scan_last >= 0) begin
        scan_rest = (scan_last + 2) % SCAN_PAIRS;
        scan_last = -1;
      end
    endfunction

    // pairs other than pair with a probe still to come, each of which may hold the scan first
    function int pairs_ahead(int pair);
      int seen [int];
      foreach (probes[i])
        if (probes[i].pair != pair)
          seen[probes[i].pair] = 1;
      return seen.num();
    endfunction

    function void set_pick(ref probe_t probe, input int pick_first, input int pick_last);
      probe.pick_first = pick_first;
      probe.pick_last = pick_last;
      probe.first = pick_first + 1 + PROBE_PIPE_CYCLES;
      probe.last = pick_last + 2 * PROBE_SLOT_CYCLES + PROBE_PIPE_CYCLES;
    endfunction

    // A drop at cycle marks pair. Returns 0 when the mark surely comes before a pick of the
    // pair still to come, and so joins it. A mark that may come after the last pick makes one
    // more, a sweep later.
    function bit add_probe(int pair, int cycle, output probe_t probe);
      int distance;
      int reach_first;
      int reach_last;
      int same;
      int stall;
      int mark_first;
      int mark_last;
      mark_first = cycle + PROBE_MARK_MIN;
      mark_last = cycle + PROBE_MARK_CYCLES;
      stall = 2 * PROBE_SLOT_CYCLES * pairs_ahead(pair);
      probe.pair = pair;
      probe.order = -1;
      probe.joined = 0;
      set_pick(probe, mark_first + 1, cycle + RESERVE_CYCLES - 2 * PROBE_SLOT_CYCLES - PROBE_PIPE_CYCLES + stall);
      same = -1;
      foreach (probes[i])
        if (probes[i].pair == pair && (same < 0 || probes[i].pick_last > probes[same].pick_last))
          same = i;
      if (same >= 0) begin
        // a pick that may not come at all is one that this mark starts
        if (mark_last < probes[same].pick_first) begin
          if (probes[same].joined && probe.pick_last > probes[same].pick_last) begin
            if (sure_holder() && holders[0] / 2 == pair && holder_settled == probes[same].last)
              holder_settled = probe.last;
            set_pick(probes[same], probes[same].pick_first, probe.pick_last);
          end
          return 0;
        end
        // the scan comes back to the pair a whole sweep after that pick at the soonest
        probe.order = probes[same].order >= 0 ? probes[same].order + SCAN_PAIRS : -1;
        probe.joined = mark_first <= probes[same].pick_last;
        set_pick(probe, probes[same].pick_first + SCAN_PAIRS > mark_first ? probes[same].pick_first + SCAN_PAIRS : mark_first + 1,
                 (mark_last > probes[same].pick_last ? mark_last : probes[same].pick_last + 2 * PROBE_SLOT_CYCLES) +
                 SCAN_PAIRS + stall);
      end else if (scan_known && probes.size() == 0) begin
        scan_from = scan_rest;
        scan_start = cycle;
        scan_stall = 0;
        scan_last_order = -1;
        distance = (pair - scan_from + SCAN_PAIRS) % SCAN_PAIRS;
        probe.order = distance;
        set_pick(probe, mark_first + distance + 1, mark_last + distance + 1);
      end else if (scan_known && scan_last_order < SCAN_PAIRS) begin
        // the scan left scan_from after the first mark, and has stood for at most scan_stall since
        distance = (pair - scan_from + SCAN_PAIRS) % SCAN_PAIRS;
        reach_first = scan_start + PROBE_MARK_MIN + distance + 1;
        reach_last = scan_start + PROBE_MARK_CYCLES + distance + 1 + scan_stall;
        if (mark_last < reach_first) begin
          probe.order = distance;
          set_pick(probe, reach_first, reach_last);
        end else if (mark_first > reach_last) begin
          probe.order = distance + SCAN_PAIRS;
        end else begin
          scan_known = 0;
        end
      end else begin
        scan_known = 0;
      end
      if (probe.order > scan_last_order) begin
        scan_last_order = probe.order;
        scan_last = pair;
      end
      scan_stall += 2 * PROBE_SLOT_CYCLES;
      probes.push_back(probe);
      return 1;
    endfunction

    // A release or a notice can take a slot ahead of a waiting probe, and holds the scan too.
    function void slot_taken(int cycle);
      prune_probes(cycle);
      if (probes.size() == 0)
        return;
      foreach (probes[i])
        set_pick(probes[i], probes[i].pick_first, probes[i].pick_last + PROBE_SLOT_CYCLES);
      scan_stall += PROBE_SLOT_CYCLES;
      if (holder_settled != NEVER && holder_settled > cycle)
        holder_settled += PROBE_SLOT_CYCLES;
    endfunction

    // Whether the holder's probe surely comes before the probe of conn in the scan.
    function bit probe_before(int conn, probe_t probe);
      foreach (probes[i])
        if (probes[i].pair == holders[0] / 2 && probes[i].last <= holder_settled &&
            ((probes[i].order >= 0 && probe.order >= 0 && probes[i].order < probe.order) ||
             (probes[i].pair == probe.pair && probes[i].order == probe.order && holders[0] < conn)))
          return 1;
      return 0;
    endfunction

    // The probe of conn in probe, with the entry as it is at cycle. It surely reserves the entry
    // only when nothing else can, and when it comes well after from, the cycle at which the
    // entry came free.
    function void probe_reserves(int conn, probe_t probe, int cycle, int from);
      int spare;
      int state;
      int sure;
      state = eligible(conn, probe, cycle);
      spare = spare_state(cycle);
      if (state == 0 || spare == 1 || holding(conn) && holders.size() > 1)
        return;
      sure = spare == 0 && state == 1 && probe.first > from + RESERVE_SKEW ? probe.last : NEVER;
      if (holding(conn) || holders.size() == 0) begin
        add_holder(conn, sure);
        return;
      end
      if (sure_holder() && (cycle >= holder_settled || probe_before(conn, probe)))
        return;
      add_holder(conn, NEVER);
    endfunction

    // Once the spare entry is free and unreserved at cycle, any probe still to come may reserve it.
    function void probes_may_reserve(int cycle, int from);
      prune_probes(cycle);
      foreach (probes[i])
        for (int conn = 2 * probes[i].pair; conn <= 2 * probes[i].pair + 1; conn++)
          if (!holding(conn))
            probe_reserves(conn, probes[i], cycle, from);
    endfunction

    // A head advance, an open or a fault of conn ends its reservation, and a probe still to
    // come makes a new one for the head that it finds. An open can wait at the ingress for
    // older writes, so a probe may pass the scoreboard on either side of it.
    function void end_reservation(int conn, int cycle, bit ordered = 1);
      int keep [$];
      foreach (holders[i])
        if (holders[i] != conn)
          keep.push_back(holders[i]);
      if (keep.size() != holders.size()) begin
        holders = keep;
        holder_settled = NEVER;
        probes_may_reserve(cycle, ordered ? cycle : NEVER);
      end else if (!ordered) begin
        prune_probes(cycle);
        foreach (probes[i])
          if (probes[i].pair == conn / 2)
            probe_reserves(conn, probes[i], cycle, NEVER);
      end
    endfunction

    // An arm of the reserved PSN ends the reservation. An arm in the spare entry leaves it in
    // use, so no probe can reserve it until that signal is gone.
    function void arm_meets_reservation(int conn, logic [23:0] psn, bit spare, int cycle);
      if (!holding(conn) || psn != head[conn])
        return;
      if (!spare) begin
        end_reservation(conn, cycle);
        return;
      end
      holders.delete();
      holder_settled = NEVER;
    endfunction

    // An arm of the table entry clears the connection's drop, and one that may have gone to the
    // overflow queue instead leaves it uncertain. The new signal may make the connection
    // eligible for a probe still to come only in that second case.
    function void table_armed(int conn, bit table_definite, int cycle);
      if (table_definite)
        dropped[conn] = 0;
      else if (dropped[conn] != 0)
        dropped[conn] = 2;
      prune_probes(cycle);
      foreach (probes[i])
        if (probes[i].pair == conn / 2 && !holding(conn))
          probe_reserves(conn, probes[i], cycle, NEVER);
    endfunction

    function void spare_left(int id, int cycle);
      if (signals[id].spare)
        probes_may_reserve(cycle, cycle);
    endfunction

    // Any OVERFLOW drop sets its connection's drop and leads to probes of both connections of
    // its pair, the even one first. The drop is written before its mark is set, so a pick that
    // surely follows the mark finds it. A probe picked earlier may read the drop or miss it.
    function void overflow_drop(int conn, logic [23:0] psn, int cycle);
      probe_t probe;
      bit added;
      prune_probes(cycle);
      dropped[conn] = 1;
      added = add_probe(conn / 2, cycle, probe);
      foreach (probes[i])
        if (probes[i].pair == conn / 2 && (!added || i < probes.size() - 1))
          probe_reserves(conn, probes[i], cycle, probes[i].pick_first > cycle + PROBE_MARK_CYCLES ? -NEVER : NEVER);
      if (!added)
        return;
      probe_reserves(2 * probe.pair, probe, cycle, -NEVER);
      probe_reserves(2 * probe.pair + 1, probe, cycle, -NEVER);
    endfunction

    // the place of the last signal armed for conn and psn
    function string armed_place(int conn, int psn);
      for (int id = signals.size() - 1; id >= 0; id--)
        if (signals[id].conn == conn && signals[id].psn == psn)
          return signals[id].spare ? "the spare entry" : signals[id].table_definite ? "the table" : "a shared entry";
      return "nowhere";
    endfunction

    function string overflow_note(int conn, int psn);
      foreach (live_signals[i])
        if (signals[live_signals[i]].conn == conn && signals[live_signals[i]].psn == psn &&
            signals[live_signals[i]].spare)
          return ": a resend of the head PSN dropped again, though the spare overflow entry was reserved for it";
      return "";
    endfunction

    // Returns 1 when a new signal on conn is armed, 0 when it overflows.
    function bit arm_decision(int conn, logic [23:0] psn, int cycle, output bit table_definite,
                              output bit queue_definite, output bit spare);
      bit table_busy;
      int queue_min;
      int queue_max;
      int reserved;
      table_definite = 0;
      queue_definite = 0;
      spare = 0;
      prune_signals(cycle);
      if (!connection_holds_signal(conn, cycle)) begin
        table_definite = 1;
        return 1;
      end
      table_busy = 0;
      queue_min = 0;
      foreach (live_signals[i]) begin
        int id;
        id = live_signals[i];
        if (signals[id].state == SIG_HELD) begin
          if (signals[id].conn == conn && signals[id].table_definite)
            table_busy = 1;
          if (signals[id].queue_definite && !signals[id].spare)
            queue_min++;
        end
      end
      queue_max = queue_possible_count(cycle);
      queue_definite = table_busy;
      reserved = reserved_for(conn, psn, cycle);
      if (table_busy && queue_min >= OVERFLOW_ENTRIES) begin
        if (reserved == 2)
          guard($sformatf("connection %0d psn %0d meets a full overflow queue while its reservation is undecided", conn, psn));
        spare = reserved == 1;
        return spare;
      end
      if (queue_max < OVERFLOW_ENTRIES)
        return 1;
      guard($sformatf("overflow queue may or may not be full for connection %0d", conn));
      return 1;
    endfunction

    function void release_signals(int conn, logic [23:0] old_head, logic [23:0] new_head, int cycle);
      int passed;
      int candidates [$];
      passed = psn_distance(new_head, old_head);
      foreach (live_signals[i]) begin
        int id;
        id = live_signals[i];
        if (signals[id].conn == conn && signals[id].state == SIG_HELD && !signals[id].behind &&
            psn_distance(signals[id].psn, old_head) < passed)
          candidates.push_back(id);
      end
      // lowest psn first, then arm order
      for (int i = 1; i < candidates.size(); i++) begin
        for (int j = i; j > 0; j--) begin
          int left;
          int right;
          left = candidates[j - 1];
          right = candidates[j];
          if (psn_distance(signals[left].psn, old_head) > psn_distance(signals[right].psn, old_head)) begin
            candidates[j - 1] = right;
            candidates[j] = left;
          end
        end
      end
      for (int i = 0; i < candidates.size(); i++) begin
        int id;
        id = candidates[i];
        if (cycle - signals[id].arm_cycle < RACE_CYCLES)
          guard($sformatf("release of connection %0d psn %0d too close to its arm", conn, signals[id].psn));
        spare_left(id, cycle);
        if (i > 0 && signals[candidates[i - 1]].psn == signals[id].psn) begin
          signals[id].state = SIG_DISCARDED;
          signals[id].end_cycle = cycle;
          signals[id].duplicate_of = signals[candidates[i - 1]].duplicate_of >= 0 ?
                                     signals[candidates[i - 1]].duplicate_of : candidates[i - 1];
          expect_event(EV_DUPLICATE, conn, signals[id].psn, 0, cycle);
        end else begin
          signals[id].state = SIG_RELEASED;
          signals[id].end_cycle = cycle;
          released.push_back(id);
          slot_taken(cycle);
        end
      end
    endfunction

    function void advance_head(int conn, int cycle);
      logic [23:0] old_head;
      old_head = head[conn];
      while (completed.exists({conn[7:0], head[conn]})) begin
        completed.delete({conn[7:0], head[conn]});
        head[conn] = head[conn] + 24'd1;
      end
      if (head[conn] != old_head) begin
        head_before[conn] = old_head;
        last_head_cycle[conn] = cycle;
        end_reservation(conn, cycle);
        record_head(conn);
        release_signals(conn, old_head, head[conn], cycle);
      end
    endfunction

    // stream

    function void apply_config(header_t header, logic [1023:0] data, int cycle);
      case (header.opcode)
        OP_CFG_KEY: begin
          key_valid[data[47:40]] = data[50];
          key_write[data[47:40]] = data[48];
          key_signal[data[47:40]] = data[49];
          key_base[data[47:40]] = {16'h0000, data[111:64]};
          key_end[data[47:40]] = {16'h0000, data[111:64]} + data[191:128];
        end
        OP_CFG_PAGE: begin
          page_valid[data[40]][data[71:64]] = data[41];
          page_tag[data[40]][data[71:64]] = data[95:72];
          page_phys[data[40]][data[71:64]] = data[179:144];
        end
        OP_CFG_OPEN: begin
          int conn;
          conn = header.conn;
          foreach (live_signals[i]) begin
            int id;
            id = live_signals[i];
            if (signals[id].conn == conn) begin
              if (signals[id].state == SIG_HELD) begin
                signals[id].state = SIG_DISCARDED;
                signals[id].end_cycle = cycle;
                expect_event(EV_SIGNAL_DISCARD, conn, signals[id].psn, 1, cycle);
              end else if (signals[id].state == SIG_RELEASED) begin
                guard($sformatf("open of connection %0d while its signal psn %0d is being released", conn, signals[id].psn));
              end
            end
          end
          foreach (completed[key])
            if (key[31:24] == conn[7:0])
              completed.delete(key);
          head_before[conn] = head[conn];
          head[conn] = header.psn;
          error[conn] = 0;
          error_scoreboard[conn] = 0;
          generation[conn]++;
          record_head(conn);
          reported_head[conn] = header.psn;
          open_conn = conn;
          open_cycle = cycle;
          slot_taken(cycle);
          end_reservation(conn, cycle, 0);
        end
        default: ;
      endcase
    endfunction

    function void start_fragment(logic [1023:0] data, logic last, int cycle);
      header_t     header;
      int          conn;
      logic [63:0] addr;
      logic [63:0] final_byte;
      logic [63:0] boundary;
      logic [35:0] phys;
      bit          has_signal;
      bit          reach;
      fragment_t   fragment;

      header = decode_header(data);
      rx_active = 1;
      rx_written = 0;
      rx_beat = 0;
      rx_line_open = 0;

      if (header.opcode == OP_CFG_KEY || header.opcode == OP_CFG_PAGE || header.opcode == OP_CFG_OPEN) begin
        if (!last)
          $error("bench: configuration packet longer than one beat");
        apply_config(header, data, cycle);
        return;
      end

      conn = header.conn;
      if ((header.opcode != OP_PUT && header.opcode != OP_PUT_SIGNAL) ||
          header.length == 0 || header.length > 4096) begin
        expect_event(EV_FORMAT, conn, header.psn, 0, cycle);
        return;
      end

      // connection in the error state
      reach = error[conn] && error_scoreboard[conn] && cycle - error_cycle[conn] <= FAULT_REACH_CYCLES;
      if (error[conn] && !reach) begin
        expect_event(EV_DROPPED, conn, header.psn, 0, cycle);
        return;
      end

      // payload translation
      addr = {16'h0000, header.addr};
      final_byte = addr + 64'(header.length) - 64'd1;
      if (!key_valid[header.key] || !key_write[header.key] || !key_allows(header.key, addr, int'(header.length))) begin
        if (reach)
          guard($sformatf("translation fault of connection %0d just after its scoreboard fault", conn));
        translation_fault(EV_KEY, conn, header.psn, cycle);
        return;
      end
      if (!page_lookup(addr, phys) || !page_lookup(final_byte, phys)) begin
        if (reach)
          guard($sformatf("translation fault of connection %0d just after its scoreboard fault", conn));
        translation_fault(EV_PAGE, conn, header.psn, cycle);
        return;
      end

      // flag translation and arm
      has_signal = 0;
      if (header.opcode == OP_PUT_SIGNAL) begin
        logic [63:0] flag;
        flag = {16'h0000, header.flag};
        // a missing signal right is a flag fault, so the write goes on
        if (!key_signal[header.key] || flag[2:0] != 3'd0 || !key_allows(header.key, flag, 8) ||
            !page_lookup(flag, phys)) begin
          if (reach)
            guard($sformatf("flag fault of connection %0d just after its scoreboard fault", conn));
          expect_event(EV_FLAG, conn, header.psn, 0, cycle);
        end else if (reach) begin
          has_signal = 1;
        end else begin
          bit table_definite;
          bit queue_definite;
          bit spare;
          if (!arm_decision(conn, header.psn, cycle, table_definite, queue_definite, spare)) begin
            expect_event(EV_OVERFLOW, conn, header.psn, 0, cycle);
            overflow_drop(conn, header.psn, cycle);
            return;
          end
          arm_meets_reservation(conn, header.psn, spare, cycle);
          has_signal = 1;
          begin
            signal_t signal;
            signal.conn = conn;
            signal.psn = header.psn;
            signal.addr = physical(flag);
            signal.operand = header.operand;
            signal.opcode = header.kind ? 8'h02 : 8'h01;
            signal.state = SIG_HELD;
            signal.arm_cycle = cycle;
            signal.end_cycle = 0;
            signal.fragment = fragments.size();
            signal.duplicate_of = -1;
            signal.behind = psn_distance(header.psn, head[conn]) >= (1 << 23);
            signal.table_definite = table_definite;
            signal.queue_definite = queue_definite;
            signal.queue_possible = !table_definite;
            signal.spare = spare;
            if (signal.behind && cycle - last_head_cycle[conn] < RACE_CYCLES)
              guard($sformatf("resent signal of connection %0d psn %0d armed as the head passes it", conn, header.psn));
            live_signals.push_back(signals.size());
            signals.push_back(signal);
            last_arm_cycle[conn] = cycle;
            signals_armed++;
            if (!queue_definite)
              table_armed(conn, table_definite, cycle);
          end
        end
      end

      // write
      fragment.conn = conn;
      fragment.psn = header.psn;
      fragment.generation = generation[conn];
      fragment.issued = 0;
      fragment.done = 0;
      fragment.answered = 0;
      fragment.signal = has_signal && !reach ? signals.size() - 1 : -1;
      fragment.first_cycle = cycle;
      fragment.with_signal = has_signal;
      fragment.undecided = reach;
      fragment.after_fault = reach;
      fragment.outcome = OUTCOME_NONE;
      boundary = {addr[63:12] + 52'd1, 12'h000};
      rx_final_line = final_byte >> 7;
      if (final_byte >= boundary) begin
        fragment.pieces = 2;
        rx_split_line = (boundary >> 7) - 64'd1;
        push_aw(fragments.size(), 0, addr, boundary - 64'd1);
        push_aw(fragments.size(), 1, boundary, final_byte);
      end else begin
        fragment.pieces = 1;
        rx_split_line = rx_final_line;
        push_aw(fragments.size(), 0, addr, final_byte);
      end
      rx_fragment = fragments.size();
      fragments.push_back(fragment);
      rx_written = 1;
      rx_addr = addr;
      rx_length = header.length;
    endfunction

    function void push_aw(int fragment, int piece, logic [63:0] first, logic [63:0] last);
      aw_expect_t entry;
      entry.fragment = fragment;
      entry.piece = piece;
      entry.addr = physical(first);
      entry.len = 8'((last >> 7) - (first >> 7));
      aw_queue.push_back(entry);
    endfunction

    function void translation_fault(int code, int conn, logic [23:0] psn, int cycle);
      if (cycle - last_b_cycle[conn] < RACE_CYCLES / 4)
        guard($sformatf("translation fault on connection %0d just after one of its responses", conn));
      fault_cycle[conn] = cycle;
      expect_event(code, conn, psn, 0, cycle);
      slot_taken(cycle);
      connection_error(conn, 0, cycle);
    endfunction

    function void place_payload(logic [1023:0] data, int cycle);
      int first_lane;
      int base;
      first_lane = rx_beat == 0 ? 32 : 0;
      base = rx_beat == 0 ? -32 : 96 + 128 * (rx_beat - 1);
      for (int lane = first_lane; lane < 128; lane++) begin
        int index;
        logic [63:0] byte_addr;
        int dest;
        index = base + lane;
        if (index >= rx_length)
          break;
        byte_addr = rx_addr + 64'(index);
        if (!rx_line_open) begin
          rx_line_open = 1;
          rx_line = byte_addr >> 7;
          rx_w.data = '0;
          rx_w.strb = '0;
          rx_w.in_cycle = cycle;
          rx_w.fragment = rx_fragment;
        end
        dest = int'(byte_addr[6:0]);
        rx_w.data[8 * dest +: 8] = data[8 * lane +: 8];
        rx_w.strb[dest] = 1'b1;
        if (dest == 127 || index == rx_length - 1) begin
          rx_w.last = rx_line == rx_split_line || rx_line == rx_final_line;
          w_queue.push_back(rx_w);
          rx_line_open = 0;
        end
      end
    endfunction

    function void ingress_beat(logic [1023:0] data, logic first, logic last, int cycle);
      if (first) begin
        if (rx_active)
          $error("bench: fragment started before the previous one ended");
        start_fragment(data, last, cycle);
      end else if (!rx_active) begin
        $error("bench: beat outside a fragment");
      end
      if (rx_written)
        place_payload(data, cycle);
      rx_beat++;
      if (last) begin
        if (rx_written && rx_line_open)
          $error("model: fragment ended with an open line");
        rx_active = 0;
        rx_written = 0;
      end
    endfunction

    // an open is applied once ing_ready has risen after it
    function void ready_sample(logic ready, int cycle);
      if (open_conn >= 0 && ready && cycle > open_cycle)
        open_conn = -1;
    endfunction

    function int applied_generation(int conn);
      return open_conn == conn ? generation[conn] - 1 : generation[conn];
    endfunction

    // write address and response side

    function void aw_bind(int tag, int cycle);
      aw_expect_t entry;
      entry = aw_queue.pop_front();
      if (tag_busy[tag])
        $error("AW id %0d reused while its write is outstanding", tag);
      tag_busy[tag] = 1;
      tag_fragment[tag] = entry.fragment;
      fragments[entry.fragment].issued++;
    endfunction

    // Whether the bench may return the response of tag now without
    // creating a case whose outcome depends on the block's internal timing.
    function bit response_allowed(int tag, logic [1:0] resp, int cycle);
      fragment_t fragment;
      int conn;
      if (!tag_busy[tag])
        return 0;
      fragment = fragments[tag_fragment[tag]];
      conn = fragment.conn;
      if (open_conn == conn && fragment.generation == generation[conn] - 1)
        return open_race && error_response(resp);
      if (cycle - fault_cycle[conn] <= 2 * RACE_CYCLES)
        return 0;
      if (fragment.generation != applied_generation(conn) || error[conn])
        return 1;
      if (cycle - last_arm_cycle[conn] < RACE_CYCLES && !(race_faults && error_response(resp)))
        return 0;
      if (fragment.signal >= 0 && signals[fragment.signal].duplicate_of >= 0 &&
          signals[signals[fragment.signal].duplicate_of].state == SIG_RELEASED)
        return release_race;
      if (error_response(resp) && !race_faults) begin
        foreach (fragments[f])
          if (fragments[f].conn == conn && fragments[f].issued < fragments[f].pieces)
            return 0;
        foreach (live_signals[i])
          if (signals[live_signals[i]].conn == conn && signals[live_signals[i]].state == SIG_RELEASED)
            return 0;
      end
      return 1;
    endfunction

    function void b_response(int tag, logic [1:0] resp, int cycle);
      int f;
      int conn;
      int distance;
      if (!tag_busy[tag]) begin
        $error("bench: response for idle tag %0d", tag);
        return;
      end
      f = tag_fragment[tag];
      tag_busy[tag] = 0;
      conn = fragments[f].conn;
      fragments[f].answered++;
      if (cycle - fault_cycle[conn] <= 2 * RACE_CYCLES)
        guard($sformatf("response on connection %0d too close to its translation fault", conn));
      last_b_cycle[conn] = cycle;

      // An error response taken between an open and its application faults the
      // old connection (AXI) or is stale, and the open leaves the connection
      // healthy either way. Its held signals were discarded at the open.
      if (open_conn == conn && fragments[f].generation == generation[conn] - 1) begin
        if (!open_race || !error_response(resp)) begin
          guard($sformatf("response on connection %0d between an open and its application", conn));
        end else begin
          expect_event(EV_AXI, conn, fragments[f].psn, 1, cycle);
          expect_event(EV_STALE, conn, fragments[f].psn, 1, cycle);
          return;
        end
      end
      // a stale fragment reports once, at the response that completes it
      if (fragments[f].generation != applied_generation(conn)) begin
        if (fragments[f].answered == fragments[f].pieces)
          expect_event(EV_STALE, conn, fragments[f].psn, 0, cycle);
        return;
      end
      if (error[conn])
        return;
      if (error_response(resp)) begin
        if (resp == 2'b01)
          exokay_faults++;
        expect_event(EV_AXI, conn, fragments[f].psn, 0, cycle);
        connection_error(conn, 1, cycle);
        return;
      end
      fragments[f].done++;
      if (fragments[f].done < fragments[f].pieces)
        return;

      distance = psn_distance(fragments[f].psn, head[conn]);
      if (distance >= (1 << 23)) begin
        int id;
        id = fragments[f].signal;
        if (id >= 0 && signals[id].state == SIG_HELD) begin
          signals[id].state = SIG_DISCARDED;
          signals[id].end_cycle = cycle;
          spare_left(id, cycle);
          expect_event(EV_RESEND, conn, signals[id].psn, 0, cycle);
        end else if (id >= 0 && signals[id].duplicate_of >= 0 && !release_race &&
                     signals[signals[id].duplicate_of].state == SIG_RELEASED) begin
          guard($sformatf("duplicate of connection %0d psn %0d answered before the first one left", conn, signals[id].psn));
        end
      end else if (distance < window_bits) begin
        completed[{conn[7:0], fragments[f].psn[23:0]}] = 1;
        advance_head(conn, cycle);
      end else begin
        expect_event(EV_WINDOW, conn, fragments[f].psn, 0, cycle);
        connection_error(conn, 1, cycle);
      end
    endfunction

    // a response taken while test_mode is high frees its tag and is otherwise lost
    function void response_lost(int tag);
      if (!tag_busy[tag])
        $error("bench: response for idle tag %0d", tag);
      tag_busy[tag] = 0;
    endfunction

    // atomic and event side

    // Returns an empty string on a match, else the reason for the mismatch.
    function string atomic_seen(logic [63:0] addr, logic [63:0] operand, logic [7:0] opcode, int cycle);
      for (int i = 0; i < released.size(); i++) begin
        int id;
        id = released[i];
        if (signals[id].addr == addr && signals[id].operand == operand && signals[id].opcode == opcode) begin
          for (int j = 0; j < i; j++)
            if (signals[released[j]].conn == signals[id].conn)
              return $sformatf("atomic of connection %0d psn %0d passed psn %0d of the same connection",
                               signals[id].conn, signals[id].psn, signals[released[j]].psn);
          signals[id].state = SIG_DONE;
          signals[id].end_cycle = cycle;
          released.delete(i);
          return "";
        end
      end
      foreach (live_signals[i]) begin
        int id;
        id = live_signals[i];
        if (signals[id].addr == addr && signals[id].operand == operand)
          return $sformatf("atomic of connection %0d psn %0d in state %s (head %0d)",
                           signals[id].conn, signals[id].psn, signals[id].state.name(), head[signals[id].conn]);
      end
      return "atomic matches no signal";
    endfunction

    function void record_head(int conn);
      bit [31:0] key;
      key = {conn[7:0], head[conn]};
      head_serial++;
      head_order[key] = head_serial;
      head_generation[key] = generation[conn];
    endfunction

    // puts below the last reported head plus the window may be offered
    function bit window_allows(int conn, logic [23:0] psn);
      int distance;
      distance = psn_distance(psn, reported_head[conn]);
      return distance < window_bits || distance >= (1 << 23);
    endfunction

    // Returns an empty string when the report is a head that the connection
    // had at or after its last report, else the reason. A head from before the
    // open that is still being applied leaves the last report as it is.
    function string head_seen(int conn, logic [23:0] psn, int cycle);
      bit [31:0] key;
      key = {conn[7:0], psn};
      head_events++;
      if (!head_order.exists(key))
        return $sformatf("was never the head (head %0d, last report %0d)", head[conn], reported_head[conn]);
      if (head_generation[key] != generation[conn])
        return open_conn == conn ? "" :
               $sformatf("is from before the connection's last open, taken after ing_ready rose again (head %0d)", head[conn]);
      if (error[conn] && (fault_reported[conn] || cycle - error_cycle[conn] > HEAD_GRACE_CYCLES))
        return $sformatf("reports a connection in the error state (fault at cycle %0d)", error_cycle[conn]);
      if (head_order[key] < head_order[{conn[7:0], reported_head[conn]}])
        return $sformatf("goes back from the last report %0d (head %0d)", reported_head[conn], head[conn]);
      reported_head[conn] = psn;
      return "";
    endfunction

    // healthy connections whose last report is not their head
    function int heads_unreported();
      int count;
      count = 0;
      for (int conn = 0; conn < 256; conn++)
        if (!error[conn] && reported_head[conn] != head[conn])
          count++;
      return count;
    endfunction

    function bit event_seen(int code, int conn, int psn, int cycle);
      if (code == EV_LOST) begin
        lost_total += psn;
        return 1;
      end
      // a fragment left open by a fault is settled by its DROPPED or SIGNAL_DISCARD event
      if (code == EV_DROPPED || code == EV_SIGNAL_DISCARD) begin
        foreach (fragments[f])
          if (fragments[f].undecided && fragments[f].conn == conn && fragments[f].psn == psn &&
              (code == EV_DROPPED || fragments[f].with_signal)) begin
            resolve(f, code == EV_SIGNAL_DISCARD, cycle);
            break;
          end
      end
      foreach (events[i]) begin
        if (!events[i].matched && events[i].code == code && events[i].conn == conn && events[i].psn == psn) begin
          events[i].matched = 1;
          if (code == EV_KEY || code == EV_PAGE || code == EV_AXI || code == EV_WINDOW)
            fault_reported[conn] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function int events_outstanding();
      int count;
      count = 0;
      foreach (events[i])
        if (!events[i].matched && !events[i].optional)
          count++;
      return count;
    endfunction

    function int optional_outstanding();
      int count;
      count = 0;
      foreach (events[i])
        if (!events[i].matched && events[i].optional)
          count++;
      return count;
    endfunction

    function int overflow_outstanding();
      int count;
      count = 0;
      foreach (events[i])
        if (!events[i].matched && events[i].code == EV_OVERFLOW)
          count++;
      return count;
    endfunction

    function bit idle();
      return aw_queue.size() == 0 && w_queue.size() == 0 && released.size() == 0 && !rx_active;
    endfunction

  endclass

endpackage
