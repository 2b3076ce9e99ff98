Verification
============

The block is verified at its ports by one self-checking testbench, ``chandalar_rxe_tb``, which
holds the design once as ``dut`` and reaches nothing inside it. The bench and its reference model
are written from the specification, the interface description and the design review, not from the
RTL. Every run starts with a reset, configures keys, pages and connections through the ingress
stream, drives its traffic and then drains the block. It prints ``BENCH PASS`` as its last line
only when no check has failed.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/rxe_ref_model.sv``
     - package ``rxe_ref_pkg``: formats, codes and the transaction-level reference model
   * - ``tb/rxe_stimulus.sv``
     - package ``rxe_stimulus_pkg``: address map, fragment and configuration builders, PSN
       bookkeeping, the bench's random numbers
   * - ``tb/chandalar_rxe_tb.sv``
     - top module: clock and reset, the ingress driver, the AXI write slave, the atomic and
       event sinks, the port checks, the runs

The files are compiled in that order, after the RTL and the macro models in ``tb/macros``, with
the kit's cell model for the clock-gate cell. The bench uses no DPI, writes no file and overrides
no parameter. Stimulus helpers are class methods because Verilator otherwise inlines every call
site of a module task, which made the generated C++ too large to compile in reasonable time.

Inputs are driven at the falling edge and ports are sampled at the rising edge, so the gated
clocks inside the block never race the bench. A run reads ``+test=NAME``, ``+seed=N`` and
``+period_ns=P``. ``+trace_from=C +trace_to=C`` prints one line of port values per cycle between
those cycles, for diagnosis.

Reference model
---------------

The model takes every ingress beat at its handshake, every B response at its handshake and the
value of ``ing_ready`` in every cycle. From them it predicts, in order, the AW bursts, the W beats
with their data under the strobes, and per connection the atomic requests, and it keeps the set of
events that must or may appear. The configuration packets update its key table and page cache in
stream order. Tags are chosen by the block, so the model learns each tag from the AW that carries
it and looks it up again at the B response.

A header is decided at its first beat: format, connection error state, key and bounds, both
payload pages, the flag check, and for a put-with-signal the arm or the ``OVERFLOW`` drop. Each W
line is predicted as soon as its last byte has arrived. A response updates the window and head of
its connection, releases signals whose PSN the head has passed (lowest PSN first, further signals
of the same connection and PSN discarded with ``DUPLICATE``), discards a resend behind the head with
``RESEND``, and turns a stale generation, an error response or a PSN outside the window into its
event. A split put is stale or faulted as a whole, so an error response on either piece gives one
``AXI`` event, and a stale put gives one ``STALE`` event at its later response.

When the scoreboard finds a fault, every fragment of the connection whose AW has not been
presented is left open, and so is a fragment whose first beat is taken up to two cycles after the
faulting response. The model predicts an open fragment as written. The next AW settles it, as
written when the AW is its own and as dropped otherwise, and so does its ``DROPPED`` or
``SIGNAL_DISCARD`` event. A written put-with-signal then needs one ``SIGNAL_DISCARD``, and a
dropped fragment one ``DROPPED``. A fragment taken later than that is dropped, and a fragment
still open at the end of a run fails it.

Some outcomes depend on how far a request has travelled inside the block, which the
specification leaves open. The model refuses to predict them and fails the run with an
"undecidable case" message, so that a bench that drifts into such a race is seen at once. The
bench keeps clear of them as follows.

.. list-table::
   :header-rows: 1

   * - race
     - rule kept by the stimulus
   * - response against a connection open
     - a response from the previous generation is not returned between the open's handshake and
       the first cycle with ``ing_ready`` high after it, which marks the open as applied, except
       for the error responses of the ``config`` run described below
   * - response against a translation fault
     - no response of the connection is returned within 8 cycles before or 64 cycles after the
       faulting fragment's first beat
   * - fragment against an error response or window fault
     - none for the outcome, which the model predicts as described above. Outside the ``faults``
       run's directed case, an error response is returned only once every write of the connection has had its AW
       and no signal of the connection was armed in the 32 cycles before it
   * - release against an open or a fault
     - no atomic of the connection is still waiting at the port
   * - overflow queue full or not
     - a put-with-signal is sent only when the queue is certainly not full, or certainly full
       because every response that could release a signal is held
   * - resend against the reservation of the spare entry
     - a put-with-signal dropped with ``OVERFLOW`` is sent again only once the model takes the
       probes of its pair as made, at most 174 cycles after the drop (8 to the mark, a sweep of
       128 pairs, two probe slots of 17 cycles under a response in every cycle, 4 to the
       reservation), plus 34 cycles for each pair picked first and 17 for each release or notice
       served ahead; no decision rests on a reservation that is still on its way
   * - release against the arm of a resend
     - no response of a connection that could move its head is returned within 32 cycles after a
       signal is armed on it
   * - resend against the release of its first copy
     - the response of a resend is not returned while the signal that it duplicates is released
       and not yet at the atomic port, except in the ``signals`` run described below

Head reports
------------

The model keeps every head that each connection has taken since its last open or reset, in the
order taken. A ``HEAD`` event must name one of them, no earlier than the head of the previous
report of the connection. A repeat of the previous report is accepted. A report is therefore never
ahead of the responses already given, and never names a PSN that the head jumped over. ``HEAD``
events are kept apart from the other events, so they take no part in the ``LOST`` accounting, and a
``LOST`` count that includes them leaves more events counted than missing.

A report recorded before an open or a connection fault can still be in the event queue when the
model applies the open or the fault. A report of the previous generation is accepted only while
``ing_ready`` has stayed low since the open's beat, and it does not count as reported; one taken
after ``ing_ready`` has risen again fails the run. A report for a connection in the error state is
accepted only before the fault's own event has left, and within 500 cycles of the fault. At the end of every run, once the traffic has drained, the last report of every
connection that is not in the error state must equal its head.

The ``completions`` run also holds ``evt_ready`` low while puts on many connections complete, so
that their heads are marked, and then requires every marked head to be reported within 400
cycles of ``evt_ready`` rising. The connections are spread over the whole slot range and
complete out of slot order, and one pass leaves only connections 0 and 2 marked below the last
reported one. Under a response in every cycle a marked head is reported about 256 cycles after
``evt_ready`` rises, with ``axi_bready`` low for one cycle, and the rest follow once the responses
stop.

The bench is also the packet pipeline's sender. The ingress driver offers the first beat of a put
of PSN ``p`` on connection ``c`` only while ``p`` lies below the last reported head of ``c`` plus 64,
in serial arithmetic, and otherwise holds ``ing_valid`` low. A PSN behind the head (a resend) is
always allowed. The last reported head is set to the open's PSN when the open is taken, and to 0
at reset, and a ``HEAD`` event taken while ``ing_ready`` has stayed low since the open's beat leaves
it there. Only ``window_reorder`` breaks the rule, for one marked put. A put that the rule holds for
2,000 cycles fails the run with the connection's head and last report.

Checks
------

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - AW
     - address, length, size 7, INCR, cache 0011, prot 010, in predicted order; ID not already
       outstanding; no change while waiting for ``axi_awready``
   * - W
     - data under the strobes, strobes and ``axi_wlast`` beat by beat; never presented before the
       AW of its burst; no change while waiting for ``axi_wready``
   * - atomic
     - address, operand and opcode; released only after the responses of every PSN up to its own;
       PSN order within a connection; no change while waiting
   * - event
     - code, connection and PSN of every event; no change while waiting; at the end, the missing
       events equal the sum of ``LOST`` counts, allowing for optional events; no ``OVERFLOW`` event
       missing; every ``HEAD`` event a head of its connection as described above
   * - ingress ready
     - in the directed part of the ``latency`` run, ``ing_ready`` in every cycle against the
       missing slots of every beat taken, as the specification's section on latency and
       throughput gives them
   * - reset
     - from the fourth cycle of ``rst_core_n`` low until 256 cycles with ``test_mode`` low after
       its release, ``ing_ready`` and ``axi_bready`` low and every valid output low;
       ``ing_ready`` high exactly 260 cycles after the release when ``test_mode`` stays low, and
       within 16 cycles after the sweep otherwise
   * - all outputs
     - no unknown control output after reset, no unknown payload bit in a transfer
   * - end of run
     - every predicted AW, W beat and atomic seen, every write answered, no undecidable case, the
       last ``HEAD`` of every healthy connection equal to its head
   * - watchdog
     - a cycle limit per run, and a limit on every wait for the block to drain

The bench is the host bridge as well: its AXI slave and atomic sink are reset with the block, and
it accepts W beats before their AW, answers out of order by ID, and injects SLVERR and DECERR
responses.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - design review
     - cycles
   * - ``workload``
     - 160 put-with-signals of 4 KiB over 16 connections, back to back, responses 200 to 400
       cycles after the last beat in random order; gives the activity for power
     - DR-12
     - 6,200
   * - ``latency``
     - no backpressure: a single-beat page-crossing put-with-signal with its flag in a third page
       followed at once by a 4 KiB put; a 200-byte put at offset 0 followed by single beats; 4 KiB
       puts at offsets 0, 31, 32, 33, 127 and across 4 KiB; 32 single-beat puts that must enter
       one per cycle; single-beat put-with-signals with the flag inside and outside the payload's
       page; 38 puts with every kind of missing slot and a key and a page load, with
       ``ing_ready`` checked in each of their 249 cycles; 40 mixed fragments; ``aw_queue`` (release
       1.7 bench)
     - DR-7, DR-8, DR-15, R8-1
     - 3,480
   * - ``completions``
     - 33 responses of one connection back to back, alone and while eight other connections arm
       signals; a table entry and a full overflow queue on one connection answered back to back;
       the two connections of one head row (10 and 11, 14 and 15) answered alternately in
       adjacent slots, 12 responses each, each ending with a signal, then one more signal on each
       answered alone; two responses of one connection one to six slots apart, each pair ending
       with a signal; heads marked while ``evt_ready`` is low, on connections spread over slots 0
       to 255; connection 146 as the only marked head below the report pointer; a marked head
       while another connection answers 350 responses one per cycle; ``release_rate`` (release 1.7
       bench)
     - DR-11, R8-3
     - 4,830
   * - ``random`` (seeds 1, 2, 3)
     - 220 mixed fragments over 12 connections (some with PSNs about to wrap), lengths 1 to
       4,096, page and 4 KiB crossings, signals, flag faults, format faults, page reloads;
       gaps in ``ing_valid``, random ``axi_awready``, ``axi_wready``, ``atom_ready`` and
       ``evt_ready``, responses out of order; every tag held for 400 cycles; AW queue and W skid
       held full
     - DR-17
     - 3,300 to 3,700
   * - ``faults``
     - key bounds fault with a signal pending, page miss, invalid key, missing write right, eight
       faults while responses arrive every cycle, SLVERR with two signals pending, DECERR while
       other fragments wait for ``axi_awready``, flag faults on a page-crossing put-with-signal and
       out of the key, four format faults, seven events with ``evt_ready`` low; a fault behind a
       put-with-signal that waits for ``axi_awready``; SLVERR on a resend behind the head; an
       invalid-key fault on each of connections 20 to 255, followed by a put that must be dropped,
       either at once or some 200 fragments later; good traffic on another connection throughout.
       A SLVERR response against a put-with-signal of its connection whose first beat is taken
       from 4 cycles before to 5 cycles after it, with one lookup and with two, and once held
       before its decision by a full AW queue
     - DR-3, DR-18
     - 6,150
   * - ``config``
     - key and page loads between lookups, both ways hitting, an open with writes outstanding and
       their responses after it, two opens within a round trip, an open followed at once by a
       put-with-signal with a response from before the open, an open with a signal pending; 240
       puts against keys whose base or end has its lowest set bit at each of the 48 positions,
       placed at the base minus one or minus a power of two, at the base, at the end minus the
       length and one byte beyond it; flag addresses below the key base by each of bits 19 to 46,
       with payload and flag pages mapped; an error response released from nine cycles before
       its connection's open to six cycles after it, with a signal pending, each followed by a
       put-with-signal that must be written and released after the open
     - DR-4
     - 5,300
   * - ``signals``
     - nine 9-beat put-with-signals back to back on one connection, the tenth overflowing, ten
       more overflowing with ``evt_ready`` low, the release in PSN order and the resends; PSNs
       9, 11, 8, 10; a resend behind the head; a resend of a signal not yet committed; a signal
       and its resend both in the overflow queue; release of the lowest passed PSN from the
       overflow queue before a higher one in the table; four times a table entry and a full
       overflow queue on one connection armed out of PSN order with one duplicate, then all passed
       at once; eight connections each with one signal in the table and one in the queue, faulted
       one at a time, after which the queue must hold eight signals again; a connection opened at
       the PSN that its pending row holds, with the arm of the next PSN landing zero to three
       cycles behind the response of the open PSN; a table entry released while the response of
       its resend follows four to twelve cycles behind; ``overflow_gap`` and ``queue_copies``
       (release 1.7 bench)
     - DR-2, DR-16, R8-2
     - 9,480
   * - ``splits``
     - 4 KiB and 200-byte fragments split at 4 KiB, one also across 64 KiB pages, each piece
       answered first in turn with the other held for 100 cycles; split put-with-signals with
       SLVERR or DECERR on the first, the second or both pieces, each followed by a put that must
       be dropped; split puts answered after an open of their connection, with both pieces after
       it and with either piece before it; under a key that reaches past 2^48, a put that ends
       exactly at 2^48 (written) and one that crosses it (``KEY`` event); 24 random split
       fragments with backpressure and responses in random order
     - DR-1
     - 4,000
   * - ``reset``
     - a 16-cycle reset alone with a configuration beat waiting for the end of the sweep; a reset
       in mid-burst with writes, atomics and an event outstanding, asserted in a cycle with both an
       ingress and an AW handshake, with ``axi_wready``, ``atom_ready`` and ``evt_ready`` low; a put
       with a key loaded before that reset as the first access after it; a 16-cycle reset released
       with ``test_mode`` high for 40 cycles; a response taken with ``test_mode`` high; an ingress
       beat and an AW offered together at edge 1, 2, 3 and 4 of a reset; traffic checked after
       each
     - DR-5, DR-6, DR-13, DR-14
     - 4,950
   * - ``window_reorder``
     - 160 single-beat puts on one connection, one per cycle, each answered 60 cycles after its
       last W beat except PSN 0, answered after 200; the sender waits for the head reports, no
       ``WINDOW`` fault occurs, every PSN commits, and the signal on PSN 159 leaves after the last
       response. Then a put at the last reported head plus 64 on another connection, answered
       while its head is held behind by an unanswered PSN, with a signal pending on the next PSN;
       the ``WINDOW`` event, the ``SIGNAL_DISCARD`` and the ``DROPPED`` event of the next put are
       required, and the connection works again after an open
     - second review, case 4
     - 1,150

In the fault race of the ``faults`` run, without backpressure, a put-with-signal with one
lookup is written when its first beat is taken up to 2 cycles after the faulting response's
handshake and dropped from 3 cycles after it, and one with two lookups is written up to 1 cycle
after it and dropped from 2 cycles. Held behind a full AW queue, both are dropped although their
first beats were taken 6 cycles before the response. Each written put gives its
``SIGNAL_DISCARD``, some at the fault and some at their own responses.

The twelve runs together take under a second of simulation in Verilator (0.57 s in the sign-off
run ``bench_3``). The same runs pass in
the four-state simulator (see tools/), where the ``random``, ``faults`` and ``splits`` runs end a
few dozen cycles earlier or later.

Release 1.6 bench
-----------------

Release 1.6's bench was ``tb/`` with ``eco/bench.patch`` at commit 44c72fc, and ``tb/`` holds it
from release 1.7. The reference model takes every response other than OKAY as an error, in place of ``axi_bresp[1]``
alone. The ``random`` runs answer about one plain put in 50 with EXOKAY, one connection at a time,
and open the connection again once all its writes are answered (4, 3 and 4 EXOKAY faults in seeds
1 to 3). The ``faults`` run drives ``axi_bresp[0]`` unknown or changing in every cycle in which no
response is offered, from before its first reset to its end (16,959 cycles, 546 of them in reset or
the sweep), and adds these cases after the flag cases:

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - checks
   * - ``exokay_split`` (4)
     - a split put-with-signal with EXOKAY on the first piece answered, on the second after an
       OKAY, on the second answered first, and on both across a 64 KiB page; the pieces 100 cycles
       apart, then a put, an open and a put-with-signal
     - ``AXI`` within 40 cycles of the first error response and none at an OKAY; exactly one
       ``AXI``, ``SIGNAL_DISCARD`` and ``DROPPED``; both AWs and every line written, no atomic, the
       head unmoved; after the open one write and one atomic
   * - ``exokay_release`` (2)
     - EXOKAY on a put-with-signal at the head, and on the put at the head while an answered
       put-with-signal one PSN ahead waits
     - ``AXI``, ``SIGNAL_DISCARD`` and ``DROPPED``; no atomic; the head unmoved
   * - ``exokay_error_state`` (2)
     - EXOKAY on a put and on a put-with-signal after a SLVERR, and after a ``KEY`` fault
     - the fault's own events only; the EXOKAY responses give no event, write or atomic; the next
       put dropped
   * - ``exokay_after_fault`` (4)
     - EXOKAY taken one or two cycles after a SLVERR or a ``WINDOW`` fault of the same connection
     - the gap as asked; one fault event; the next put dropped
   * - ``exokay_open`` (sweep)
     - EXOKAY on a write issued before an open, taken from 2 cycles before the open's beat to 13
       after it (the open is applied 10 to 11 cycles after its beat), with a put-with-signal pending
     - ``AXI`` and ``SIGNAL_DISCARD`` at or before the beat, ``STALE`` from the application on,
       exactly one of them between
   * - ``exokay_stale_split`` (3)
     - a split put answered across an open, with EXOKAY on a piece answered after the open (the
       other OKAY before it, or both after it)
     - no event at the first response, one ``STALE`` and no ``AXI``, the connection working
   * - ``exokay_after_reset``
     - the end-of-run checks, a reset, then the first write after it answered with EXOKAY in the
       cycle after its last W beat, the first in which a response can arrive
     - ``AXI``; the next put dropped; a put-with-signal released after an open

The ``window_reorder`` run gains ``fresh_window``: an open, then 64 single-beat puts answered one
at a time in PSN order, each advance reported within 40 cycles. It catches a mutant (a window bit
cleared at an open) that release 1.5's seed 2 had caught by chance and that the EXOKAY traffic no
longer reached.

On the patched RTL the patched bench passes all twelve runs (1.80 s of simulation together; the
``faults`` run takes 17,387 cycles). Coverage is 100% of lines (912 of 912) and 98.9% of branches
(518 of 524). The mutant check caught 30 of 30 and 19 of 20 in control logic, the one left the S7
clock-gate enable as before.

On the frozen RTL (``make eco-bench-frozen`` at commit 44c72fc) the ``faults`` run fails at its first EXOKAY case:
"EXOKAY on split put of conn 50 psn 300 (piece 0 answered first, responses 01 then 00): no AXI
event within 40 cycles of the first response". The three ``random`` runs fail at the model's head
check, where the frozen RTL completed a put that the model had faulted. The run stops at its first
failure, so the later cases were seen to fail on the frozen RTL only in copies that put each first:
``exokay_release`` and ``exokay_open`` failed there at the model's head check, before their own
messages. ``exokay_error_state``, ``exokay_after_fault`` and the unknown ``axi_bresp[0]`` behave the
same on the frozen RTL, so they cannot fail there, and were not seen to fail on a planted fault.
The bench runs two-state in sign-off's simulator, so the unknown half of the noise means something
only in the four-state reset check, which drives the response unknown too.

Not covered by a directed case: an error response on one piece of a split put before an open and
the other piece's response after it (two events, as 'Completion' gives), gaps of three cycles or
more in ``exokay_after_fault``, and EXOKAY on a put-with-signal or a single piece in the random
runs.

Release 1.7 bench
-----------------

Release 1.7 adds one directed case for each repair, and two for mutants that the first cases left
alive, each at the end of an existing run, since sign-off allows twelve runs. Each case starts from
a reset with the keys and pages loaded, and can run alone (``+test=aw_queue``,
``+test=aw_queue_backpressure``, ``+test=overflow_gap``, ``+test=queue_copies``,
``+test=release_rate``).

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - checks
   * - ``aw_queue`` (``latency``)
     - no backpressure: a page-crossing put and a put split at 4 KiB, both with late last lines,
       two cycles apart, then an aligned put; a page-crossing put, a late 4 KiB split and a
       two-beat put-with-signal with three lookups (pages 12, 48, 42 and its flag in page 45)
     - the beats taken at cycles 0, 2 and 4 (and 6); W at cycles 6, 7, 8, 9 and 10 with latencies
       6, 7, 6, 7 and 6; in the second sequence every byte on W within 8 cycles of its beat;
       ``ing_ready`` against the stall table in every cycle
   * - ``overflow_gap`` (``signals``)
     - connection 150: put-with-signals of PSN 1 to 9 every second cycle, all answered, then
       PSN 0 at cycle 118, sent again 200 cycles after each ``OVERFLOW``; connections 160 and 161:
       PSN 1 in each table entry and PSNs 2 to 5 of each in the shared entries, then PSN 0 of
       both, each sent again after its ``OVERFLOW`` up to ten times
     - PSN 0 written through the spare entry, a ``HEAD`` of 10, ten atomics in PSN order with
       their operands; on 160 and 161 both heads at 6 and six atomics each in order
   * - ``aw_queue_backpressure`` (``latency``)
     - a late-deciding page crossing, an aligned put and an early-deciding 4 KiB split taken at
       cycles 0, 2 and 3 with ``axi_awready`` held low for 20 cycles by a plan of the case's own
     - the beats at 0, 2 and 3; the five AWs at cycles 20 to 24, the last from the AW queue's fifth
       slot, with the model's addresses and lengths and every W beat
   * - ``queue_copies`` (``signals``)
     - for each shared overflow entry 0 to 6 on connections 170 to 176: PSN 0 in the table entry,
       PSNs 1 to 7 in entries 0 to 6 and a copy of that entry's PSN in entry 7, then PSN 0
       released; then PSN 8 in the table entry and PSNs 9 to 16 in entries 0 to 7, PSN 8 released
     - eight atomics and one ``DUPLICATE`` for the copy; then nine atomics and no ``DUPLICATE``
   * - ``release_rate`` (``completions``)
     - single-beat puts on connections 80 to 95, two always waiting, each answered in order 45
       cycles after its W beat (0.96 responses a cycle); from cycle 400 eight single-beat
       put-with-signals on connections 130 to 137, two cycles apart
     - at least 0.9 responses a cycle; every gap between the eight atomics at most 18 cycles
       (``FIGURE release_interval_cycles``)

At commit 279528b ``make bench-before-repair`` ran the bench on release 1.6's RTL (``rtl/`` with
``tests/repairs/release_1.6_rtl.patch`` of that commit) and passed only when the three runs failed
with their cases. They failed with "AW queue stall: W beats at 6 8 9 10 11, expected 6 7 8 9 10",
with "a resend of the head PSN dropped again, though the spare overflow entry was reserved for it",
and with "release wait: atomics 26 cycles apart under a response in nearly every cycle, above 18";
the other nine runs passed. The run stops at its first failure, so the two-connection part of
``overflow_gap`` was not reached on release 1.6's RTL. On the repaired RTL the W beats of the
second ``aw_queue`` sequence have latencies 6, 7, 6, 7, 7, 8 and 7 (9 at worst before), and the
atomics leave 18 cycles apart (26 before).

On release 1.7's RTL the bench passes all twelve runs (run ``full`` of the release at commit
279528b). Coverage is 100% of lines (924 of 924) and 98.9% of branches (524 of 530). The mutant
check caught 30 of 30 and 18 of 20 in control logic. A first release build, before
``aw_queue_backpressure`` and ``queue_copies``, left four more survivors: an address bit of the
AW queue's fifth slot write, the second piece's entry into the fifth slot, the PSN-equality update
of overflow entry 7 (each now caught, and each seen to fail its case on a hand-made copy of the RTL
with the mutation) and the AW room test with ``axi_awready`` high (see 'Listed misses').

Release 1.8 bench
-----------------

Release 1.8 adds one directed case for each repair, at the end of an existing run, each from a
reset with the keys and pages loaded. While a case runs, every failure message starts with its
name.

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - checks
   * - ``overflow_stream`` (``signals``)
     - connection 150: put-with-signals of PSN 1 to 9, all answered, PSN 0 held back; then
       single-beat puts on connections 80 to 95 in every cycle, answered in order 45 cycles after
       W; at cycle 0, 24 put-with-signals of connection 150, PSN 10 to 33, back to back, with the
       puts right behind them; then PSN 0
     - every one of the 24 dropped with ``OVERFLOW``; the 24 taken within 48 cycles, ``ing_ready``
       never low in two adjacent cycles of the 300 from the first drop, and at least 270
       fragments taken in them; PSN 0 armed and written, a ``HEAD`` of 10 and the atomics of PSN 0
       to 9 in order
   * - ``head_after_open`` (``config``)
     - connection 30 opened at PSN 200, ``evt_ready`` low, a put of PSN 200 answered so that
       ``HEAD`` 201 waits; the open of connection 30 at PSN 190 at cycle 0; ``evt_ready`` high from
       cycle 20. Then five rounds with ``evt_ready`` high, the open's beat 0 to 4 cycles after the
       response that moves the head
     - the stale ``HEAD`` taken after the open's beat and before ``ing_ready`` rises again; the
       bench, as the packet pipeline, keeps the window from the ports under the interface's rule
       and then puts the highest PSN that it allows (the open's PSN plus 63), which must be
       written and answered with no ``WINDOW`` fault

The reference model follows the new reservation. Any ``OVERFLOW`` drop leads to probes of both
connections of its pair, and a probe reserves the spare entry for its connection's head of that
moment when the connection holds a signal in its table entry and the entry is free and
unreserved. The model knows where the scan stands from reset until the marks of two pairs race,
and takes a reservation as certain only after the bound given under 'Reference model'. Where it
cannot decide, its existing error for a full overflow queue met while a reservation is undecided
still fires. A ``HEAD`` of the previous generation is accepted only while ``ing_ready`` has stayed
low since the open's beat, in place of the six events that release 1.7's model allowed.

At commit 39ad4bd ``make bench-before-repair`` ran the bench on release 1.7's RTL (``rtl/`` with
that commit's ``tests/repairs/release_1.7_rtl.patch``), where the two runs failed with their
cases. They failed with "overflow stream: ing_ready low in 38 cycles that follow a low
one, 17 in a row at most, while 24 OVERFLOW drops met a response stream" and with "head after
open: HEAD conn 30 psn 201 is from before the connection's last open, taken after ing_ready rose
again (head 190)"; the other ten runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - cycles to take the 24 drops
     - 85
     - 47
   * - cycles of ``ing_ready`` low in the 300, longest run
     - 63, 17
     - 24, 1
   * - fragments taken in the 300 cycles
     - 237
     - 276
   * - ``HEAD`` 201 taken, ``ing_ready`` high again (cycles after the open's beat)
     - 20, 10
     - 20, 22
   * - put offered by the pipeline, outcome
     - PSN 264 from a window at 201, ``WINDOW`` fault (under the simulator alone, since the
       sign-off run stops at the first error)
     - PSN 253 from a window at 190, written

In the five rounds with ``evt_ready`` high, the stale ``HEAD`` left 7, 6, 5, 4 and 3 cycles after
the open's beat and ``ing_ready`` rose at cycle 10 on both RTLs, so both wrote the put.

On release 1.8's RTL the bench passes all twelve runs (``make ci-bench``). Coverage is 100% of
lines (950 of 950) and 98.9% of branches (541 of 547). The mutant check caught 30 of 30 and 18 of
20 in control logic, the survivors being the S7 clock-gate enable and ``aw_room_ready`` (see
'Listed misses'). A sign-off run with release 1.7's bench on the repaired RTL left one more
survivor, the open's hold register loaded with ``open_pending`` inverted, which holds the ingress
for good once a ``HEAD`` of the open's connection waits at the open; ``head_after_open`` catches it.

Release 1.9 bench
-----------------

Release 1.9 adds one directed case for its repair, ``spare_partner``, at the end of the
``signals`` run. While it runs, every failure message starts with "spare partner". Connection 151
holds PSN 1 in its table entry and PSNs 2 to 9 in the eight shared entries, all written and
answered, with PSN 0 late. Connections 150 and 151 are one pair.

.. list-table::
   :header-rows: 1

   * - round
     - drives
     - checks
   * - ``atom_ready`` low
     - ``atom_ready`` low; put-with-signals of PSN 0 on connections 20 and 21 fill the atomic port;
       connection 150's put-with-signal of PSN 0 is answered, so its signal is due and waits, and
       150 sends nothing more; then 151's PSN 0, dropped; ``atom_ready`` high 300 cycles later;
       151 resends PSN 0 300 cycles after each ``OVERFLOW``, at most six times
     - a resend of 151's PSN 0 is armed in the spare entry and written; 151's head reaches 10 and
       its ten atomics leave; no reservation is left at the end
   * - 150 dropped, its table signal at the head
     - 150 has dropped PSN 1 while its table signal, PSN 0, is at its head; then 151's PSN 0
     - as above: 150's drop bit alone does not take the reservation
   * - 150 dropped, its table signal behind the head
     - 150 has dropped PSN 1 while its table entry holds a resend of PSN 0 behind its head
     - as above
   * - no backpressure
     - every ready high; 40 other connections and then 150 each put PSN 0 with a signal, and the
       host bridge answers the 41 writes one a cycle in order, 150's last, while the drop of 151's
       PSN 0 waits for its probe; 16 spacings of the answers, 150's from cycle 44 to 165 after the
       drop
     - in every spacing a resend of 151's PSN 0 is written

The reference model follows the repaired rule. It keeps, for each connection, whether an
``OVERFLOW`` drop has come since its table entry was last armed (surely, surely not, or either),
and a probe makes a connection eligible only if it holds a table signal whose PSN lies beyond the
head that the probe finds, where an advance within the reservation skew leaves the old and the new
head both possible. A signal armed behind the head never counts.

``make bench-before-repair`` runs the bench on release 1.8's RTL (``rtl/`` with
``tests/repairs/release_1.8_rtl.patch``, the reverse of the repair's commit) and passes only when
the ``signals`` run fails with the case. On release 1.8's RTL it fails with "spare partner:
unexpected event code 7 conn 151 psn 0: a resend of the head PSN dropped again, though the spare
overflow entry was reserved for it", where the model, following the repaired rule, takes the
reservation as 151's; the other eleven runs pass. Under the simulator alone, with the run carried
on past that error (the sign-off build of the bench at commit 0c3e520, with a raised error
limit):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - ``atom_ready`` low: drops of 151's PSN 0, outcome
     - 7 drops until cycle 1,855 (the six resends), head 0, none of its ten atomics
     - 1 drop at cycle 7, armed in the spare entry and answered at cycle 341
   * - 150 dropped, its table signal at or behind its head: drops of 151's PSN 0
     - 3 of 3 copies in each round, never written
     - 1, then armed in the spare entry and answered at cycle 341
   * - no backpressure: spacings in which 151's resend is written
     - 9 of 16, the last answered by cycle 1,832; every copy dropped in the other 7
     - 16 of 16, the last answered by cycle 941

On release 1.9's RTL the bench passes all twelve runs. Coverage is 100% of lines (952 of 952) and
99.3% of branches (547 of 551). The mutant check caught 30 of 30 and 19 of 20 in control logic
with one more proved equivalent; the survivor is the S7 clock-gate enable (see 'Listed misses'). Its
draw holds a mutant of the new condition, the sign of the table signal's distance from the head
stuck, which ``spare_partner`` catches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - target
     - measured
   * - ``ingress_gbps``
     - ``workload``
     - ingress bits accepted per ns from the first beat of the ninth fragment to the last beat
     - at least 1,020
     - 1126.5 (909 ps; 1024.0 at 1,000 ps)
   * - ``latency_cycles``
     - ``latency``
     - for each W beat, its handshake cycle minus that of the earliest ingress beat with a byte
       in it, the largest over the run
     - at most 8
     - 8
   * - ``aw_lag_cycles``
     - ``latency``
     - AW handshake cycle minus that of the first W beat of its burst, the largest over the run
     - at most 0
     - -1
   * - ``completion_interval_cycles``
     - ``completions``
     - the release of a signal waits for 33 responses of its connection given one per cycle;
       the figure is its delay beyond the release after a single response, divided by 32
     - at most 1
     - 1.00

The completion figure uses the release of one signal because the release comes only after the
head has passed, which needs every completion before it to have been applied. Measured that way
it does not depend on how fast atomics leave. The 33 responses are taken in 33 cycles without a
stall. A run whose figure misses its target fails. The largest latency comes from the single-beat
page-crossing put-with-signal of DR-8, which needs three lookups and two AW slots.

Reset cases
-----------

The block has one reset, ``rst_core_n``, so the cases of a reset alone and of several resets
together are the same case. Every reset in every run is held low for 16 cycles, the minimum.

.. list-table::
   :header-rows: 1

   * - case
     - run and check
   * - reset alone in mid-traffic
     - ``reset``: asserted in a cycle with an ingress and an AW handshake, with writes, a
       part-sent burst, atomics and events outstanding and ``axi_wready``, ``atom_ready`` and
       ``evt_ready`` low; the ports must be quiet from the fourth cycle, and traffic is checked
       after the sweep
   * - access in the first cycle after the reset ends
     - ``reset``: after the mid-traffic reset, a put under a key loaded before the reset is
       offered from the first cycle after the release. It waits through the sweep and must
       give a ``KEY`` event, because the sweep cleared the key
   * - access in the first cycle after the sweep ends
     - every reset of every run: a configuration beat waits through the sweep and is taken in the
       cycle in which ``ing_ready`` rises, which must be 260 cycles after the release
   * - minimum length
     - every run: 16 cycles, then the checks above
   * - random start state
     - ``make xcheck`` runs the RTL from an unknown state in four-state simulation, and the
       sign-off gate-level simulation runs every bench run on both netlists from three random
       starts and from all ones. The bench itself starts from zeros. The ``reset`` run also passes
       from three random starts in Verilator (``+verilator+rand+reset+2``, seeds 1 to 3), but
       that run is not in the bench's list
   * - each cycle of a handshake
     - ``reset``: an ingress beat and an AW offered together at edge 1, 2, 3 and 4 of a reset.
       They are taken at edges 1 to 3 and discarded with the reset, and at edge 4 ``ing_ready``
       is already low. At the mid-traffic reset a W beat, an atomic and an event wait with their
       readies low
   * - ``test_mode`` in reset
     - ``reset``: a release with ``test_mode`` high for 40 cycles holds the sweep, and
       ``ing_ready`` rises 297 cycles after the release

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
each must make some run fail or hang. The draw depends only on the RTL's text, so the runs
below judged the same mutants before and after the directed cases for them were added.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - bench
     - all modules
     - control logic
     - survivors
   * - ``mut_1``
     - before the cases below
     - 27 of 30 caught (90%), one proved equivalent, one set aside
     - 19 of 20 caught (95%), one proved equivalent
     - 0, 10, 15, 98
   * - ``mut_2``
     - with them
     - 30 of 30 caught (100%), one proved equivalent, one set aside
     - 19 of 20 caught (95%), one proved equivalent
     - 98

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 0
     - in ``rxe_scoreboard``, one index bit of ``pick_any`` stuck at 1, so that a wrapped pick
       of connection 146 names 147, which is not marked
     - ``completions``: connection 146 is the only marked head below the report pointer and must
       be reported. Caught in ``mut_2``
   * - 10
     - the read enable of the head macro ignores ``test_mode``
     - ``reset``: a response taken with ``test_mode`` high must repeat the previous ``HEAD``
       report, which it does only when the macro keeps its last word. Caught in ``mut_2``
   * - 15
     - ``error_signal`` never set in ``rxe_scoreboard``, so that a signal armed after the
       discard of its connection's scoreboard fault is never discarded
     - ``faults``: the fault race, where every written put-with-signal must give
       ``SIGNAL_DISCARD``. Caught in ``mut_2``
   * - 98
     - the enable of ``u_s7_gate`` in ``rxe_scoreboard`` stuck at 1
     - equivalent under the specification's reset, as argued below, but not proved. It stays a
       survivor

The S7 registers (``s7_head``, ``s7_generation``, ``s7_error`` and ``s7_window``) are read only
through ``hit_s7``, and ``s7_valid`` only feeds the gate's own enable. ``s4_hit_s7`` is loaded
from ``s6_valid`` on the same edge that loads S7 from S6, so whenever it is set, ``s6_valid`` was
high on that edge and the gate was open in the design as well. The S4 operation that uses S7
moves to S5 on the next edge, because the pipeline has no stall, and a later operation loads
``s4_hit_s7`` again before it uses S7. Outside reset, the extra loads that the mutant makes while
``s6_valid`` and ``s7_valid`` are both low are therefore never read. The sign-off check did not
settle the mutant within its limit.

The mutant was then taken to the equivalence checker (``make s7-proof``, described in
tools/README.rst), which compares ``rxe_scoreboard`` with a copy in which the enable of
``u_s7_gate`` is held at 1. The copy is built from ``proofs/s7_enable_stuck.patch``, which is not
part of the design. Taken alone, with its reset inputs free after the first reset, the scoreboard
differs from the copy. Every gate's enable includes ``unit_reset``, so a reset edge opens the S4
and S5 gates while ``s4_hit_s7`` may still be set. A one-cycle reset followed one cycle later by a
second reset makes S5 read a stale ``s7_head`` in the copy, and ``s6_head`` and
``head_event_psn`` then keep the value of the wrong operation while ``s6_valid`` is low. A
simulation of both copies reproduced this. The specification holds ``rst_core_n`` low for at
least 16 cycles, which rules that sequence out, and with a 16-cycle reset at the same point the
two copies did not differ. The proof therefore reads both sides behind ``rxe_reset``, through
``proofs/s7_harness.v``, with every reset request stretched to that minimum. There the checker
found no difference, but no relation between the registers either, and it ended without an
answer after 1,062 s of its 1,200 s budget. A longer budget, other treatments of the registers
that reset leaves unset and a point-by-point search gave no answer or were refused, and the
checker's hint language could not be used to name the relation, so the mutant stays a survivor.
With the enable held at 0 instead (``make s7-proof-fails``), the checker reports a difference at
``head_event_psn`` after about a minute, as it must.

Each of the three cases was also run against a copy of the RTL with its mutation written in,
outside the project. Each copy failed its run with the message that names the case, and the
unchanged RTL passed every run. The new ``ing_ready`` check and the split checks were seen to
fail in the same way on copies with a planted fault: the late-line hold removed from the
ingress, a ``STALE`` event for every stale piece, and an ``AXI`` fault only on the later piece.

Readings of the specification
-----------------------------

Where the specification leaves a behaviour open, the bench takes the following reading.

- A missing signal right on a put-with-signal is a ``FLAG`` fault, which the specification now
  states in its translation rules and fault table. Release 1.1's model took it as a ``KEY``
  fault, and no run of that bench used such a key. Release 1.2's bench runs one, with the model
  corrected.
- ``FORMAT`` events carry the connection from header bits 15:8.
- A fragment with a PSN outside the window is written, and the fault is raised at its response.
- ``WINDOW_BITS`` is taken as 64, the parameter's default, because the bench overrides no parameter.
- A put with a bad length is held by the sender's rule like any other put, so the random runs give
  it the connection's next PSN. Fragments with another opcode are not held.
- An open discards the pending signals of its connection without an atomic. A
  ``SIGNAL_DISCARD`` event for them is accepted but not required.
- The ``OVERFLOW`` queue depth is not given. The bench requires only that no ``OVERFLOW``
  event is lost, and reports how many dropped fragments the ingress took while ``evt_ready`` was
  low (6 of 10).
- A resend armed behind the head is never released by later head movement. It is discarded with
  ``RESEND`` at its own response. An error response on such a resend is an ``AXI`` fault, and its
  signal is discarded with ``SIGNAL_DISCARD`` like every other pending signal.
- A put-with-signal ahead of a faulting fragment is written, and its signal is discarded with one
  ``SIGNAL_DISCARD`` event, also when its AW is still waiting for ``axi_awready`` at the fault.
- Outputs are held low from the fourth cycle of reset, which allows for the two-register reset
  synchronizer and the port registers.
- An error response taken between an open and its application is reported either as ``AXI``,
  with ``SIGNAL_DISCARD`` for the signals held, or as ``STALE``. Exactly one of the two is
  required, and the connection must work after the open in both cases.
- The response of a resend that follows the release of its first copy finds nothing to
  discard, because the copy left with ``DUPLICATE`` at the release. A ``RESEND`` event there
  fails the run.

Release 1.2 bench
-----------------

Release 1.2 makes a misaligned flag a flag fault. Its bench was ``tb/`` with the patch of
``eco/`` at its commit, and is ``tb/`` itself from release 1.3 on. It runs in the same twelve
runs. The reference model adds the alignment term to its
flag check, and also takes a missing signal right as a flag fault, as the specification does. The
random runs give about one put-with-signal in 25 a flag with random low bits 1 to 7 (3, 3 and 2
of them in seeds 1, 2 and 3), and every atomic request must have ``atom_addr[2:0]`` at 0. The
``faults`` run adds directed cases, each checked for its exact events by code, connection and PSN,
its AW and W beats and its atomics:

.. list-table::
   :header-rows: 1

   * - task
     - cases
   * - ``flag_alignment``
     - flag at page offset 0xFFFC, and at 0x8001, 0x8002 and 0x8004, each in the payload's first
       page and in a page of its own lookup, with aligned controls at 0xFFF8 and 0x8000 that arm
       and release
   * - ``payload_fault_flag``
     - a payload page miss and a payload out of bounds, each with a misaligned flag in the
       payload's page and in another: only ``PAGE`` or ``KEY``
   * - ``full_queue_flag``
     - misaligned flags with the table entry busy and with the overflow queue full: written with
       ``FLAG``, no ``OVERFLOW``, and the aligned control behind them gets ``OVERFLOW``
   * - ``dropped_flag``, ``axi_error_flag``
     - a misaligned flag in the error state after ``PAGE``, ``KEY`` and ``AXI``: only ``DROPPED``
   * - ``format_flag``
     - lengths 0 and 4,097 with a misaligned flag: only ``FORMAT``
   * - ``plain_put_bits``
     - plain puts with header bits 175:128 set, one of several beats and one split at 4 KiB: no
       event
   * - ``resend_flags``, ``copies_case``
     - a misaligned resend of a committed PSN and behind the head, and a misaligned and an aligned
       copy of one PSN in both orders: only the aligned copy arms, and its atomic leaves once
   * - ``crossing_flags``
     - multi-beat puts crossing into a second page, with the flag in that page or in a third, at
       every offset from 0xFFF8 to 0xFFFF
   * - ``signal_right_flag``
     - a key without the signal right, with an aligned and a misaligned flag: ``FLAG``, written,
       no connection error

At release 1.2's commit, ``make eco-bench-frozen`` ran this bench on the frozen RTL of release
1.1, and the run failed. On the commit of the change it printed:

::

  FAIL  bench        11 of 15 items passed, 129 s
  fail run/test=random,seed=1: ... 920: atomic addr 00055500006dffd4 operand a504000fa100001b is not 8-byte aligned
  fail run/test=random,seed=2: ... 1445: atomic addr 000987650035ffc6 operand a507fffff9000039 is not 8-byte aligned
  fail run/test=random,seed=3: ... 1170: atomic addr 000987650009899a operand a506001779000040 is not 8-byte aligned
  fail run/test=faults: ... 4422: misaligned flag 01234524fffc of conn 7 psn 7003: no FLAG event by the write's response

That failure is the reason for the RTL change. The run stops at the first error, so the later
cases of the ``faults`` run were seen to fail on the frozen RTL in separate runs that went on
after errors: ``crossing_flags``, ``resend_flags``, ``full_queue_flag`` and, with the old model,
``signal_right_flag``. ``payload_fault_flag`` failed on an RTL copy whose flag fault ignored the
payload's faults. The checks of ``dropped_flag``, ``format_flag`` and ``plain_put_bits`` share
their code with those but were not seen to fail on a bad design of their own.

On the patched RTL all twelve runs pass, in 1.5 s of simulation together. Coverage stays at 100%
of lines and 98.9% of branches. The mutant check caught 30 of 30 mutants over all modules and 19
of 20 in control logic, the survivor being the S7 clock-gate enable argued below. No mutant was
drawn in the new term, so each of its faults was planted by hand in a copy and run in the
``faults`` run: stuck at 0, and each of bits 2:0 left out, were caught, and stuck at 1 is the
frozen RTL.

Weak points of the release 1.2 bench:

- A flag fault inside the window in which a scoreboard fault of its connection reaches
  translation is not run, because the model cannot decide such a fragment and the stimulus keeps
  flag faults out of that window, as it did for out-of-bounds flags in release 1.1.
- ``full_queue_flag`` rests on the model's view of how full the overflow queue is, and does not
  read the queue's entries.
- The directed cases run on an otherwise idle connection. A misaligned flag under backpressure,
  or its effect on ``ing_ready``, is reached only by the few misaligned flags of the random runs.

Release 1.3 bench
-----------------

Release 1.3 puts a clock gate in front of every memory clock pin and leaves the function
unchanged, so its bench is release 1.2's, locked, with ``tb/`` equal to the locked copy. The RTL
of release 1.3 passes all twelve runs (``make ci-bench``: lock, design, bench, coverage and
mutants). The mutant check caught every drawn mutant but the S7 survivor argued above. It set
nine mutants aside by its own rule, each of which changes only a memory's idle pins, unused reads,
word order or scan mode, and redrew them.

A memory gate's enable held high, or a gate left open, changes no cycle of the block's behaviour
and only the memories' clock-pin power. The functional bench cannot catch it, so it is a listed
miss beside S7. ``make access-counts-mutant`` plants the first kind, the enable of every one-port
memory's gate held at 1. The locked bench passes on it and the access monitor fails, since each
such memory's clock pin then rises in all 6,192 cycles against 320 to 451 enabled cycles. A
check in the bench that counts each memory's gated clock edges against its enable cycles, as the
access monitor does, would catch it. The power goal of the sign-off run would catch one held
gate only by a narrow margin: such a gate adds 2.4 to 2.5 mW, and the first routed layout drew
73.04 mW against the goal of 75 mW.

``make access-counts`` counts each memory's enables in the ``workload`` run and fails unless its
gated clock edges equal them. ``make access-counts-fails`` points the monitor at a memory that
does not exist and must fail. ``make register-holds`` counts how often the largest register
groups keep their whole word, against their gates' enables.

Release 1.4 bench
-----------------

Release 1.4 changes only the clock period and the layout, so its bench is release 1.3's, locked.
The bench takes the period from the design's description, and the ``workload`` run measures
1,126.5 Gb/s at 909 ps. At 1.1 GHz a held gate would add about 2.7 mW against a margin of 3.3 mW
under the power goal of 80 mW, so the goal still would not catch it reliably.

Not covered
-----------

- Scan shift, which the scan shift check below covers instead.
- ``ing_ready`` cycle by cycle outside the directed part of the ``latency`` run. Elsewhere the
  missing slots overlap the other holds, and the bench checks rates instead.
- The race of a fault against a fragment held before its decision by a full W path. The
  ``faults`` run holds the fragment behind a full AW queue only.

Listed misses
-------------

No run fails, and every figure meets its target. Three mutants survive the bench: the S7 clock-gate
enable stuck at 1 (argued above, not proved); from release 1.3, a memory clock gate held open,
which changes only power (release 1.3 bench, above); and from release 1.7, the AW queue's room test
with ``axi_awready`` high stuck at room (``aw_room_ready``, sign-off's survivor 110 in release
1.8). That mutant lets the stages move while the queue already holds four pieces after the edge.
About 1,160 sequences of puts and ``axi_awready`` patterns built to reach that state found the W
port register and its skid full at the same time, waiting for the AWs of their bursts, so the W
room test stopped the stages as well and the mutant changed nothing. This is argued from those
trials and not proved.

Planted rules
-------------

Five of the rules that the protocol models' planted faults turn off were also turned off in the
RTL, one at a time, to see that their bench cases catch them. Each change was a local patch to a
copy of the RTL and is not part of the design. The bench was built against the copy in Verilator
with the options of the sign-off command, and the run was seen to fail.

.. list-table::
   :header-rows: 1

   * - rule turned off
     - change to the copy
     - run
     - first failure
   * - error record cleared at the open's application
     - the write issue clears its error record as the open passes its decision
     - ``config``
     - unexpected ``DROPPED`` of connection 11, PSN 11916, the first put after an open whose error
       response was released one cycle before it
   * - bypass of three updates at S4 and S5
     - the update in S7 is no longer merged at S4
     - ``completions``
     - atomic of connection 12, PSN 12005, not seen, where the second response of a pair read the
       head row on the edge of the first one's write
   * - head row written by mask
     - an update of an odd connection writes the whole head row, the even half from its own read
       data
     - ``completions``
     - atomic of connection 10, PSN 10012, not seen, the signal answered alone after the
       alternating responses
   * - pending row merged up to the use
     - the signal unit takes the table's valid bit and the pending PSN as read at S3
     - ``signals``
     - unexpected ``RESEND`` of connection 31, PSN 31003, for a resend answered 7 cycles after
       the response that released its first copy
   * - pending PSN merged, valid bit at the use
     - the signal unit takes the pending PSN as read at S3
     - ``signals``
     - atomic of connection 30, PSN 1, left before the response of PSN 1

Scan shift and reset checks
---------------------------

Two short simulations check the netlist's scan chains and the outputs after reset. Both run from
``make``, write to ``build/checks`` and end with a ``PASS`` or ``FAIL`` line. Each has a companion
target that plants a fault in a copy of its input and passes only when the check reports that
fault.

``make scan-check`` traces every chain in the stitched netlist (``build/flow/5_stitch.v``, or the
routed one with ``SCAN_STAGE=final``) from ``scan_out`` back to ``scan_in``, through buffers and
inverters, and fails on a broken chain, a scan flop on no chain or one on two. The spare flops
(``spare_*``) are left out, since they join a chain only when an ECO uses them. The trace gives each
chain's length and whether its output is inverted. ASAP7's scan flops have only ``QN``, so a chain
of odd length with no inverters inverts. The testbench ``tests/scan/scan_shift_tb.sv`` then runs
the netlist with the kit's cell models and the macro models in ``tb/macros``, in the ``shift``
mode (``test_mode`` and ``scan_en`` at 1, ``rst_core_n`` high, other inputs at 0) with a 10 ns
clock. Each ``scan_in`` receives a walking one in zeros and then alternating bits, each part 16
bits longer than the longest chain, with the position of the one and the phase of the alternation
set by the chain's number. Every bit must leave ``scan_out`` exactly the chain's length later,
inverted where the trace says so, and the check starts from an unknown state, so every flop must
be flushed. ``make scan-check-fails`` ties ``scan_in[5]`` low in a copy of the netlist and passes
only when the trace names chain 5 as broken and every mismatch of the shift is on chain 5.

``make xcheck`` runs the RTL from an unknown state in four-state simulation
(``tests/xcheck/xcheck_tb.sv``). ``rst_core_n`` is held low for 16 cycles with every valid input
low and every ready input high, and is then released. For 400 cycles after the release, which
covers the sweep, ``ing_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``,
``atom_valid`` and ``evt_valid`` must never be X or Z. ``make xcheck-fails`` removes the reset of
``evt_valid`` in a copy of ``rxe_event.v`` and passes only when the run reports ``evt_valid``.

.. list-table:: Results of the release run (run 16, commit d46fbf4)
   :header-rows: 1

   * - target
     - input
     - result
   * - ``scan-check`` with ``SCAN_STAGE=final``
     - routed netlist (``build/flow/final/chandalar_rxe.v``)
     - pass: 16,369 flops, 15 chains of 1,023 (inverted) and one of 1,024 (chain 15, true), 33,280
       bits checked
   * - ``xcheck``
     - RTL
     - pass: the seven outputs are known in all 400 cycles, and ``ing_ready`` first rises 260
       cycles after the release

The release run did not check the stitched netlist and did not run the two companion targets.
On an earlier build both checks failed as intended on their planted faults. The scan check named
chain 5 in the trace and in the shift, and ``xcheck`` reported ``evt_valid`` as X in all 400
cycles.

``make spare-check`` reads the routed DEF and checks the spare cells (see the specification's
'Spare cells'): every group complete, with each cell of the settings' mix, and fixed; every
register within 25 um of a complete group's centre; every spare input on its own row's tie net,
which no other cell loads and which has at most 16 inputs, and every spare flop's clock on a leaf
net; every spare output unloaded; no spare in a macro's halo or a pin channel. It prints the count
by master. ``make spare-check-fails`` removes a gate from one group, puts a spare's input on a net
of the function and gives a spare's output a load, and passes only when the check fails under
``groups``, ``ties`` and ``outputs``.

``axi_wlast`` is loaded together with the W data but is cleared during ``reset_logic``. WLAST
means nothing while WVALID is low, but the check requires every control output to be known after
reset.
