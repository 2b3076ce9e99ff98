Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan and the requirements added six cases, and a
review of the release 1.2 change, made with the requirements, the specification and the ECO plan
alone, added nine, and a review of the release 1.3 memory clock gates added eleven. Reviews of
release 1.4's speed grade and release 1.5's spare cells added twelve and eleven, and a review of
release 1.6's metal-only ECO added sixteen. Release 1.7's repairs of three faults seen at the
ports added six, release 1.8's repairs added two and release 1.9's repair one. Each row gives the failing case, its severity, the fix now in the specification
or the reason for none, and the bench run or layout run that covers it. Bench runs are named as in
the verification plan, and layout runs as in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 4,096-byte put-with-signal split at 4 KiB into two pieces commits on the first piece's
       response, and its atomic leaves while the second piece is still being written.
     - serious
     - Each tag entry names its partner, and a 64-bit vector of open pieces lets only the last
       response of a fragment update the window.
     - bench ``splits`` (responses in both orders, atomic checked against completion)
   * - DR-2
     - Holding a second put-with-signal at the ingress until the first signal leaves runs one
       connection below 40% of the link, and signals 9 and 11 with fragment 8 behind them
       deadlock.
     - serious
     - Pending valid bits in flops and a shared eight-entry overflow queue; when it is full the
       fragment is dropped unwritten with an ``OVERFLOW`` event, so the stream is never held for
       one connection.
     - bench ``signals`` (back-to-back put-with-signal on one connection, full queue and resend)
   * - DR-3
     - A fragment that gets no response (a bounds fault, an error response, a PSN beyond the
       window) holds its connection's head for ever.
     - serious
     - One fault outcome: the event, the connection's error state, its signals discarded, later
       fragments dropped until an open.
     - bench ``faults``
   * - DR-4
     - A connection reopened with writes outstanding takes their stale responses into the new
       window and releases a signal before its data is written.
     - serious
     - The open passes through the scoreboard pipe like an update, and a generation bit in each
       tag entry and head word discards stale responses with a ``STALE`` event.
     - bench ``config``
   * - DR-5
     - A reset in mid-burst leaves the host bridge with a partial burst and late responses that
       join new traffic.
     - serious
     - The host bridge's AXI write port and atomic port are reset with this block, as the
       integration notes require; all outstanding work is discarded.
     - bench ``reset`` (mid-burst, models reset with the block)
   * - DR-6
     - A synchronous reset misses registers whose clock gate is closed, so a stalled W skid
       presents stale data after reset.
     - serious
     - The internal reset is ORed into every clock-gate enable, and the 16-cycle minimum covers
       one gated edge.
     - bench ``reset`` (readies held low at reset, no valid output in reset or sweep)
   * - DR-7
     - A line whose offset is below 32 completes one beat late and meets the next single-beat
       fragment's first line at W6, so a line is lost.
     - serious
     - The slot rule counts that fragment's last W beat one cycle after its last ingress beat,
       and ``ing_ready`` falls for it.
     - bench ``latency`` and ``random``
   * - DR-8
     - A late drop of ``ing_ready`` after a three-lookup fragment makes the next put's latency 9
       cycles.
     - serious
     - The shortfall is decoded from the beat at the pins into the ready register.
     - bench ``latency`` (the case itself; 8 cycles measured)
   * - DR-9
     - The payload band does not fit under the 84 um signal table.
     - serious
     - About 500 band wires cross over the table on M6, above its obstruction.
     - runs 02 and the routed runs (congestion map at the table)
   * - DR-10
     - The granule rotator's vertical wiring overflows in natural bit order.
     - serious
     - The bus is laid across the band in an interleaved granule order, and P2 moves west if the
       first global route is still short.
     - routed runs (congestion over the rotator)
   * - DR-11
     - The pending-signal memory needs more ports than its one read and one write.
     - serious
     - The valid bits are flops, and the macro holds PSN and kind, written at arm.
     - bench ``completions`` and ``signals``
   * - DR-12
     - Arms and releases saturate the signal table's single port.
     - minor
     - Arms have the port first, and releases read it in free cycles from a 256-bit due vector.
     - bench ``workload`` (atomics counted against signals)
   * - DR-13
     - A handshake completes on the reset edge into logic being reset.
     - minor
     - Port ready and valid registers take the first reset stage, one cycle ahead of the logic.
     - bench ``reset`` (reset during an ingress and an AW handshake)
   * - DR-14
     - The table sweep clears nothing while ``test_mode`` is high.
     - minor
     - The sweep holds at its start while ``test_mode`` is high.
     - bench ``reset``
   * - DR-15
     - Single-beat put-with-signal fragments whose flag lies in another page enter at half rate.
     - minor
     - The flag lookup is skipped when the flag lies in the payload's first page; the remaining
       case is a stated limit.
     - bench ``latency`` and ``random``
   * - DR-16
     - A resent put-with-signal behind the head is armed again and its add applied twice.
     - minor
     - It is disarmed at its own response with a ``RESEND`` event.
     - bench ``signals``
   * - DR-17
     - With no AW skid, ``axi_awready`` low for one cycle overwrites an address.
     - minor
     - A four-entry AW queue, and no W beat is presented before its burst's AW.
     - bench ``random`` (random ``axi_awready``, AW-before-W assertion)
   * - DR-18
     - A flag-address fault on a page-crossing put-with-signal is known only when the AW leaves.
     - minor
     - A flag fault discards only the signal, never the write.
     - bench ``faults``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A one-bit generation repeats after two opens within a response round trip, so a stale
       response commits new data.
     - serious
     - A later open waits at the ingress until every tag that was in use at the previous open
       has had its response.
     - bench ``config``
   * - R2-2
     - An open followed at once by a put-with-signal races between issue and S5, either erasing
       the new signal or releasing it on a stale response.
     - serious
     - The ingress holds ``ing_ready`` low after an open until the scoreboard has applied it.
     - bench ``config``
   * - R2-3
     - A resent signal that has not yet committed is queued again and both atomics leave.
     - serious
     - When a signal is released, every other held signal of the same connection and PSN is
       discarded with a ``DUPLICATE`` event.
     - bench ``signals``
   * - R2-4
     - One slow response lets later PSNs' responses land beyond the window, and a healthy
       connection is faulted, because nothing tells the sender the head.
     - serious
     - The head of each connection is reported on the event channel (``HEAD``), and the packet
       pipeline keeps its PSNs below the reported head plus ``WINDOW_BITS``.
     - bench ``window_reorder`` (rule kept, and broken on purpose)
   * - R2-5
     - A dropped and resent signal is released after a newer one, so the flag ends at the older
       value.
     - serious
     - Among a connection's held signals that the head has passed, the lowest PSN leaves first,
       wherever it is held.
     - bench ``signals``
   * - R2-6
     - A drop event lost in a full event queue leaves its fragment unresent and the connection
       stuck.
     - serious
     - ``OVERFLOW`` events have a lossless queue of their own, and the ingress holds
       ``ing_ready`` low while that queue could not take every drop still possible.
     - bench ``signals`` (``evt_ready`` held low)

Release 1.2 review
------------------

The change that makes a misaligned flag a flag fault was reviewed before the RTL patch, against
the requirements, the specification and the ECO plan, at the change's edges. The testbench's
reference model was read for the change as well, which gave R3-9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A put-with-signal with a misaligned flag also has a payload page miss or a payload out of
       bounds. The documents did not say whether ``FLAG`` is reported beside ``PAGE`` or ``KEY``,
       or whether the signal is armed.
     - serious
     - A fragment reports one fault at most, a key fault before a page fault and either one before
       a flag fault, so such a fragment gives only ``KEY`` or ``PAGE`` and arms nothing
       (specification, 'Faults').
     - bench ``faults`` (``payload_fault_flag``: both payload faults, flag in the payload's page
       and in another)
   * - R3-2
     - A misaligned flag arrives when its signal table entry is busy and the overflow queue is
       full. One rule drops such a put with ``OVERFLOW``, the other writes it with ``FLAG``.
     - serious
     - A flag fault arms nothing, so the put is written with one ``FLAG`` event and gives no
       ``OVERFLOW``, even with the table and the queue full (specification, 'Faults').
     - bench ``faults`` (``full_queue_flag``, with an aligned control that gets ``OVERFLOW``)
   * - R3-3
     - A flag-faulted put is written while its connection faults. The race table asked for one
       ``SIGNAL_DISCARD`` for the signal of every written put-with-signal, which a flag fault never
       armed.
     - moderate
     - Only a put-with-signal whose signal was armed gives that ``SIGNAL_DISCARD``, and the
       response of a flag-faulted put is that of a put (specification, 'Faults').
     - bench ``faults`` (``dropped_flag``, ``axi_error_flag``: misaligned flags in the error state
       after ``PAGE``, ``KEY`` and ``AXI``); the race window itself is not covered, see the
       verification plan
   * - R3-4
     - The plan claimed that one term on the registered bounds result covers every path, including
       the flag's own lookup, a flag in the payload's second page and a late decision, without
       saying why.
     - moderate
     - The plan states that ``t2_flag`` is loaded with the key lookup and held through the later
       lookups, so every pass gives the same result, and that a late decision reads the first
       pass's result.
     - bench ``faults`` (``crossing_flags``: three lookups, flag in the second page and in other
       pages, offsets 0xFFF8 to 0xFFFF) and the bench-wide check that ``atom_addr[2:0]`` is 0
   * - R3-5
     - The plan named the bench change without its cases, did not require the frozen RTL to fail on
       the new check itself, and did not say what proves the edited routed netlist.
     - moderate
     - The plan lists the cases, the frozen RTL must fail in the directed case of the ``faults``
       run, and sign-off's equivalence and RTL checks compare the ECO's routed netlist with the
       patched synthesis and RTL. The ECO stage stops unless each register it edits matches exactly
       one instance.
     - ``make eco-bench-frozen``; sign-off run ``eco`` (equiv, rtl, frozen)
   * - R3-6
     - The new two-input AND sits at the end of the path from the key table through the flag's
       compares, whose setup slack the plan did not give.
     - minor
     - The plan gives the slack of release 1.1 at ``t3_flag_ok`` (+198.3 ps at SS); the ECO stage
       checks the new paths against the flow's margins.
     - ECO stage report (+168.7 ps setup, +48.4 ps hold on the new paths); sign-off run ``eco``
       (slack)
   * - R3-7
     - A resent put-with-signal carries a misaligned flag, or two copies of one PSN carry an
       aligned and a misaligned flag.
     - minor
     - A resent copy is judged on its own flag, and a flag-faulted put's response releases and
       discards nothing (specification, 'Faults').
     - bench ``faults`` (``resend_flags``, ``copies_case``)
   * - R3-8
     - The wording left the alignment as the sender's duty in the header table and put the rights
       check at T3 in the latency section, against T2 in translation.
     - minor
     - The header table and the ``atom_addr`` row state the rule, and the latency section places
       the rights with the T2 compares. The release that brought the rule is named where the rule
       is stated.
     - none needed
   * - R3-9
     - The reference model took a missing signal right on a put-with-signal as a ``KEY`` fault,
       while the specification makes it a ``FLAG`` fault. No run used such a key, so nothing
       failed.
     - moderate
     - The model of release 1.2's bench makes it a flag fault.
     - bench ``faults`` (``signal_right_flag``)

Release 1.3 review
------------------

The plan of the memory clock gates and their layout was reviewed before the layout runs, with the
requirements and the specification, at the change's edges. The testbench is locked for this
release, so a finding is covered by a layout check, a sign-off check, a project check or a change
to the specification, never by a new bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The plan hung each gate on the rib nearest its pin. The two gates of a two-port memory
       could then land on different ribs or delay chains, and their clocks part by tens of ps.
     - serious
     - Both gates of a memory hang on one net and share every delay cell ahead of them. The clock
       tree stage stops if they end on different nets.
     - clock tree stage (its stop rule); ``make clock-check`` (``memory_ports``)
   * - R4-2
     - A read and a write of one row in one cycle (heads and windows at S3 against S6, pending
       against an arm) must return the old word. A write clock that leads the read clock can return
       the new word, and no timing arc between the two pins checks it.
     - serious
     - The write clock may reach its pin at most 2 ps before the read clock and at most 10 ps
       after it, at every corner (specification, 'Memory clock gates').
     - ``make clock-check`` (``memory_ports``), with its planted delay ahead of a write clock in
       ``make clock-check-fails``
   * - R4-3
     - The key, page, signal table and pending enables already pass through the ``advance`` fanout
       or the 256-way valid select, and now meet setup at the gate's clock pin, about 25 ps ahead
       of the macro pin.
     - moderate
     - The specification states the cost. The repair after the clock tree takes the enables with
       every other end, and sign-off times each gate's enable.
     - flow's timing after the clock tree and at routing; sign-off ``slack`` (gating checks in
       ``func`` at SS)
   * - R4-4
     - The 40 ps memory lead named no corner, could not be met exactly with delay cells, and might
       be read as eating the 50 ps skew budget.
     - minor
     - The lead is set on the same mean arrival that balances the branches, to within half a delay
       cell, and the memory pins are outside the skew budget over the registers.
     - clock tree stage report (each memory's arrival); ``make clock-check``
   * - R4-5
     - The specification said that read data is used only in the cycle after the read, but
       translation takes the key and page words at T3 only when ``advance`` is high, so a stall
       uses them later.
     - minor
     - No fault, since no other access reaches those macros while ``advance`` is low. The
       specification now says that a read port holds its word until the next read.
     - bench runs ``workload`` and ``random`` (stalls from the AXI port), unchanged
   * - R4-6
     - The reset section said that the reset is ORed into every clock-gate enable, which the
       memory gates do not take.
     - minor
     - The sentence names the register clock gates. Every memory enable is known after reset, from
       the sweep and the reset valid flops.
     - four-state reset check (``make xcheck``)
   * - R4-7
     - ``test_mode`` opens the memory gates. A change near a rising edge could leave a gate's latch
       undecided and send a runt pulse to a macro.
     - minor
     - ``test_mode`` changes only while ``clk_core`` is stopped (specification, 'Clocking and test';
       interface, 'Scan').
     - none needed; sign-off ``slack`` times the gates in both modes
   * - R4-8
     - In a zero-delay simulation of the routed netlist, delay cells ahead of a memory gate change
       how many simulation steps the macro clock lags the registers that drive it.
     - moderate
     - No change. Release 1.2 had delay cells ahead of each memory's clock driver in the same way.
     - sign-off ``gatesim`` and ``power`` (the workload on the final netlist)
   * - R4-9
     - The power goal had no derivation, and the scoreboard memories were thought to be clocked in
       most cycles.
     - moderate
     - The workload's accesses were counted before the layout runs: no memory clock pin rises
       in more than 7.3% of the cycles. The specification derives the saving, 37.99 mW, and the goal of
       75 mW from them.
     - ``make access-counts``; sign-off ``power`` and ``goals``
   * - R4-10
     - The count of fifteen gates was fixed, where ``WINDOW_BITS`` from 32 to 128 gives 13 to 19
       memory clock pins.
     - minor
     - The clock tree stage counts the memory clock pins by query and stops unless each has a gate.
     - clock tree stage (its stop rule)
   * - R4-11
     - A mutant that holds a gate enable high, or its test enable low, changes only power, which the
       functional bench cannot see.
     - moderate
     - Listed as a miss in the verification plan. The access monitor compares each macro's clock
       edges with its enable cycles and fails on such a mutant.
     - ``make access-counts``; not the locked bench

Release 1.4 review
------------------

The plan of the 1.1 GHz speed grade (the budget by path class, no RTL change, the repair margins
and the held input nets during hold repair) was reviewed with the requirements and the
specification, after a trial layout at 909 ps had been built and while its sign-off ran. The
testbench stays locked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The locked limits give ``clk_core`` a period of 1.0 ns, which an SDC left at 1,000 ps would
       still meet, and the project's power goal was 75 mW, which the trial's 76.75 mW fails.
     - serious
     - The project's configuration holds ``period_ns`` to at most 0.909 and ``power_mw`` to 80 mW
       as goals. The locked limit stays a ceiling that 909 ps meets. ``runs/signoff.csv`` is
       recorded again before the release run.
     - sign-off ``goals``, ``sdc`` and ``record``
   * - R5-2
     - In the trial, the write clock of the pending memory reached its pin 2.4 ps before its read
       clock, outside the -2 to 10 ps bound. The routed clock balance padded each of a memory's
       two gates with delay cells of its own.
     - serious
     - The routed balance treats a memory's two gates as one branch and puts every delay cell
       ahead of both, on their shared net. A stop rule refuses delay cells for pins on different
       nets.
     - ``make clock-check`` (``memory_ports`` at three corners)
   * - R5-3
     - Holding only the net from a port to its port buffer still let hold repair put a cell on a
       single-load inverter or buffer chain behind it, ahead of the first fanout. Eight ingress
       inputs carried one in the trial.
     - moderate
     - Each input's nets are held up to its first net with more than one load.
     - routed ECO stage log; sign-off ``slack``
   * - R5-4
     - Hold repair was not bound to the routed setup margin, and the ECO stage did not stop on
       negative slack.
     - moderate
     - Hold repair keeps the routed setup margin of 5 ps, and the stage stops if its final setup or
       hold is negative. The margins are chosen with the trials' sign-off figures in view, not
       derived from a fixed gap between the flow and sign-off.
     - routed ECO stage; sign-off ``slack``
   * - R5-5
     - The port budgets of 479 and 379 ps leave out the OCV between the reference and the capture
       register (about 37 ps at SS) and the setup time (about 21 ps).
     - moderate
     - The specification gives about 420 and 320 ps for the port cell, logic and wire, and states
       that no hold cell may sit on the ready decode or the late east readies.
     - sign-off ``slack`` and ``clocks``
   * - R5-6
     - Of the 1,057 input port cells, 483 ended as plain buffers in the trial, resized by the
       repairs before the clock tree marked them, so those ports need hold cells behind them.
     - minor
     - Accepted and stated in the specification. Where setup needs the time, a plain buffer and a
       hold cell on the short branch cost less than a delay cell on every branch.
     - sign-off ``slack`` (hold, shift FF) and ``electrical``
   * - R5-7
     - A hold miss on a direct load of a held net could not be repaired.
     - minor
     - Every signal input has one load, its port buffer, and the stage stops otherwise. A chain
       is held only while each net's one load is a buffer, inverter or delay cell, so the net
       that reaches a register is left free for the repair.
     - routed ECO stage (its stop rule)
   * - R5-8
     - The shift input margin of 5 ps is less than the 5.5 ps by which sign-off once read shift hold
       below the flow.
     - minor
     - No change. The routed hold margin of 4 ps comes on top of it.
     - sign-off ``slack`` (shift mode at three corners)
   * - R5-9
     - Is any exception or clock offset added for the new period?
     - minor
     - None. The constraints hold only the case analysis and the memories' derate, and port delays
       count from the mean arrival.
     - sign-off ``sdc`` and ``exceptions``
   * - R5-10
     - Does the budget support leaving the RTL unchanged?
     - minor
     - Yes. The trial met setup at SS with +29.0 ps and hold at FF with +2.0 ps in sign-off.
     - sign-off ``slack``; bench ``latency`` and ``completions``
   * - R5-11
     - An RTL change would reopen the ready decode's cycles, the eight-cycle bound of a put that
       needs three lookups, the AW order and the scoreboard bypass.
     - minor
     - No RTL change is made. Any later one gets its own review.
     - locked bench; sign-off ``goals``
   * - R5-12
     - The power estimate of 77.2 mW holds the 30 mW of the macros and leakage fixed, and those
       are 41% of the total. SLVT rose from 1.1% to 8.1% of the cells in the trial.
     - minor
     - The specification states both, and that the figures are estimates.
     - sign-off ``power``, ``goals`` and ``ir``; ``make design-report`` (SLVT share)

Release 1.5 review
------------------

The spare cells of release 1.5 were reviewed with the requirements, the specification's new
section and the plan, with the flow step that inserts them and the logs of a trial layout beside
it, where the spares meet the rest of the block. The trial had reached the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The trial stopped in the clock tree stage: the spare flops were don't-touch, and the tree
       builder moves sinks between the copies of a gate and its leaf buffers.
     - serious
     - The spare flops are free from the move onto their leaf nets until the tree stands, and are
       held again before the repairs. The other spares and the tie nets stay held throughout.
     - ``make route``; ``make spare-check`` (``ties``: 116 flops on leaf nets)
   * - R6-2
     - One tie cell held the 36 inputs of a group. The specification named a bound of 40 that no
       setting held, and the placement's tie repair reports such ties as too heavily loaded.
     - moderate
     - One tie cell a row, with 7, 15 and 15 inputs, and ``spare_tie_loads_max`` of 16 in the
       settings, which both the flow and the spare check enforce. The kit's Liberty gives the tie
       cell no limit.
     - ``make spare-check`` (``ties``); sign-off ``electrical``
   * - R6-3
     - The specification did not derive what the spares and the removed channel rows cost in area
       and utilization.
     - moderate
     - The derived sizes give both. The starting utilization is the synthesized netlist's, which
       holds no spares, and the placed utilization counts them.
     - ``make check-floorplan``; ``make design-report``
   * - R6-4
     - Dropping the memory clock lead rested on figures not yet measured, and with no lead a
       memory branch can land up to half a delay step after the registers' mean.
     - serious
     - The specification gives the slack of the routed trial: out of the memories +90.2 ps and
       into them +89.2 ps at SS, hold into them +5.7 ps at FF, the pins at 279.1 to 293.1 ps
       against the registers' 287.4 ps (late arrival at SS). The lead setting is 0.
     - ``make memory-paths``; ``make clock-check`` (``memory_ports``); sign-off ``slack``
   * - R6-5
     - With the channels' northern rows removed, the cells at the upper memory pins, the memory
       clock gates among them, stand up to 26 um from their pins.
     - moderate
     - None in the floorplan. The wires are timed and checked like any other.
     - sign-off ``electrical`` and ``slack``; ``make memory-paths``
   * - R6-6
     - Leaving a used spare flop off the chains breaks full scan.
     - moderate
     - An ECO that uses a spare flop stitches it into the chain of its leaf net. An ECO that
       cannot lists the register as one that scan does not reach.
     - ``make checks`` scan trace and shift on the ECO's netlist
   * - R6-7
     - The specification did not say how equivalence and the structure check take spare flops
       with unloaded outputs.
     - moderate
     - The proofs leave the registers free, so a spare flop that drives nothing drops out of
       them. A spare output that drives a live net fails the spare check.
     - ``make ci-equiv``; sign-off ``equiv``, ``rtl`` and ``structure``; ``make spare-check-fails``
   * - R6-8
     - The clock load of the spare flops was named but not given.
     - minor
     - The derived sizes give the clock load and the power of the spares.
     - sign-off ``power`` and ``clocks``
   * - R6-9
     - A group serves one load-enabled register, and held no delay cell for a new path that
       misses hold. No metal-only ECO has been tried on the layout.
     - moderate
     - An ``HB3xp67`` joins each group. The trial of a metal-only ECO on this layout is left to the
       first ECO and is listed as open.
     - open
   * - R6-10
     - In rows shorter than the group's footprint, a placed cell could have stood in the free
       sites at the row's east end, beside a padded spare.
     - minor
     - Each row gets a hard blockage over its free sites at both ends.
     - ``make rules-check`` (``padding`` counts the spares)
   * - R6-11
     - Groups in the centre gap stand where the clock trunk's buffers go.
     - minor
     - None. The trunk buffers are legalized round the groups, and the clock budgets hold.
     - ``make clock-check``

Release 1.6 review
------------------

The EXOKAY change of release 1.6 was reviewed with the requirements, the specification, the
interface and the ECO plan, with the RTL patch, the ECO stage and its sign-off configuration, and
with a trial of the stage on release 1.5's routed layout and its final views beside them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - With the used spares listed, group ``spare_52`` is no longer complete, and 30 registers of
       the atomic queue in the east strip lie beyond 25 um of a complete group (the furthest
       28.65 um). The spare check failed on ``reach``, which stopped the ECO's checks and hand-off.
     - serious
     - After an ECO the check lists every register beyond reach and passes, since the 25 um was
       release 1.5's floorplan promise and a used spare must leave its group incomplete. It still
       fails on a register with no group at all. The list and each register's reach are written
       for the next ECO, and the integration notes give the 30 registers.
     - ``make eco-checks`` (``spare-check``, ``spare_reach.tsv``)
   * - R7-2
     - The ECO ran on the database that ``make signoff`` had just rebuilt, and the frozen check
       compared the result with that same rebuild. A rebuild that differed from the taped-out
       layout would have given metal that does not fit the masks, and the check would still pass.
     - serious
     - ``eco/base_def.sha256`` holds the digest of release 1.5's routed DEF from its release build,
       and the ECO stage does not start on a DEF with another. ``make eco-base-check-fails`` sees a
       copy with one row renamed refused.
     - ``make eco-layout``; ``make eco-base-check-fails``; sign-off ``frozen``
   * - R7-3
     - The EXOKAY table gave ``STALE`` for every response of a piece issued before an open. The
       generation changes only when the open is applied, so a response taken up to the edge that
       takes the open's beat is an ``AXI`` fault, and one taken between can give either.
     - moderate
     - 'Faults' states the three outcomes by the response's handshake.
     - bench ``faults`` (``exokay_open``)
   * - R7-4
     - A split put whose first piece has an error response before an open and whose second is
       answered after it reports ``AXI`` and then ``STALE``, two events where 'Completion' promised
       at most one. Release 1.5's RTL does the same for SLVERR.
     - moderate
     - 'Completion' gives the case as the one with two events, since the open starts a new
       generation between the responses. A metal-only ECO does not change it.
     - none by a directed case: listed as not covered in the verification plan
   * - R7-5
     - The four-state reset check tied ``axi_bresp`` and ``axi_bid`` to 0, ran on the RTL alone and
       without traffic, so no four-state run saw an unknown response bit.
     - moderate
     - The check drives both unknown throughout, with ``axi_bvalid`` low, and runs on the routed
       netlist of each release with the kit's cell models as well as on the RTL. A short sequence
       of traffic after the sweep was not added.
     - ``make xcheck``, ``make xcheck-netlist``
   * - R7-6
     - The integration notes still described release 1.5 and called ``axi_bresp[0]`` unread. The
       verification plan, the run record and the README's release row were missing.
     - moderate
     - 'Changes in release 1.6' gives the new arcs, the pin capacitance, the moved arcs of
       ``axi_bresp[1]``, the changed layers and the spares used. The other documents follow the
       release.
     - ``make handoff`` (model comparison, abstract check)
   * - R7-7
     - ``runs/signoff.csv`` still held release 1.2's figures under the name of the ECO's
       configuration, which the ``record`` check would hold release 1.6 to.
     - moderate
     - The release records the configuration's figures anew with ``--record``. Release 1.2's stay
       in runs/17.
     - sign-off ``record``
   * - R7-8
     - The interface's port timing gave 570 and 470 ps inside the block, figures of the 1,000 ps
       period.
     - minor
     - Corrected to 479 and 379 ps at 909 ps, as the specification derives.
     - None (documents); sign-off ``sdc`` checks the constraints
   * - R7-9
     - The EXOKAY table said that a response in the error state gives no event, where a
       put-with-signal written in the fault's race window still gives its ``SIGNAL_DISCARD``.
     - minor
     - The row gives that event.
     - bench ``faults`` (fault race, ``exokay_error_state``)
   * - R7-10
     - The table limited the merge to a cycle or two after another scoreboard fault, where the
       pipeline takes gaps of one to four cycles by different paths.
     - minor
     - The table says that the later response meets the error state at any distance. The bench
       sweeps gaps of one and two cycles; longer gaps and EXOKAY on a put-with-signal in the random
       runs are listed as not covered.
     - bench ``faults`` (``exokay_after_fault``) and ``random``
   * - R7-11
     - The frozen table kept no layers, so the supply grid on M8 and M9 and the cuts V7 to V9 and V0
       were not compared with release 1.5. M1 cannot be kept, since the new vias land on it.
     - minor
     - ``layers`` keeps V0, V7, M8, V8, M9 and V9.
     - sign-off ``frozen``
   * - R7-12
     - The stage's last gate let the worst slack fall to the lower of the start's and the flow's
       margin, less 0.5 ps.
     - minor
     - The stage stops when the worst setup or hold slack falls more than 0.1 ps below the start's,
       and keeps the margins for the paths through the spares.
     - ``make eco-layout``
   * - R7-13
     - The stage cleared don't-touch on the two tie nets and the two port nets and never set it
       again, so a later repair could buffer them.
     - minor
     - The stage holds them again before it writes the database.
     - ``make eco-layout``
   * - R7-14
     - The new port cell stands about 13 um of wire from its pin, against the rule that an input's
       port buffer stands beside it, and the pin presents 2.17 fF against 0.7 to 0.8 fF on its
       neighbours.
     - minor
     - None for the layout, since no group is nearer and the margins are wide (setup +136.5 ps at
       SS, hold +33.7 ps at FF from the shift mode's least delay). 'Clocking and test' and the
       integration notes state the exception.
     - sign-off ``slack`` and ``electrical``
   * - R7-15
     - A response taken while ``test_mode`` is high is handled with the previous operation's rows,
       so an error response then faults that operation's connection, and release 1.6 gives three
       codes of four that outcome.
     - minor
     - 'Clocking and test' describes the outcome, and the interface asks that no write be
       outstanding when ``test_mode`` rises.
     - None (a rule on the host bridge)
   * - R7-16
     - The tools' step table named neither the ECO stage nor its hook.
     - minor
     - Both are in the table.
     - None (documents)

Release 1.7 review
------------------

Release 1.7 repairs three faults of release 1.6's RTL that legal input showed at the ports. Each
was traced to its cause in the RTL, mended there, and given a bench case that fails on release
1.6's RTL (``make bench-before-repair``). The documents were read again against the RTL for
outcomes that they left open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - A late-deciding split put followed by an early-deciding split put pushed four pieces in two
       cycles. With one AW leaving each cycle the four-slot AW queue reached three pieces, the
       enable that keeps room for two more fell for a cycle, and every stage behind it stood still.
       A payload line reached W 9 cycles after its beat, against the limit of 8.
     - serious
     - The AW queue has five slots and still keeps room for two pieces. 'Derived sizes and
       margins' shows that no run of decisions queues more than three pieces without backpressure.
       The AW credit count is one bit wider.
     - ``latency`` (``aw_queue``)
   * - R8-2
     - Put-with-signals parked behind a PSN gap filled the connection's table entry and the eight
       shared overflow entries. The put-with-signal that closes the gap was dropped with
       ``OVERFLOW`` on every resend, so the head never moved, and a second connection could lock
       the first through the shared queue. The message model's drain check allowed opens on the
       way, so it could not see the state.
     - serious
     - A spare, ninth entry is reserved for a connection's head PSN and armed by the resend. The
       reservation ends at an arm of that PSN, an advance of the head, an open or a fault. Release
       1.8 reaches it by a probe of a marked pair, not by a notice (R9-1).
     - ``signals`` (``overflow_gap``); the message model
   * - R8-3
     - A due release started its 16-cycle wait only when the release ahead of it had left the
       pipeline, so under a response in every cycle releases left 26 cycles apart, not about 17.
     - minor
     - A due release counts its wait while the release ahead is in the pipeline and takes the
       forced slot as soon as it can be granted: one release every 18 cycles.
     - ``completions`` (``release_rate``)
   * - R8-4
     - ``OVERFLOW`` drops are notices now, and six notices waiting for the scoreboard hold every
       stage, as a full AW queue under backpressure does. A burst of drops under a response in
       every cycle can therefore lower ``ing_ready``.
     - serious (R9-1)
     - Mended in release 1.8 (R9-1): a drop no longer holds the stages.
     - ``signals`` (``overflow_stream``)
   * - R8-5
     - A ``HEAD`` event recorded before an open is applied carries the old head and can reach the
       packet pipeline after the pipeline has sent the open's beat, since the event queue keeps it
       until the pipeline takes it. After the open a new ``HEAD`` event of the connection can be
       recorded behind it. No rule that the pipeline can follow at the ports tells the two apart,
       so the sender's window can be taken from the old head and a put beyond the true window
       faults the connection with ``WINDOW``.
     - serious
     - Mended in release 1.8 (R9-2).
     - ``config`` (``head_after_open``)
   * - R8-6
     - The documents left open which puts take 8 cycles (a single-beat put-with-signal with three
       lookups does), which beat is taken last under the tag hold, whether a later open's beat is
       taken, a due signal against a fault, a stale response in the error state, the response that
       reports a split put's ``SIGNAL_DISCARD``, copies of a released PSN at an open, ties in the
       overflow queue, the word "aligned", the upper bits of ``LOST`` and the bound of the release
       latency.
     - minor
     - Each is stated in the specification or the interface as the RTL behaves.
     - None (documents)

Release 1.8 review
------------------

Release 1.8 repairs two faults of release 1.7's RTL that legal input showed at the ports. Each is
mended at its cause and has a bench case that fails on release 1.7's RTL (``make
bench-before-repair`` at commit 39ad4bd).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R9-1
     - Every ``OVERFLOW`` drop passed the scoreboard as a notice, and six waiting notices held every
       stage. Under a response in nearly every cycle the scoreboard serves a notice once in 17
       cycles, so 24 drops in a row held the ingress for about 45 cycles after the overflow hold:
       237 fragments were taken in 300 cycles, where the overflow hold alone allows 276. R8-4 had
       accepted the hold and written it into the ingress table.
     - serious
     - A drop marks its connection's pair. The scoreboard scans the 128 marks one a cycle and
       probes both connections of a marked pair in free slots or after a 16-cycle wait. Which
       probe reserves the spare entry is given in R10-1. The ingress table lists the overflow
       hold alone for drops again.
     - ``signals`` (``overflow_stream``); the message model
   * - R9-2
     - R8-5: a ``HEAD`` event recorded before an open reached the packet pipeline after the open's
       beat, so a pipeline that followed the window rule faulted the connection with ``WINDOW``.
       The event at the pins cannot be withdrawn once valid, and the open's beat is taken before
       the block can decode it, so no design keeps such an event from leaving after the beat.
     - serious
     - ``ing_ready`` stays low after the open's beat until the open is applied and no ``HEAD``
       event of its connection recorded before it waits in the event unit. The window rule says
       that a ``HEAD`` event taken while ``ing_ready`` has stayed low since the open's beat does
       not count as reported, in the interface and in the integration notes.
     - ``config`` (``head_after_open``)

Release 1.9 review
------------------

Release 1.9 repairs one fault of release 1.8's RTL that legal input showed at the ports. It is
mended at its cause and has a bench case that fails on release 1.8's RTL
(``make bench-before-repair``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R10-1
     - A probe reserved the spare entry for either connection of a marked pair that held a table
       signal, the even one first, so the reservation could go to the connection that dropped
       nothing. With ``atom_ready`` low, connection 150 held a due table signal and its head was
       past every PSN it had sent. The drop of 151's gap-closing PSN 0 marked the pair, the probe
       of 150 reserved the spare entry for 150's head, and that reservation ended only when 150
       sent again. Every resend of 151's PSN 0 was dropped, 11 times over 3,590 cycles. Without
       backpressure the same came in 10 of 16 spacings of 41 responses.
     - serious
     - A drop sets its connection's drop bit in the pending macro, which the next arm of the
       table entry clears. A probe reserves the spare entry only for a connection whose drop bit
       is set and whose table signal lies beyond its head, so the put at the head was sent and
       must still come.
     - ``signals`` (``spare_partner``); the message model
