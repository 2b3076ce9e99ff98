--- a/tb/rxe_ref_model.sv
+++ b/tb/rxe_ref_model.sv
@@ -628,7 +628,7 @@
       if (header.opcode == OP_PUT_SIGNAL) begin
         logic [63:0] flag;
         flag = {16'h0000, header.flag};
-        if (!key_allows(header.key, flag, 8) || !page_lookup(flag, phys)) begin
+        if (flag[2:0] != 3'd0 || !key_allows(header.key, flag, 8) || !page_lookup(flag, phys)) begin
           if (reach)
             guard($sformatf("flag fault of connection %0d just after its scoreboard fault", conn));
           expect_event(EV_FLAG, conn, header.psn, 0, cycle);
--- a/tb/chandalar_rxe_tb.sv
+++ b/tb/chandalar_rxe_tb.sv
@@ -1203,6 +1203,9 @@
     int count;
     int hold_start;
     int stall_start;
+    int signalled;
+    int misaligned;
+    int misaligned_gap;
     count = 220;
     hold_start = -1;
     stall_start = -1;
@@ -1218,6 +1221,9 @@
     b_random_order = 1;
     apply_reset(16);
     configure(12, 1);
+    signalled = 0;
+    misaligned = 0;
+    misaligned_gap = stim.random_range(5, 25);
 
     for (int i = 0; i < count; i++) begin
       int choice;
@@ -1297,11 +1303,19 @@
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
@@ -1363,6 +1377,45 @@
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
   task automatic test_faults();
     logic [63:0] operand;
     logic [23:0] psn;
@@ -1464,6 +1517,7 @@
     operand = stim.put(7, page_addr(32, 0), 64, 1);
     good_traffic(1);
     wait_atomic(operand);
+    flag_alignment();
 
     // format faults leave the connection alone
     stim.send_fragment(8'h07, 8, 24'd77, 1, page_addr(33), 64, 1, 0, '0, '0);
