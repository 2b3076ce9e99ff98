--- a/tb/rxe_ref_model.sv
+++ b/tb/rxe_ref_model.sv
@@ -143,6 +143,11 @@
     return int'(difference);
   endfunction
 
+  // the block issues no exclusive access, so EXOKAY is an error like SLVERR and DECERR
+  function automatic bit error_response(logic [1:0] resp);
+    return resp != 2'b00;
+  endfunction
+
   class rxe_ref_model;
 
     int window_bits;
@@ -196,6 +201,7 @@
     int            lost_total;
     int            guard_errors;
     int            signals_armed;
+    int            exokay_faults;
     bit            race_faults;
 
     // fragment on the stream
@@ -802,17 +808,17 @@
       fragment = fragments[tag_fragment[tag]];
       conn = fragment.conn;
       if (open_conn == conn && fragment.generation == generation[conn] - 1)
-        return open_race && resp[1];
+        return open_race && error_response(resp);
       if (cycle - fault_cycle[conn] <= 2 * RACE_CYCLES)
         return 0;
       if (fragment.generation != applied_generation(conn) || error[conn])
         return 1;
-      if (cycle - last_arm_cycle[conn] < RACE_CYCLES && !(race_faults && resp[1]))
+      if (cycle - last_arm_cycle[conn] < RACE_CYCLES && !(race_faults && error_response(resp)))
         return 0;
       if (fragment.signal >= 0 && signals[fragment.signal].duplicate_of >= 0 &&
           signals[signals[fragment.signal].duplicate_of].state == SIG_RELEASED)
         return release_race;
-      if (resp[1] && !race_faults) begin
+      if (error_response(resp) && !race_faults) begin
         foreach (fragments[f])
           if (fragments[f].conn == conn && fragments[f].issued < fragments[f].pieces)
             return 0;
@@ -843,7 +849,7 @@
       // old connection (AXI) or is stale, and the open leaves the connection
       // healthy either way. Its held signals were discarded at the open.
       if (open_conn == conn && fragments[f].generation == generation[conn] - 1) begin
-        if (!open_race || !resp[1]) begin
+        if (!open_race || !error_response(resp)) begin
           guard($sformatf("response on connection %0d between an open and its application", conn));
         end else begin
           expect_event(EV_AXI, conn, fragments[f].psn, 1, cycle);
@@ -859,7 +865,9 @@
       end
       if (error[conn])
         return;
-      if (resp[1]) begin
+      if (error_response(resp)) begin
+        if (resp == 2'b01)
+          exokay_faults++;
         expect_event(EV_AXI, conn, fragments[f].psn, 0, cycle);
         connection_error(conn, 1, cycle);
         return;
--- a/tb/chandalar_rxe_tb.sv
+++ b/tb/chandalar_rxe_tb.sv
@@ -164,6 +164,9 @@
   logic [1:0] b_error_fragment [bit [31:0]];
   logic [1:0] b_error_piece [bit [32:0]];
   int  b_delay_fragment [bit [31:0]];
+  bit  bresp_noise = 0;
+  int  bresp_noise_cycles = 0;
+  int  bresp_noise_reset = 0;
 
   initial
     for (int i = 0; i < 256; i++)
@@ -192,6 +195,8 @@
   int    stall_cycles = 0;
   int    window_wait = 0;
   int    window_wait_cycles = 0;
+  int    open_taken_cycle [int];
+  int    open_applied_cycle [int];
 
   // cycles of ing_ready low owed by the beats taken, checked while ready_check is set
   bit    ready_check = 0;
@@ -215,6 +220,7 @@
   int     w_beats_seen = 0;
   int     b_cycle [bit [31:0]];
   int     b_stall_cycles = 0;
+  int     w_last_cycle = -1;
 
   // atomic and event side
 
@@ -349,6 +355,7 @@
   end
 
   function automatic void sample_ports();
+    int opening;
     if ($isunknown({ing_ready, axi_awvalid, axi_wvalid, axi_bready, atom_valid, evt_valid}))
       fail("control output unknown after reset");
 
@@ -368,7 +375,10 @@
         fail("event changed or dropped before its handshake");
     end
 
+    opening = model.open_conn;
     model.ready_sample(ing_ready, cycle);
+    if (opening >= 0 && model.open_conn < 0)
+      open_applied_cycle[opening] = cycle;
 
     // a response taken at the same edge as an open is ahead of it
     if (axi_bvalid && !axi_bready)
@@ -396,6 +406,8 @@
         first_beat_cycle[{ing_data[15:8], ing_data[39:16]}] = cycle;
       if (ing_first && ing_data[7:0] == OP_PUT_SIGNAL)
         stim.signal_taken();
+      if (ing_first && ing_data[7:0] == OP_CFG_OPEN)
+        open_taken_cycle[ing_data[15:8]] = cycle;
       model.ingress_beat(ing_data, ing_first, ing_last, cycle);
     end
 
@@ -557,6 +569,7 @@
     end
     if (axi_wlast) begin
       w_last_seen[w_burst] = 1;
+      w_last_cycle = cycle;
       if (bursts.exists(w_burst)) begin
         bursts[w_burst].w_done = 1;
         bursts[w_burst].release_cycle = cycle + response_delay({bursts[w_burst].conn[7:0], bursts[w_burst].psn[23:0]});
@@ -617,6 +630,12 @@
     if (b_presenting) begin
       axi_bid = 6'(bursts[b_burst].tag);
       axi_bresp = bursts[b_burst].resp;
+    end else if (bresp_noise) begin
+      // bit 0 unknown or changing in every cycle without a response
+      axi_bresp[0] = cycle[0] ? 1'bx : cycle[1];
+      bresp_noise_cycles++;
+      if (rst_core_n !== 1'b1 || quiet_required)
+        bresp_noise_reset++;
     end
   end
 
@@ -750,7 +769,8 @@
 
   // final checks
 
-  task automatic finish_run();
+  // the end-of-run checks, also taken before a reset inside a run
+  task automatic drain_checks();
     int unmatched;
     int optional;
     b_hold_all = 0;
@@ -783,6 +803,10 @@
       fail("the stimulus raced the block");
     if (model.undecided_count() != 0)
       fail($sformatf("%0d fragments neither written nor dropped", model.undecided_count()));
+  endtask
+
+  task automatic finish_run();
+    drain_checks();
     $display("run %s: %0d cycles, %0d beats in, %0d W beats, %0d atomics, %0d events (%0d lost, %0d HEAD), %0d cycles held by the window",
              test_name, cycle, beats_accepted, w_beats_seen, atomics_total, events_total, model.lost_total,
              model.head_events, window_wait_cycles);
@@ -1202,6 +1226,24 @@
     wait_quiet();
   endtask
 
+  // A connection faulted in the random runs is opened again only when every write of it has
+  // been answered and none is undecided. An open ahead of the response of a put-with-signal
+  // written after the fault would drop the SIGNAL_DISCARD that the response owes.
+  function automatic bit reopen_ready(int conn);
+    if (!model.error[conn] || cycle - model.error_cycle[conn] < 100)
+      return 0;
+    foreach (outstanding[i])
+      if (bursts[outstanding[i]].conn == conn)
+        return 0;
+    foreach (model.aw_queue[i])
+      if (model.fragments[model.aw_queue[i].fragment].conn == conn)
+        return 0;
+    foreach (model.fragments[f])
+      if (model.fragments[f].conn == conn && model.fragments[f].undecided)
+        return 0;
+    return 1;
+  endfunction
+
   // mixed traffic with backpressure on every channel
   task automatic test_random();
     int count;
@@ -1210,6 +1252,10 @@
     int signalled;
     int misaligned;
     int misaligned_gap;
+    int exokay_sent;
+    int exokay_gap;
+    int reopened;
+    bit exokay_conn [12];
     count = 220;
     hold_start = -1;
     stall_start = -1;
@@ -1228,6 +1274,11 @@
     signalled = 0;
     misaligned = 0;
     misaligned_gap = stim.random_range(5, 25);
+    exokay_sent = 0;
+    exokay_gap = 30;
+    reopened = 0;
+    foreach (exokay_conn[index])
+      exokay_conn[index] = 0;
 
     for (int i = 0; i < count; i++) begin
       int choice;
@@ -1265,6 +1316,14 @@
         hold_start = -1;
       end
 
+      // connections faulted by an EXOKAY
+      foreach (exokay_conn[index])
+        if (exokay_conn[index] && reopen_ready(index)) begin
+          stim.send_open(index, stim.next_psn[index]);
+          exokay_conn[index] = 0;
+          reopened++;
+        end
+
       choice = stim.random_range(0, 99);
       // bad lengths carry the next psn, so the window holds them like any put
       if (choice < 3) begin
@@ -1315,11 +1374,22 @@
         end
         signalled++;
       end
+
+      // an EXOKAY on a plain put about one in 50, one connection at a time
+      if (exokay_gap > 0)
+        exokay_gap--;
+      if (exokay_gap == 0 && !with_signal && !exokay_conn[conn] && !model.error[conn]) begin
+        b_error_fragment[{8'(conn), stim.next_psn[conn]}] = 2'b01;
+        exokay_conn[conn] = 1;
+        exokay_sent++;
+        exokay_gap = stim.random_range(40, 60);
+      end
       void'(stim.put(conn, addr, length, with_signal, stim.chance(50), flag, region_b ? 2 : 1));
     end
     b_hold_all = 0;
     wait_quiet(50, 8000);
-    $display("%0d put-with-signals offered, %0d of them with a misaligned flag", signalled, misaligned);
+    $display("%0d put-with-signals offered, %0d of them with a misaligned flag; %0d EXOKAY responses, %0d AXI faults from them, %0d connections opened again",
+             signalled, misaligned, exokay_sent, model.exokay_faults, reopened);
   endtask
 
   // faults amid good traffic
@@ -1810,12 +1880,440 @@
     full_queue_flag();
   endtask
 
+  // EXOKAY cases, an AXI fault since the block drives no lock
+
+  function automatic bit piece_outstanding(int conn, logic [23:0] psn, int piece);
+    foreach (outstanding[i])
+      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == int'(psn) &&
+          (piece < 0 || bursts[outstanding[i]].piece == piece))
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic answer_piece(int conn, logic [23:0] psn, int piece = -1);
+    release_fragment(conn, psn, piece);
+    for (int count = 0; count < 400 && piece_outstanding(conn, psn, piece); count++)
+      @(negedge clk_core);
+    if (piece_outstanding(conn, psn, piece))
+      fail($sformatf("no response for piece %0d of conn %0d psn %0d", piece, conn, psn));
+  endtask
+
+  task automatic wait_for_event(int code, int conn, logic [23:0] psn, int after, int limit, output int at);
+    while (event_at(code, conn, psn) < after && cycle - after < limit)
+      @(negedge clk_core);
+    at = event_at(code, conn, psn) >= after ? event_at(code, conn, psn) : -1;
+  endtask
+
+  // Steps to just after the falling edge's drive, so that a response released or a beat queued
+  // here is offered at the next falling edge and taken at the rising edge after it.
+  task automatic edge_step(int count = 1);
+    repeat (count) begin
+      @(negedge clk_core);
+      #(period_ns / 8.0);
+    end
+  endtask
+
+  function automatic void check_head(string what, int conn, logic [23:0] head);
+    if (model.head[conn] != head || event_at(EV_HEAD, conn, head + 24'd1) >= case_cycle)
+      fail($sformatf("%s: head of conn %0d moved past %0d", what, conn, head));
+  endfunction
+
+  // a split put-with-signal with EXOKAY on one piece or both, the pieces answered 100 cycles apart
+  task automatic exokay_split(logic [47:0] addr, int length, logic [1:0] resp_first, logic [1:0] resp_second,
+                              int first_piece);
+    int conn;
+    int fault_at;
+    logic [23:0] psn;
+    logic [63:0] operand;
+    string what;
+    fresh_conn(conn);
+    psn = stim.next_psn[conn];
+    what = $sformatf("EXOKAY on split put of conn %0d psn %0d (piece %0d answered first, responses %b then %b)",
+                     conn, psn, first_piece, resp_first, resp_second);
+    hold_fragment(conn, psn);
+    b_error_piece[{1'(first_piece), 8'(conn), psn}] = resp_first;
+    b_error_piece[{1'(1 - first_piece), 8'(conn), psn}] = resp_second;
+    case_mark();
+    case_expects(EV_AXI, conn, psn);
+    case_expects(EV_SIGNAL_DISCARD, conn, psn);
+    case_expects(EV_DROPPED, conn, psn + 24'd1);
+    operand = stim.put(conn, addr, length, 1);
+    wait_quiet();
+    wait_cycles(40);
+
+    answer_piece(conn, psn, first_piece);
+    if (resp_first != 2'b00) begin
+      wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
+      if (fault_at < 0)
+        fail($sformatf("%s: no AXI event within 40 cycles of the first response", what));
+    end
+    wait_cycles(100);
+    if (resp_first == 2'b00 && event_at(EV_AXI, conn, psn) >= case_cycle)
+      fail($sformatf("%s: AXI event at the OKAY response", what));
+    answer_piece(conn, psn, 1 - first_piece);
+    if (resp_first == 2'b00) begin
+      wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
+      if (fault_at < 0)
+        fail($sformatf("%s: no AXI event within 40 cycles of the second response", what));
+    end
+    wait_cycles(60);
+    void'(stim.put(conn, page_addr(7, 16'h0200), 64));
+    wait_quiet();
+    case_check(what, 2, lines_of(addr, length), 0);
+    check_head(what, conn, psn);
+
+    // dropped until an open
+    stim.send_open(conn, psn + 24'd100);
+    case_mark();
+    operand = stim.put(conn, page_addr(7, 16'h0400), 64, 1);
+    wait_atomic(operand, 400);
+    wait_quiet();
+    case_check($sformatf("conn %0d opened again after an EXOKAY", conn), 1, 1, 1);
+  endtask
+
+  // EXOKAY on the response that would take the head past a signal, the put-with-signal's own
+  // or that of an answered put-with-signal one PSN ahead
+  task automatic exokay_release(bit signal_ahead);
+    int conn;
+    int fault_at;
+    int writes;
+    logic [23:0] psn;
+    logic [63:0] operand;
+    string what;
+    fresh_conn(conn);
+    psn = stim.next_psn[conn];
+    what = $sformatf("EXOKAY on conn %0d psn %0d, which would release a signal%s", conn, psn,
+                     signal_ahead ? " one PSN ahead" : "");
+    hold_fragment(conn, psn);
+    b_error_fragment[{8'(conn), psn}] = 2'b01;
+    case_mark();
+    case_expects(EV_AXI, conn, psn);
+    if (signal_ahead) begin
+      hold_fragment(conn, psn + 24'd1);
+      void'(stim.put(conn, page_addr(19, 16'h0100), 100));
+      operand = stim.put(conn, page_addr(19, 16'h0400), 100, 1);
+      case_expects(EV_SIGNAL_DISCARD, conn, psn + 24'd1);
+      case_expects(EV_DROPPED, conn, psn + 24'd2);
+      writes = 2;
+    end else begin
+      operand = stim.put(conn, page_addr(19, 16'h0800), 100, 1);
+      case_expects(EV_SIGNAL_DISCARD, conn, psn);
+      case_expects(EV_DROPPED, conn, psn + 24'd1);
+      writes = 1;
+    end
+    wait_quiet();
+    wait_cycles(40);
+    if (signal_ahead) begin
+      answer_piece(conn, psn + 24'd1);
+      wait_cycles(60);
+      if (atom_cycle.exists(operand))
+        fail($sformatf("%s: atomic before the head passed it", what));
+    end
+
+    answer_piece(conn, psn);
+    wait_for_event(EV_AXI, conn, psn, b_cycle[{8'(conn), psn}], 40, fault_at);
+    if (fault_at < 0)
+      fail($sformatf("%s: no AXI event within 40 cycles of the response", what));
+    wait_cycles(100);
+    void'(stim.put(conn, page_addr(19, 16'h0c00), 64));
+    wait_quiet();
+    case_check(what, writes, writes, 0);
+    check_head(what, conn, psn);
+  endtask
+
+  // EXOKAY on a put and a put-with-signal of a connection already in the error state, after a
+  // slave error or an invalid key
+  task automatic exokay_error_state(bit key_fault);
+    int conn;
+    logic [23:0] psn;
+    logic [23:0] first;
+    string what;
+    fresh_conn(conn);
+    psn = stim.next_psn[conn];
+    first = key_fault ? psn : psn + 24'd1;
+    what = $sformatf("EXOKAY on conn %0d psn %0d and %0d in the error state after %s", conn, first, first + 24'd1,
+                     key_fault ? "a KEY fault" : "a slave error");
+    case_mark();
+    if (!key_fault) begin
+      hold_fragment(conn, psn);
+      b_error_fragment[{8'(conn), psn}] = 2'b10;
+      void'(stim.put(conn, page_addr(20, 16'h0100), 64));
+      case_expects(EV_AXI, conn, psn);
+    end
+    for (int k = 0; k < 2; k++) begin
+      hold_fragment(conn, first + 24'(k));
+      b_error_fragment[{8'(conn), first + 24'(k)}] = 2'b01;
+      void'(stim.put(conn, page_addr(20, 16'h0200 + 16'h0100 * k), 64, k == 1));
+    end
+    case_expects(EV_SIGNAL_DISCARD, conn, first + 24'd1);
+    if (key_fault) begin
+      case_expects(EV_KEY, conn, first + 24'd2);
+      void'(stim.put(conn, page_addr(20, 16'h0400), 64, 0, 0, '0, 9));
+      wait_quiet();
+      wait_cycles(80);
+    end else begin
+      wait_quiet();
+      wait_cycles(40);
+      answer_piece(conn, psn);
+      wait_cycles(40);
+    end
+    case_check($sformatf("%s, the fault", what), key_fault ? 2 : 3, key_fault ? 2 : 3, 0);
+
+    case_mark();
+    answer_piece(conn, first);
+    answer_piece(conn, first + 24'd1);
+    wait_cycles(60);
+    case_expects(EV_DROPPED, conn, stim.next_psn[conn]);
+    void'(stim.put(conn, page_addr(20, 16'h0500), 64));
+    wait_quiet();
+    case_check(what, 0, 0, 0);
+  endtask
+
+  // EXOKAY one or two cycles behind a slave error or a window fault of the same connection
+  task automatic exokay_after_fault(bit window, int gap);
+    int conn;
+    int fault_at;
+    logic [23:0] fault_psn;
+    logic [23:0] psn;
+    string what;
+    fresh_conn(conn);
+    case_mark();
+    if (window) begin
+      fault_psn = stim.next_psn[conn] + 24'd64;
+      hold_fragment(conn, fault_psn);
+      stim.beyond_window = 1;
+      void'(stim.put_at(conn, fault_psn, page_addr(21, 16'h0100), 64));
+      stim.beyond_window = 0;
+      case_expects(EV_WINDOW, conn, fault_psn);
+    end else begin
+      fault_psn = stim.next_psn[conn];
+      hold_fragment(conn, fault_psn);
+      b_error_fragment[{8'(conn), fault_psn}] = 2'b10;
+      void'(stim.put(conn, page_addr(21, 16'h0100), 64));
+      case_expects(EV_AXI, conn, fault_psn);
+    end
+    psn = stim.next_psn[conn];
+    what = $sformatf("EXOKAY on conn %0d psn %0d %0d cycles behind the %s of psn %0d", conn, psn, gap,
+                     window ? "window fault" : "slave error", fault_psn);
+    hold_fragment(conn, psn);
+    b_error_fragment[{8'(conn), psn}] = 2'b01;
+    void'(stim.put(conn, page_addr(21, 16'h0200), 64));
+    wait_quiet();
+    wait_cycles(40);
+
+    edge_step();
+    release_fragment(conn, fault_psn);
+    edge_step(gap);
+    release_fragment(conn, psn);
+    wait_response(conn, fault_psn);
+    wait_response(conn, psn);
+    if (b_cycle[{8'(conn), psn}] - b_cycle[{8'(conn), fault_psn}] != gap)
+      fail($sformatf("%s: responses taken %0d cycles apart", what, b_cycle[{8'(conn), psn}] - b_cycle[{8'(conn), fault_psn}]));
+    wait_for_event(window ? EV_WINDOW : EV_AXI, conn, fault_psn, b_cycle[{8'(conn), fault_psn}], 40, fault_at);
+    if (fault_at < 0)
+      fail($sformatf("%s: no fault event", what));
+    wait_cycles(60);
+    case_expects(EV_DROPPED, conn, stim.next_psn[conn]);
+    void'(stim.put(conn, page_addr(21, 16'h0300), 64));
+    wait_quiet();
+    case_check(what, 2, 2, 0);
+  endtask
+
+  // An EXOKAY of a write issued before an open of its connection, taken from two cycles ahead
+  // of the open's beat to a few cycles after its application (ing_ready high again). Up to the
+  // edge that takes the beat it is an AXI fault of the old connection, once the open is applied
+  // it is STALE, and in between it may be either.
+  int open_from_beat [int];
+  int open_from_applied [int];
+
+  task automatic exokay_open(int conn, int offset, output int span);
+    int taken;
+    int from_beat;
+    int from_applied;
+    bit axi;
+    bit stale;
+    logic [23:0] psn;
+    logic [63:0] operand;
+    string what;
+    psn = stim.next_psn[conn];
+    hold_fragment(conn, psn);
+    hold_fragment(conn, psn + 24'd1);
+    b_error_fragment[{8'(conn), psn}] = 2'b01;
+    case_mark();
+    void'(stim.put(conn, page_addr(22, 16'h0100 + 16'(128 * (offset + 2))), 64));
+    void'(stim.put(conn, page_addr(22, 16'h2000 + 16'(128 * (offset + 2))), 64, 1));
+    wait_quiet();
+    wait_cycles(40);
+
+    edge_step();
+    if (offset < 0) begin
+      release_fragment(conn, psn);
+      edge_step(-offset);
+      stim.send_open(conn, psn + 24'd100);
+    end else begin
+      stim.send_open(conn, psn + 24'd100);
+      edge_step(offset);
+      release_fragment(conn, psn);
+    end
+    wait_ingress();
+    wait_open_applied();
+    wait_response(conn, psn);
+
+    // the put-with-signal of the old connection is stale, and the connection takes puts
+    release_fragment(conn, psn + 24'd1);
+    operand = stim.put(conn, page_addr(22, 16'h4000 + 16'(128 * (offset + 2))), 64, 1);
+    void'(stim.put(conn, page_addr(22, 16'h6000 + 16'(128 * (offset + 2))), 64));
+    wait_atomic(operand, 400);
+    wait_quiet();
+
+    taken = b_cycle[{8'(conn), psn}];
+    from_beat = taken - open_taken_cycle[conn];
+    from_applied = taken - open_applied_cycle[conn];
+    span = open_applied_cycle[conn] - open_taken_cycle[conn];
+    axi = event_at(EV_AXI, conn, psn) >= case_cycle;
+    stale = event_at(EV_STALE, conn, psn) >= case_cycle;
+    what = $sformatf("EXOKAY on conn %0d psn %0d taken %0d cycles from the open's beat and %0d from its application",
+                     conn, psn, from_beat, from_applied);
+    $display("%s: %s", what, axi ? "AXI" : stale ? "STALE" : "no event");
+    if (axi == stale || (from_beat <= 0 && !axi) || (from_applied >= 0 && !stale))
+      fail($sformatf("%s: AXI %0d, STALE %0d", what, axi, stale));
+    if (axi) begin
+      case_expects(EV_AXI, conn, psn);
+      case_expects(EV_SIGNAL_DISCARD, conn, psn + 24'd1);
+    end else begin
+      case_expects(EV_STALE, conn, psn);
+    end
+    case_expects(EV_STALE, conn, psn + 24'd1);
+    case_check(what, 4, 4, 1);
+    open_from_beat[from_beat] = 1;
+    open_from_applied[from_applied] = 1;
+  endtask
+
+  // a split put answered across an open, with EXOKAY on a piece answered after it: one STALE
+  task automatic exokay_stale_split(int conn, logic [47:0] addr, int length, logic [1:0] resp_first,
+                                    logic [1:0] resp_second, bit first_before_open);
+    logic [23:0] psn;
+    logic [63:0] operand;
+    string what;
+    psn = stim.next_psn[conn];
+    what = $sformatf("EXOKAY on a stale split put of conn %0d psn %0d (responses %b then %b, the first %s the open)",
+                     conn, psn, resp_first, resp_second, first_before_open ? "before" : "after");
+    hold_fragment(conn, psn);
+    b_error_piece[{1'b0, 8'(conn), psn}] = resp_first;
+    b_error_piece[{1'b1, 8'(conn), psn}] = resp_second;
+    case_mark();
+    case_expects(EV_STALE, conn, psn);
+    void'(stim.put(conn, addr, length));
+    wait_quiet();
+    wait_cycles(40);
+    if (first_before_open)
+      answer_piece(conn, psn, 0);
+    stim.send_open(conn, psn + 24'd100);
+    wait_ingress();
+    wait_open_applied();
+    if (!first_before_open)
+      answer_piece(conn, psn, 0);
+    wait_cycles(100);
+    if (event_at(EV_STALE, conn, psn) >= case_cycle || event_at(EV_AXI, conn, psn) >= case_cycle)
+      fail($sformatf("%s: event at the first response", what));
+    answer_piece(conn, psn, 1);
+    operand = stim.put(conn, page_addr(23, 16'h0100), 64, 1);
+    wait_atomic(operand, 400);
+    wait_quiet();
+    case_check(what, 3, lines_of(addr, length) + 1, 1);
+  endtask
+
+  task automatic exokay_opens();
+    int conn;
+    int span;
+    int longest;
+    fresh_conn(conn);
+    model.open_race = 1;
+    longest = 2;
+    for (int offset = -2; offset <= longest + 2; offset++) begin
+      exokay_open(conn, offset, span);
+      if (span > longest)
+        longest = span;
+    end
+    model.open_race = 0;
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (!open_from_beat.exists(offset))
+        fail($sformatf("EXOKAY around an open: none taken %0d cycles from the open's beat", offset));
+      if (!open_from_applied.exists(offset))
+        fail($sformatf("EXOKAY around an open: none taken %0d cycles from its application", offset));
+    end
+
+    exokay_stale_split(conn, page_addr(24, 16'h0fc0), 200, 2'b01, 2'b00, 0);
+    exokay_stale_split(conn, page_addr(24, 16'h1f80), 4096, 2'b00, 2'b01, 1);
+    exokay_stale_split(conn, page_addr(24, 16'h4fc0), 200, 2'b01, 2'b01, 0);
+  endtask
+
+  // The first write after a reset is answered with EXOKAY in the cycle after its last W beat,
+  // the first cycle in which any response can arrive. The checks of the run so far are taken
+  // before the reset, which clears the model.
+  task automatic exokay_after_reset();
+    int fault_at;
+    logic [63:0] operand;
+    string what;
+    wait_quiet();
+    drain_checks();
+    apply_reset(16);
+    stim.next_psn[3] = 0;
+    b_cycle.delete({8'd3, 24'd0});
+    stim.send_key(1, REGION, 64'(KEY_PAGES) * 64'h1_0000, 1, 1, 1);
+    stim.send_page(0, page_addr(2), phys_page(2), 1);
+    b_error_fragment[{8'd3, 24'd0}] = 2'b01;
+    b_delay_fragment[{8'd3, 24'd0}] = 0;
+    what = "EXOKAY on the first write after a reset, conn 3 psn 0";
+    case_mark();
+    case_expects(EV_AXI, 3, 0);
+    case_expects(EV_DROPPED, 3, 1);
+    void'(stim.put(3, page_addr(2, 32), 96));
+    wait_response(3, 0, 600);
+    if (b_cycle[{8'd3, 24'd0}] != w_last_cycle + 1)
+      fail($sformatf("%s: taken %0d cycles after its last W beat", what, b_cycle[{8'd3, 24'd0}] - w_last_cycle));
+    wait_for_event(EV_AXI, 3, 0, b_cycle[{8'd3, 24'd0}], 40, fault_at);
+    if (fault_at < 0)
+      fail($sformatf("%s: no AXI event within 40 cycles of the response", what));
+    void'(stim.put(3, page_addr(2, 16'h0400), 96));
+    wait_quiet();
+    case_check(what, 1, 1, 0);
+
+    stim.send_open(3, 24'd500);
+    case_mark();
+    operand = stim.put(3, page_addr(2, 16'h0800), 96, 1);
+    wait_atomic(operand, 400);
+    wait_quiet();
+    case_check("conn 3 opened again after the EXOKAY behind a reset", 1, 1, 1);
+  endtask
+
+  task automatic exokay_cases();
+    wait_quiet();
+    exokay_split(page_addr(16, 16'h0fc0), 200, 2'b01, 2'b00, 0);
+    exokay_split(page_addr(16, 16'h1f80), 4096, 2'b00, 2'b01, 0);
+    exokay_split(page_addr(16, 16'h3fc0), 200, 2'b01, 2'b00, 1);
+    exokay_split(page_addr(16, 16'hffc0), 200, 2'b01, 2'b01, 0);
+    exokay_release(0);
+    exokay_release(1);
+    exokay_error_state(0);
+    exokay_error_state(1);
+    for (int gap = 1; gap <= 2; gap++) begin
+      exokay_after_fault(0, gap);
+      exokay_after_fault(1, gap);
+    end
+    exokay_opens();
+    exokay_after_reset();
+    $display("axi_bresp[0] unknown or changing in %0d cycles without a response, %0d of them in reset or the sweep",
+             bresp_noise_cycles, bresp_noise_reset);
+  endtask
+
   task automatic test_faults();
     logic [63:0] operand;
     logic [23:0] psn;
     watchdog_cycles = 25000;
     b_latency_min = 10;
     b_latency_max = 30;
+    bresp_noise = 1;
     apply_reset(16);
     configure(20);
 
@@ -1976,6 +2474,7 @@
         fail($sformatf("conn %0d took a put after its fault", conn));
 
     flag_edges();
+    exokay_cases();
   endtask
 
   // configuration against traffic in flight
@@ -2850,6 +3349,39 @@
     stim.send_open(2, 0);
     operand = stim.put(2, page_addr(7, 16384), 64, 1);
     wait_atomic(operand);
+
+    fresh_window();
+  endtask
+
+  // An open starts its connection with an empty window. The PSNs after it are answered one at
+  // a time in order, and each advance must be reported before the next response, so that a
+  // window bit left set by the open shows as a head that skips a PSN.
+  task automatic fresh_window();
+    logic [23:0] base;
+    logic [23:0] psn;
+    int start;
+    base = 24'd5000;
+    stim.send_open(1, base);
+    wait_ingress();
+    wait_open_applied();
+    for (int k = 0; k < 64; k++) begin
+      hold_fragment(1, base + 24'(k));
+      void'(stim.put(1, page_addr(8, 32 + 128 * k), 96));
+    end
+    wait_quiet();
+    wait_cycles(40);
+
+    for (int k = 0; k < 64; k++) begin
+      psn = base + 24'(k);
+      release_fragment(1, psn);
+      wait_response(1, psn, 200);
+      start = cycle;
+      while (model.reported_head[1] != psn + 24'd1 && cycle - start < 40)
+        @(negedge clk_core);
+      if (model.reported_head[1] != psn + 24'd1)
+        fail($sformatf("conn 1 opened at %0d: last HEAD %0d after the response of psn %0d", base,
+                       model.reported_head[1], psn));
+    end
   endtask
 
   initial begin
