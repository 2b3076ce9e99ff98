--- a/tb/rxe_ref_model.sv
+++ b/tb/rxe_ref_model.sv
@@ -608,9 +608,7 @@
       // payload translation
       addr = {16'h0000, header.addr};
       final_byte = addr + 64'(header.length) - 64'd1;
-      if (!key_valid[header.key] || !key_write[header.key] ||
-          (header.opcode == OP_PUT_SIGNAL && !key_signal[header.key]) ||
-          !key_allows(header.key, addr, int'(header.length))) begin
+      if (!key_valid[header.key] || !key_write[header.key] || !key_allows(header.key, addr, int'(header.length))) begin
         if (reach)
           guard($sformatf("translation fault of connection %0d just after its scoreboard fault", conn));
         translation_fault(EV_KEY, conn, header.psn, cycle);
@@ -628,7 +626,9 @@
       if (header.opcode == OP_PUT_SIGNAL) begin
         logic [63:0] flag;
         flag = {16'h0000, header.flag};
-        if (!key_allows(header.key, flag, 8) || !page_lookup(flag, phys)) begin
+        // a missing signal right is a flag fault, so the write goes on
+        if (!key_signal[header.key] || flag[2:0] != 3'd0 || !key_allows(header.key, flag, 8) ||
+            !page_lookup(flag, phys)) begin
           if (reach)
             guard($sformatf("flag fault of connection %0d just after its scoreboard fault", conn));
           expect_event(EV_FLAG, conn, header.psn, 0, cycle);
--- a/tb/chandalar_rxe_tb.sv
+++ b/tb/chandalar_rxe_tb.sv
@@ -219,6 +219,7 @@
   // atomic and event side
 
   int     atom_cycle [logic [63:0]];
+  int     atom_seen [logic [63:0]];
   int     atomics_total = 0;
   int     events_total = 0;
   int     event_count [16];
@@ -411,10 +412,13 @@
       string reason;
       if ($isunknown({atom_addr, atom_operand, atom_opcode}))
         fail("atomic request with unknown bits");
+      if (atom_addr[2:0] !== 3'b000)
+        fail($sformatf("atomic addr %h operand %h is not 8-byte aligned", atom_addr, atom_operand));
       reason = model.atomic_seen(atom_addr, atom_operand, atom_opcode, cycle);
       if (reason != "")
         fail($sformatf("atomic addr %h operand %h opcode %h: %s", atom_addr, atom_operand, atom_opcode, reason));
       atom_cycle[atom_operand] = cycle;
+      atom_seen[atom_operand] = atom_seen.exists(atom_operand) ? atom_seen[atom_operand] + 1 : 1;
       atomics_total++;
     end
 
@@ -1203,6 +1207,9 @@
     int count;
     int hold_start;
     int stall_start;
+    int signalled;
+    int misaligned;
+    int misaligned_gap;
     count = 220;
     hold_start = -1;
     stall_start = -1;
@@ -1218,6 +1225,9 @@
     b_random_order = 1;
     apply_reset(16);
     configure(12, 1);
+    signalled = 0;
+    misaligned = 0;
+    misaligned_gap = stim.random_range(5, 25);
 
     for (int i = 0; i < count; i++) begin
       int choice;
@@ -1297,11 +1307,19 @@
                           : page_addr(stim.random_range(0, MAPPED_PAGES - 1), 8 * stim.random_range(0, 8191));
         else
           flag = region_b ? page_b_addr(B_PAGES, 64) : page_addr(stim.random_range(MAPPED_PAGES, KEY_PAGES - 1), 64);
+        // about one in 25 misaligned, spaced so that every seed gets some
+        if (--misaligned_gap == 0) begin
+          flag[2:0] = 3'(stim.random_range(1, 7));
+          misaligned++;
+          misaligned_gap = stim.random_range(15, 35);
+        end
+        signalled++;
       end
       void'(stim.put(conn, addr, length, with_signal, stim.chance(50), flag, region_b ? 2 : 1));
     end
     b_hold_all = 0;
     wait_quiet(50, 8000);
+    $display("%0d put-with-signals offered, %0d of them with a misaligned flag", signalled, misaligned);
   endtask
 
   // faults amid good traffic
@@ -1363,6 +1381,435 @@
     end
   endtask
 
+  // One put-with-signal on conn 7. A flag with any of bits 2:0 set gives one FLAG event and no
+  // atomic, an aligned one arms and releases, and the payload is written either way.
+  task automatic flag_case(logic [47:0] addr, logic [47:0] flag);
+    logic [63:0] operand;
+    logic [23:0] psn;
+    bit misaligned;
+    int flag_events;
+    psn = stim.next_psn[7];
+    misaligned = flag[2:0] != 3'd0;
+    flag_events = event_count[EV_FLAG];
+    operand = stim.put(7, addr, 200, 1, 0, flag);
+
+    // the FLAG event leaves at the decision, well ahead of the write's response
+    wait_response(7, psn);
+    if (misaligned && event_at(EV_FLAG, 7, psn) < 0)
+      fail($sformatf("misaligned flag %h of conn 7 psn %0d: no FLAG event by the write's response", flag, psn));
+    if (!misaligned)
+      wait_atomic(operand, 400);
+    wait_quiet();
+    wait_cycles(40);
+
+    if (event_count[EV_FLAG] != flag_events + int'(misaligned))
+      fail($sformatf("flag %h of conn 7 psn %0d gave %0d FLAG events", flag, psn, event_count[EV_FLAG] - flag_events));
+    if (misaligned && atom_cycle.exists(operand))
+      fail($sformatf("misaligned flag %h of conn 7 psn %0d was armed, its atomic left at cycle %0d",
+                     flag, psn, atom_cycle[operand]));
+  endtask
+
+  // At offset 0xfffc the flag's last four bytes lie in the next page, which no lookup has
+  // translated. Each offset is tried with the flag in the payload's first page and in a page
+  // of its own, followed by aligned flags in the same places.
+  task automatic flag_alignment();
+    logic [15:0] offsets [6] = '{16'hfffc, 16'h8001, 16'h8002, 16'h8004, 16'hfff8, 16'h8000};
+    wait_quiet();
+    for (int own_page = 0; own_page < 2; own_page++)
+      foreach (offsets[i])
+        flag_case(page_addr(36, 16'h0100 + 16'h0400 * i), page_addr(36 + own_page, offsets[i]));
+  endtask
+
+  // Each directed flag case below is checked against the counts taken by case_mark(): the
+  // events other than HEAD (code, connection and PSN), the AW and W beats and the atomics.
+  typedef bit [35:0] event_key_t;
+
+  int         case_events [16];
+  int         case_aw;
+  int         case_w;
+  int         case_atomics;
+  int         case_cycle;
+  event_key_t case_expect [$];
+  int         edge_conn = 40;
+
+  function automatic void case_mark();
+    case_events = event_count;
+    case_aw = aw_count;
+    case_w = w_beats_seen;
+    case_atomics = atomics_total;
+    case_cycle = cycle;
+    case_expect.delete();
+  endfunction
+
+  function automatic void case_expects(int code, int conn, logic [23:0] psn);
+    case_expect.push_back({4'(code), 8'(conn), psn});
+  endfunction
+
+  function automatic void case_check(string what, int writes, int beats, int atomics);
+    int counts [16];
+    foreach (counts[i])
+      counts[i] = 0;
+    foreach (case_expect[i]) begin
+      int code;
+      int conn;
+      logic [23:0] psn;
+      code = case_expect[i][35:32];
+      conn = case_expect[i][31:24];
+      psn = case_expect[i][23:0];
+      counts[code]++;
+      if (event_at(code, conn, psn) < case_cycle)
+        fail($sformatf("%s: no event code %0d conn %0d psn %0d", what, code, conn, psn));
+    end
+    for (int code = 1; code < 16; code++)
+      if (code != EV_HEAD && event_count[code] - case_events[code] != counts[code])
+        fail($sformatf("%s: %0d events of code %0d, expected %0d", what, event_count[code] - case_events[code],
+                       code, counts[code]));
+    if (aw_count - case_aw != writes || w_beats_seen - case_w != beats)
+      fail($sformatf("%s: %0d AW and %0d W beats, expected %0d and %0d", what, aw_count - case_aw,
+                     w_beats_seen - case_w, writes, beats));
+    if (atomics_total - case_atomics != atomics)
+      fail($sformatf("%s: %0d atomics, expected %0d", what, atomics_total - case_atomics, atomics));
+  endfunction
+
+  function automatic int pieces_of(logic [47:0] addr, int length);
+    return int'(addr[11:0]) + length > 4096 ? 2 : 1;
+  endfunction
+
+  function automatic int lines_of(logic [47:0] addr, int length);
+    return int'(((addr + 48'(length) - 48'd1) >> 7) - (addr >> 7)) + 1;
+  endfunction
+
+  // connections from 40 up were left in the error state by the fault sweep
+  task automatic fresh_conn(output int conn);
+    conn = edge_conn++;
+    stim.send_open(conn, 24'd300);
+    wait_ingress();
+    wait_open_applied();
+  endtask
+
+  task automatic dropped_flag(int conn, string how);
+    logic [23:0] psn;
+    psn = stim.next_psn[conn];
+    case_mark();
+    case_expects(EV_DROPPED, conn, psn);
+    void'(stim.put(conn, page_addr(32, 16'h0400), 200, 1, 0, page_addr(32, 16'h0803)));
+    wait_quiet();
+    case_check($sformatf("misaligned flag on conn %0d in the error state after %s", conn, how), 0, 0, 0);
+  endtask
+
+  task automatic payload_fault_flag(int code, logic [47:0] addr, int length, logic [47:0] flag);
+    int conn;
+    logic [23:0] psn;
+    fresh_conn(conn);
+    psn = stim.next_psn[conn];
+    case_mark();
+    case_expects(code, conn, psn);
+    void'(stim.put(conn, addr, length, 1, 0, flag));
+    wait_quiet();
+    case_check($sformatf("payload at %h with misaligned flag %h", addr, flag), 0, 0, 0);
+    dropped_flag(conn, $sformatf("event code %0d", code));
+  endtask
+
+  task automatic axi_error_flag();
+    int conn;
+    logic [23:0] psn;
+    fresh_conn(conn);
+    psn = stim.next_psn[conn];
+    b_error_fragment[{8'(conn), psn}] = 2'b10;
+    case_mark();
+    case_expects(EV_AXI, conn, psn);
+    void'(stim.put(conn, page_addr(32, 16'h0600), 100));
+    wait_quiet();
+    wait_cycles(40);
+    case_check("slave error", 1, 1, 0);
+    dropped_flag(conn, "a slave error");
+  endtask
+
+  // One connection holds the signal table entry and seven queue entries. A misaligned flag is
+  // written with FLAG and takes no entry, so the aligned put behind it still arms and fills
+  // the queue. With the queue full, a second misaligned flag is written again and the aligned
+  // control behind it overflows.
+  task automatic full_queue_flag();
+    int conn;
+    logic [23:0] psn;
+    logic [63:0] misaligned [2];
+    logic [63:0] control;
+    fresh_conn(conn);
+    b_hold_conn[conn] = 1;
+    for (int k = 0; k < 8; k++)
+      void'(stim.put(conn, page_addr(14, 16'h0800 + 256 * k), 96, 1));
+    wait_quiet();
+
+    psn = stim.next_psn[conn];
+    case_mark();
+    case_expects(EV_FLAG, conn, psn);
+    misaligned[0] = stim.put(conn, page_addr(14, 16'h2000), 300, 1, 0, page_addr(14, 16'h4006));
+    void'(stim.put(conn, page_addr(14, 16'h2800), 96, 1));
+    wait_quiet();
+    case_check("misaligned flag with one queue entry free", 2, lines_of(page_addr(14, 16'h2000), 300) + 1, 0);
+
+    case_mark();
+    case_expects(EV_FLAG, conn, psn + 24'd2);
+    misaligned[1] = stim.put(conn, page_addr(14, 16'h2a00), 300, 1, 0, page_addr(14, 16'h4101));
+    wait_quiet();
+    case_check("misaligned flag with the overflow queue full", 1, lines_of(page_addr(14, 16'h2a00), 300), 0);
+
+    case_mark();
+    case_expects(EV_OVERFLOW, conn, psn + 24'd3);
+    control = stim.put(conn, page_addr(14, 16'h3000), 300, 1, 0, page_addr(14, 16'h4008));
+    wait_quiet();
+    case_check("aligned flag with the overflow queue full", 0, 0, 0);
+
+    // released, then the dropped psn resent
+    case_mark();
+    b_hold_conn[conn] = 0;
+    wait_quiet();
+    void'(stim.put_at(conn, psn + 24'd3, page_addr(14, 16'h3000), 300, 1, 0, page_addr(14, 16'h4008), control));
+    wait_atomic(control, 400);
+    wait_quiet();
+    case_check("overflow queue released", 1, lines_of(page_addr(14, 16'h3000), 300), 10);
+    foreach (misaligned[i])
+      if (atom_seen.exists(misaligned[i]))
+        fail($sformatf("misaligned flag of conn %0d psn %0d was armed", conn, psn + 24'(2 * i)));
+  endtask
+
+  task automatic format_flag();
+    int conn;
+    logic [63:0] operand;
+    fresh_conn(conn);
+    for (int i = 0; i < 2; i++) begin
+      int length;
+      logic [23:0] psn;
+      length = i == 0 ? 0 : 4097;
+      psn = stim.next_psn[conn] + 24'(i);
+      case_mark();
+      case_expects(EV_FORMAT, conn, psn);
+      stim.send_fragment(OP_PUT_SIGNAL, conn, psn, 1, page_addr(33, 16'h0100), length, beats_for(length), 0,
+                         page_addr(33, 16'h0201 + 16'(i)), stim.next_operand(conn, psn));
+      wait_quiet();
+      case_check($sformatf("put-with-signal of length %0d with a misaligned flag", length), 0, 0, 0);
+    end
+
+    case_mark();
+    operand = stim.put(conn, page_addr(33, 16'h0400), 100, 1);
+    wait_atomic(operand, 400);
+    wait_quiet();
+    case_check("put-with-signal after the format faults", 1, 1, 1);
+  endtask
+
+  // a put ignores header bits 128 and up, whatever lies in the flag's place
+  task automatic plain_put_bits(int conn, logic [47:0] addr, int length, logic [47:0] field);
+    logic [1023:0] data;
+    logic [23:0] psn;
+    int beats;
+    psn = stim.next_psn[conn];
+    stim.next_psn[conn] = psn + 24'd1;
+    beats = beats_for(length);
+    case_mark();
+    for (int beat = 0; beat < beats; beat++) begin
+      data = stim.random_beat();
+      if (beat == 0) begin
+        data[7:0] = OP_PUT;
+        data[15:8] = 8'(conn);
+        data[39:16] = psn;
+        data[47:40] = 8'd1;
+        data[95:48] = addr;
+        data[108:96] = 13'(length);
+        data[175:128] = field;
+      end
+      stim.push_beat(data, beat == 0, beat == beats - 1);
+    end
+    wait_quiet();
+    case_check($sformatf("put with header bits 175:128 at %h", field), pieces_of(addr, length), lines_of(addr, length), 0);
+  endtask
+
+  // Two copies of one psn held, each answered in stream order. With misaligned_first the
+  // misaligned copy completes the psn and the aligned copy's signal leaves ahead of its own
+  // response.
+  task automatic copies_case(int conn, bit misaligned_first);
+    logic [23:0] psn;
+    logic [47:0] flag;
+    logic [47:0] addr;
+    logic [63:0] operand;
+    logic [63:0] copy;
+    int pair [$];
+    psn = stim.next_psn[conn];
+    flag = page_addr(15, 16'h0200);
+    addr = page_addr(15, misaligned_first ? 16'h5000 : 16'h4000);
+    case_mark();
+    case_expects(EV_FLAG, conn, psn);
+    hold_fragment(conn, psn);
+    if (misaligned_first)
+      copy = stim.put_at(conn, psn, addr, 64, 1, 0, flag + 48'd4);
+    operand = stim.put_at(conn, psn, addr, 64, 1, 0, flag);
+    if (!misaligned_first)
+      copy = stim.put_at(conn, psn, addr, 64, 1, 0, flag + 48'd4);
+    stim.next_psn[conn] = psn + 24'd1;
+    wait_quiet();
+    wait_cycles(40);
+
+    foreach (outstanding[i])
+      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == psn)
+        pair.push_back(outstanding[i]);
+    if (pair.size() != 2) begin
+      fail($sformatf("%0d writes of conn %0d psn %0d outstanding, expected 2", pair.size(), conn, psn));
+      release_fragment(conn, psn);
+    end else begin
+      b_hold_fragment.delete({8'(conn), psn});
+      bursts[pair[0]].held = 0;
+      wait_atomic(operand, 400);
+      wait_cycles(40);
+      bursts[pair[1]].held = 0;
+    end
+    wait_quiet(60);
+    case_check($sformatf("copies of conn %0d psn %0d, misaligned first %0d", conn, psn, misaligned_first), 2, 2, 1);
+    if (atom_seen.exists(copy) || !atom_seen.exists(operand) || atom_seen[operand] != 1)
+      fail($sformatf("copies of conn %0d psn %0d: %0d atomics of the aligned copy, %0d of the misaligned", conn, psn,
+                     atom_seen.exists(operand) ? atom_seen[operand] : 0, atom_seen.exists(copy) ? atom_seen[copy] : 0));
+  endtask
+
+  task automatic resend_flags();
+    int conn;
+    int held;
+    int answered;
+    logic [23:0] psn;
+    logic [47:0] flag;
+    logic [63:0] operand;
+    logic [63:0] copy;
+    fresh_conn(conn);
+    flag = page_addr(15, 16'h0100);
+
+    // a committed psn resent with a misaligned flag
+    psn = stim.next_psn[conn];
+    operand = stim.put(conn, page_addr(15, 16'h1000), 64, 1, 0, flag);
+    wait_atomic(operand, 400);
+    wait_quiet(60);
+    case_mark();
+    case_expects(EV_FLAG, conn, psn);
+    copy = stim.put_at(conn, psn, page_addr(15, 16'h1000), 64, 1, 0, flag + 48'd3);
+    wait_quiet(60);
+    case_check("misaligned resend behind the head", 1, 1, 0);
+
+    // The aligned resend is armed behind the head and held. The misaligned resend is
+    // answered first and must leave it alone, so the RESEND comes at the aligned one's response.
+    psn = stim.next_psn[conn];
+    operand = stim.put(conn, page_addr(15, 16'h2000), 64, 1, 0, flag);
+    wait_atomic(operand, 400);
+    wait_quiet(60);
+    case_mark();
+    case_expects(EV_FLAG, conn, psn);
+    case_expects(EV_RESEND, conn, psn);
+    hold_fragment(conn, psn);
+    void'(stim.put_at(conn, psn, page_addr(15, 16'h2000), 64, 1, 0, flag, operand));
+    copy = stim.put_at(conn, psn, page_addr(15, 16'h2000), 64, 1, 0, flag + 48'd7);
+    wait_quiet();
+    wait_cycles(40);
+    held = -1;
+    answered = -1;
+    foreach (outstanding[i])
+      if (bursts[outstanding[i]].conn == conn && bursts[outstanding[i]].psn == psn) begin
+        if (held < 0)
+          held = outstanding[i];
+        else
+          answered = outstanding[i];
+      end
+    if (answered < 0) begin
+      fail($sformatf("both resends of conn %0d psn %0d are not outstanding", conn, psn));
+    end else begin
+      bursts[answered].held = 0;
+      for (int wait_count = 0; wait_count < 400 && bursts.exists(answered); wait_count++)
+        @(negedge clk_core);
+      if (bursts.exists(answered))
+        fail($sformatf("no response for the misaligned resend of conn %0d psn %0d", conn, psn));
+    end
+    wait_cycles(60);
+    if (event_at(EV_RESEND, conn, psn) >= case_cycle)
+      fail($sformatf("response of the misaligned resend of conn %0d psn %0d discarded a held signal", conn, psn));
+    release_fragment(conn, psn);
+    wait_quiet(60);
+    case_check("misaligned resend answered ahead of an aligned one", 2, 2, 0);
+
+    copies_case(conn, 0);
+    copies_case(conn, 1);
+  endtask
+
+  // Multi-beat puts from one page into the next, so with a flag outside the first page a
+  // fragment takes three lookups. Every flag offset from 0xfff8 to 0xffff is tried in the
+  // payload's second page and in a page of its own.
+  task automatic crossing_case(int conn, logic [47:0] addr, int length, logic [47:0] flag);
+    logic [23:0] psn;
+    logic [63:0] operand;
+    bit misaligned;
+    psn = stim.next_psn[conn];
+    misaligned = flag[2:0] != 3'd0;
+    case_mark();
+    if (misaligned)
+      case_expects(EV_FLAG, conn, psn);
+    operand = stim.put(conn, addr, length, 1, 0, flag);
+    if (!misaligned)
+      wait_atomic(operand, 400);
+    wait_quiet();
+    case_check($sformatf("put at %h of %0d bytes with flag %h", addr, length, flag), 2, lines_of(addr, length),
+               misaligned ? 0 : 1);
+  endtask
+
+  task automatic crossing_flags();
+    int conn;
+    fresh_conn(conn);
+    for (int k = 0; k < 8; k++) begin
+      logic [47:0] addr;
+      int length;
+      addr = page_addr(37, 16'hff00 + 16'(24 * k));
+      length = 300 + 97 * k;
+      crossing_case(conn, addr, length, page_addr(38, 16'hfff8 + 16'(k)));
+      crossing_case(conn, addr, length, page_addr(40 + k % 3, 16'hfff8 + 16'(k)));
+    end
+  endtask
+
+  // A key without the signal right: the flag faults, and the connection stays healthy.
+  task automatic signal_right_flag();
+    int conn;
+    logic [63:0] operand;
+    fresh_conn(conn);
+    stim.send_key(5, REGION, 64'(KEY_PAGES) * 64'h1_0000, 1, 0, 1);
+    for (int i = 0; i < 2; i++) begin
+      logic [23:0] psn;
+      logic [47:0] addr;
+      logic [47:0] flag;
+      psn = stim.next_psn[conn];
+      addr = page_addr(16, 16'h0100 + 16'h1000 * i);
+      flag = page_addr(16, i == 0 ? 16'h8000 : 16'h8003);
+      case_mark();
+      case_expects(EV_FLAG, conn, psn);
+      operand = stim.put(conn, addr, 400, 1, 0, flag, 5);
+      wait_quiet();
+      case_check($sformatf("key without the signal right, flag %h", flag), 1, lines_of(addr, 400), 0);
+    end
+
+    case_mark();
+    operand = stim.put(conn, page_addr(16, 16'h3000), 100, 1);
+    wait_atomic(operand, 400);
+    wait_quiet();
+    case_check("put-with-signal after the signal right faults", 1, 1, 1);
+  endtask
+
+  task automatic flag_edges();
+    wait_quiet();
+    payload_fault_flag(EV_PAGE, page_addr(50, 16'h0200), 300, page_addr(32, 16'h0105));
+    payload_fault_flag(EV_PAGE, page_addr(50, 16'h0200), 300, page_addr(50, 16'h0a06));
+    payload_fault_flag(EV_KEY, page_addr(KEY_PAGES - 1, 65536 - 100), 200, page_addr(32, 16'h0107));
+    payload_fault_flag(EV_KEY, page_addr(KEY_PAGES - 1, 65536 - 100), 200, page_addr(KEY_PAGES - 1, 16'h0a01));
+    axi_error_flag();
+    format_flag();
+    plain_put_bits(9, page_addr(33, 16'h0800), 64, page_addr(33, 16'h0c05));
+    plain_put_bits(9, page_addr(33, 16'h0900), 500, {random48()[47:3], 3'b111});
+    plain_put_bits(9, page_addr(33, 16'h0ff0), 100, 48'h1);
+    crossing_flags();
+    signal_right_flag();
+    resend_flags();
+    full_queue_flag();
+  endtask
+
   task automatic test_faults();
     logic [63:0] operand;
     logic [23:0] psn;
@@ -1464,6 +1911,7 @@
     operand = stim.put(7, page_addr(32, 0), 64, 1);
     good_traffic(1);
     wait_atomic(operand);
+    flag_alignment();
 
     // format faults leave the connection alone
     stim.send_fragment(8'h07, 8, 24'd77, 1, page_addr(33), 64, 1, 0, '0, '0);
@@ -1526,6 +1974,8 @@
     for (int conn = 20; conn < 256; conn++)
       if (event_at(EV_DROPPED, conn, 24'd1) < 0 && event_at(EV_KEY, conn, 24'd0) >= 0)
         fail($sformatf("conn %0d took a put after its fault", conn));
+
+    flag_edges();
   endtask
 
   // configuration against traffic in flight
