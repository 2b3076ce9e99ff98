Release 1.8: two RTL repairs, laid out as a base-layer spin
=============================================================

Release 1.8 mends two faults of release 1.7's RTL that legal input showed at the ports, and lays
the block out again from its RTL, with the pins, their order and the die of release 1.7.
doc/design_review.rst rows R9-1 and R9-2 are the release's review.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - seen at the ports
     - cause
     - repair
   * - ``OVERFLOW`` drops held the ingress
     - 24 put-with-signals dropped with ``OVERFLOW`` into a stream of puts whose responses came in
       nearly every cycle: the drops took 85 cycles, with runs of up to 17 cycles of ``ing_ready``
       low, and 237 fragments were taken in 300 cycles, against 276 under the overflow hold alone
     - every drop went to the scoreboard as a notice so that a drop at its connection's head could
       reserve the spare entry, and six waiting notices held every stage; the scoreboard serves a
       notice once in 17 cycles under such a stream
     - a drop marks its connection's pair; the scoreboard scans the 128 marks and probes both
       connections of a marked pair in free or forced slots, and a probe reserves the spare entry
       for its connection's head when the connection holds a table signal
   * - ``HEAD`` from before an open
     - a ``HEAD`` recorded before an open, held by ``evt_ready`` or simply on its way, left after
       the open's beat and after ``ing_ready`` rose again, so a pipeline that followed the window
       rule offered a PSN beyond the true window and the connection faulted with ``WINDOW``
     - nothing at the ports told such an event from a report made after the open; the event at
       the pins cannot be withdrawn once valid, and the open's beat is taken before it is decoded
     - ``ing_ready`` stays low after the open's beat until the open is applied and no ``HEAD`` of
       its connection recorded before it waits in the event unit; the window rule says that a
       ``HEAD`` taken in that time does not count as reported

The design review of release 1.7 had accepted the first as rare (R8-4) and listed the second as a
design fault left open (R8-5). Each repair has a bench case (doc/verification.rst, 'Release 1.8
bench'), and ``make bench-before-repair`` runs the bench on release 1.7's RTL, where each case
fails its run:

::

  FAIL  bench        13 of 15 items passed
    fail run/test=config: head after open: HEAD conn 30 psn 201 is from before the connection's
      last open, taken after ing_ready rose again (head 190)
    fail run/test=signals: overflow stream: ing_ready low in 38 cycles that follow a low one, 17 in
      a row at most, while 24 OVERFLOW drops met a response stream
  each repair's case fails on release 1.7's RTL, as it must

A sign-off run with release 1.7's bench on the repaired RTL left one mutant survivor in the new
logic, the open's hold register loaded with ``open_pending`` inverted. It holds the ingress for
good once a ``HEAD`` of the open's connection waits at the open, and ``head_after_open`` catches
it.

Marks for every connection, then for pairs
------------------------------------------

The first form of the repair marked each of the 256 connections. Synthesis gave 64,442 cells
(16,972 registers), against 62,884 for release 1.7's RTL, and the frozen core started at 49.7%,
above the plan's 49.5%. The flow (``flow-37a``) stopped at global routing with four gcell edges
over capacity, all near the south-west corner of the signal table:

::

  [INFO GRT-9011] Tightest area (201.8, 88.9) (204.1, 91.2) um: 122% of what detailed routing
    can fill; 8.2% of the die is above 100%.
  Error: global_route.tcl, 158 global route: 4 gcell edges over capacity

The flow's own counts of the routes across the signal table's column show the cause:

.. list-table::
   :header-rows: 1

   * - routes crossing the table's column
     - release 1.7
     - 256 marks (``flow-37a``)
     - release 1.7 with the open's hold only (``flow-e2``)
     - 128 pair marks (``flow-37b``)
   * - below the table, M2 / M4 / M6
     - 369 / 403 / 198
     - 457 / 488 / 271
     - 383 / 420 / 206
     - 383 / 415 / 212
   * - over the table, M6
     - 700
     - 757
     - 631
     - 655
   * - die above 100% of what detailed routing can fill
     - 3.3%
     - 8.1%
     - 3.1%
     - 3.3%

With 256 marks, global placement put the completion unit near its east pins and the W data
registers west of the signal table (median x 141 um, against 239 um in release 1.7), so their
1,152 nets to the east port buffers crossed the table's column beside everything else. The open's
hold alone (``flow-e2``) left the placement as it was, so the marks' logic had moved it.
Marks for the 128 pairs of connections that share a row of the memories halve them: 63,796 cells
(16,843 registers), 49.4% of the core, and a placement like release 1.7's with no gcell edge over
capacity. A pair's mark probes both of its connections, so a probe now reserves the spare entry
only for a connection that holds a signal in its table entry; a connection that dropped nothing
but waits behind a gap of its own may take the reservation first, which still ends at its next
advance.

Layout
------

``flow-37b`` went from synthesis to GDS in 4 minutes with 6 threads, with +31.5 ps of setup at
SS and +3.2 ps of hold at FF in the flow's final report, and no router violation. A sign-off run of
it with release 1.7's bench passed every check but ``record``, which compares with release 1.7's
figures: setup +33.2 ps at SS, hold +1.30 ps at FF, 77.83 mW. A rebuild with a changed comment in
the settings (``flow-37c``) gave the same DEF byte for byte, and the own checks passed on it.

The pins, their layers and rectangles and the die area were dumped from release 1.7's
``2_floorplan.odb`` (clean clone of 279528b) and from release 1.8's with ``runs/22-pins/pins.tcl``:
the two lists of 2,522 lines are identical.

Message model
-------------

The message model now marks the pair at a drop and lets a probe of a marked connection come at any
time (the specification's 'Models'). ``make model`` passed all four runs with two threads:
messages 7,714,652 states in 415 s, the drain run 3,526,460 states in 202 s, the pipeline's head
path 34 s and its signal path 115 s. The message run took 148 s before the marks, and now exceeds
the old budget of 300 s, so the budget is 900 s. ``make model-planted`` ended in a counterexample
for each of the ten planted faults; ``spare_entry`` still ends in the lock (liveness ``drains``
violated after 167,866 states).

Release
-------

A clean clone of commit 39ad4bd with an empty ``build/`` ran ``make -j2 signoff
SIGNOFF_ARGS=--record``, which ended with exit 0 after 36 minutes (run ``full``):

::

  rule check: every rule passed
  placed cells: 73746 of the function and 1160 spares (131.1 um2)
  pass slvt: 5453 of 74906 cells, 7.3%, at most 35%
  pass insertion: 287.0 ps, at most 300 ps at slow; latest register 303.8 ps
  pass skew: 29.5 ps, at most 50 ps at slow; latest less earliest register
  pass port_registers: 15.6 ps, at most 30 ps at slow
  pass reach: 16843 registers within 25 um of one of 58 complete groups, the furthest 22.71 um
  pass ties: every input on the tie net of its row, 174 tie nets of at most 15 loads (limit 16), 116 flops on leaf nets
  SCAN PASS: 34208 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles
  PASS  bench        15 of 15 items passed
  PASS  coverage     lines 100 % (950 of 950), branches 98.903 % (541 of 547)
  PASS  mutants      all 30 of 30 caught; control 18 of 20 caught
        survivor 99 (control): u_completion.u_scoreboard.u_s7_gate.enable stuck at 1
        survivor 110 (control): u_datapath.u_write_issue.aw_room_ready stuck at 1
  PASS  slack        setup/func/SS 0.033187 ns, axi_wready to u_gate_w_data.u_cell/ENA
                     hold/func/FF 0.001296 ns, p4_lanes[95] to carry_data[85]
  PASS  ir           drop/VDD 1.6184 % (11.3 mV), drop/VSS 2.0549 % (14.4 mV)
  PASS  power        77.83 mW on the run test=workload, mode func, corner TT
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=63786 cell_area_um2=11861 wire_length_um=8.0872e+05 power_mw=77.829
    setup_slack_ns=0.033187 hold_slack_ns=0.001296 bench_release_interval_cycles=18

Of the power, 33.95 mW is in the memories and 8.81 mW in the clock. ``make cell-breakdown`` on the
hand-off views counts 16,843 registers and 46,305 other cells from synthesis, 2,452 port buffers,
1,401 clock tree buffers, 107 copies of clock gates and 771 clock delay cells, 4,204 setup and
design repair cells and 1,420 hold cells (1.9%), besides the 1,160 spares. The DEF is byte for
byte that of ``flow-37c``.

``make handoff`` and the release run (``signoff run ... --release``) followed in the same clone,
side by side:

::

  make handoff (exit 0, 13 min 50 s)
  rule check: every rule passed
  spare check: every rule passed
  abstract check: every rule passed
  Most optimistic arc: 0.17 ps, output early of evt_conn[5] at slow (limit 1.0 ps).
  compare_model: the model is 4.75 ps optimistic on output late of axi_awid[3] at slow
  the comparison found the planted optimism, as it must
  signoff run signoff/chandalar_rxe.toml --release (exit 0, 25 minutes)
  PASS  record       19 of 19 items passed
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off's abstract LEF is byte for byte release 1.7's (``build/flow/handoff/chandalar_rxe.lef``
of a clean clone of 279528b).

.. list-table:: Release 1.7 (runs/22, run ``full``) and release 1.8 (run ``full``)
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - synthesized cells / registers
     - 62,874 / 16,690
     - 63,786 / 16,843
   * - frozen core at the floorplan
     - 49.0%
     - 49.4%
   * - placed cells of the function
     - 72,719
     - 73,746
   * - setup SS / hold FF
     - +1.14 / +1.35 ps
     - +33.2 / +1.30 ps
   * - power at the ``workload`` run, TT
     - 77.37 mW
     - 77.83 mW
   * - wire length
     - 812,566 um
     - 808,721 um
   * - clock insertion, skew, port-register spread at SS (own check)
     - 287.6, 27.8, 12.7 ps
     - 287.0, 29.5, 15.6 ps
   * - static IR drop, VSS / VDD
     - 1.92% / 1.44%
     - 2.05% / 1.62%
   * - coverage, lines / branches
     - 924 of 924 / 524 of 530
     - 950 of 950 / 541 of 547
   * - mutants, control
     - 18 of 20
     - 18 of 20

The worst setup end is still the W data clock gates' enable behind ``axi_wready``, with 32 ps more
than in release 1.7; the difference comes with the new placement and tree and was not traced.

The equivalence checker gave no answer on release 1.8's stitched netlist either (``make
ci-equiv`` on ``flow-37b``, exit 2 after its 600 s budget, 659 registers of the reference left
unknown), so CI still does not run that step.

Not checked: timed simulation and power at corners other than TT.
