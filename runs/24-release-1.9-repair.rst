Release 1.9: the spare overflow entry reserved only for a connection that dropped, laid out as a base-layer spin
=================================================================================================================

Release 1.9 mends one fault of release 1.8's RTL that legal input showed at the ports, and lays the
block out again from its RTL, with the pins, their order and the die of release 1.8.
doc/design_review.rst row R10-1 is the release's review.

The fault
---------

.. list-table::
   :header-rows: 1

   * - seen at the ports
     - cause
     - repair
   * - With ``atom_ready`` low, connection 150 held a due table signal and its head was past every
       PSN it had sent. The drop of connection 151's gap-closing PSN 0 marked the pair, and every
       resend of it was dropped with ``OVERFLOW``: 11 drops over 3,590 cycles, with 151's head at
       0 and its nine signals held. Without backpressure the same came whenever 150's response
       arrived between 68 and 121 cycles after the drop, in 10 of 16 spacings of 41 responses.
     - a probe reserved the spare entry for either connection of a marked pair that held a table
       signal, the even one first, for that connection's head; the reservation ends only at an
       advance, an arm of that PSN, an open or a fault of that connection, so an idle connection
       that dropped nothing held it for as long as it sent nothing
     - a drop sets its connection's drop bit in the pending macro, which the next arm of the
       table entry clears; a probe reserves only when that bit is set and the table signal's PSN
       lies beyond the head, so the put at the head was sent before the table signal's and must
       still come

The repair adds the drop bit to bit 25 of each connection's pending word (a masked write in the
drop's own cycle, when no arm uses the port), two flops that carry it to S6, and the comparison
of the table signal's PSN with the head, which S6 already computes. No port, memory or handshake
changes.

An exact rule, a reservation only for a connection whose dropped PSN is its head, needs the
lowest PSN that each connection has dropped since its last probe. A drop cannot read a record back
in its own cycle, and a record that keeps the first or the last drop locks a connection whose
resends come in the other order (the gap-closing PSN 0 resent before or after PSNs 10 and 11), so
the rule takes the table signal instead: a connection that has dropped and whose head lies below
its held table signal has sent that head and is waiting for it.

Bench
-----

The case ``spare_partner`` (doc/verification.rst, 'Release 1.9 bench') ends the ``signals`` run.
``make bench-before-repair`` runs the bench on release 1.8's RTL, where the case fails its run:

::

  FAIL  bench        14 of 15 items passed, 128 s
    fail run/test=signals: ... spare partner: unexpected event code 7 conn 151 psn 0: a resend of
      the head PSN dropped again, though the spare overflow entry was reserved for it
  the repair's case fails on release 1.8's RTL, as it must

Under the simulator alone, carried on past that error with a raised error limit, release 1.8's RTL
dropped 151's PSN 0 at the first send and all six resends (head 0, none of its ten atomics),
dropped all three copies in each round where 150 had dropped too, and wrote the resend in 9 of 16
spacings of the run without backpressure (every copy dropped in the other 7). The repaired RTL
armed it in the spare entry after one drop (answered at cycle 341) in the first three rounds and
wrote it in 16 of 16 spacings. A working-tree sign-off run of lock, design, bench, coverage and
mutants passed: 952 of 952 lines, 547 of 551 branches, 30 of 30 mutants and 19 of 20 in control
logic, the survivor the S7 clock-gate enable. That draw held a mutant of the new condition (the
sign bit of the table signal's distance from the head stuck at 1), and the ``signals`` run caught
it.

Message model
-------------

With the drop bit the message run took 3,333,316 states in 160 s and the drain run 1,492,796 in
79 s (two threads, ``MODEL_SECONDS`` raised to 1,800 for the measurement). A first form that
cleared the bit only with the table entry took 5,451,080 and 2,503,480 states. Release 1.8 had
raised ``MODEL_SECONDS`` to 900 for a message run of 415 s; the requirements instead cut down a
model that runs past five minutes. A probe of a connection whose drop bit is clear now does
nothing, so a drop marks the other connection only while that connection's drop bit is set, and
a mark goes with its drop bit. That loses no behaviour and brings the message run to 1,178,848
states, so the budget is 300 s again and no size was cut. The drain run keeps the one fault of the
message run, which it had left out only for time. ``make model`` at commit 51eae83, two threads,
while layout runs shared the machine:

::

  messages            1178848 states, 6944436 rules fired in 53s.
  messages_drain      2089379 states, 12297269 rules fired in 109s.
  pipeline_head       10230960 states, 13190392 rules fired in 39s.
  pipeline_signals    25624912 states, 36325514 rules fired in 108s.

``make model-planted`` ended in a counterexample for each of the ten planted faults, the slowest
``spare_entry`` (liveness ``drains`` violated after 697,723 states, 31 s). Three tags still did not
finish (11.6 million states after 300 s); fragment kinds repeating every four PSNs would fit
(2,460,449 states in 110 s) and are not used. The pipeline model leaves the drop bit out: with
drops and probes added, its signal path had passed 100 million states after 411 s.

Layout
------

Synthesis of the repaired RTL gives 63,558 cells by the flow's count (16,845 registers), against
63,796 for release 1.8's; sign-off counts 63,548 against 63,786. Its first layout (``flow-41a``,
release 1.8's flow) routed at zero overflow with setup -5.7 ps and hold -24.8 ps, and the ECO
stage mended both to +7.0 and -2.3 ps, but two clock nets above the leaf level kept a dive below
M6:

::

  eco: 2 such clock nets after routing them round the blockages
  worst slack max 6.98
  worst slack min -2.26
  Error: eco.tcl, 377 eco: setup 7.0 ps and hold -2.3 ps after the repairs

One was the level-0 net of ``u_translate``'s s0 gate. The median cut of its 39 registers put the
three at x 76 to 79 um with one at 171 um, within the 100 um span, so one copy at x 144 um drove
them through a 96 um trunk across a stack column at every M5 strap, and the M4 dive moved along
the trunk through every round of blockages. The last of those rounds had routed the net again
under a scan shift from ``notice_psn_entry[0][4]`` to the write issue's ``notice_slot[1][4]``, which
missed hold by 2.3 ps at the fast corner. The ECO stage's trials on ``flow-41a``'s routed
database:

.. list-table::
   :header-rows: 1

   * - trial
     - detours left
     - setup / hold
   * - hold repaired again after the detour rounds (``flow-41e``)
     - 1
     - +7.0 / +4.1 ps
   * - and the clock layers' wires ripped up under the blockages (``flow-41f``)
     - 2
     - +2.2 / +3.1 ps
   * - blockages along the whole trunk, or a second pass of rounds
     - did not converge, stopped
     -

The first of these is kept, since the rounds move clock arrivals. The cause was the tree, so the
gate copies were changed instead:

.. list-table::
   :header-rows: 1

   * - layout
     - copies
     - result
   * - median cut, 100 um (``flow-41a``, release 1.8's rule)
     - 117
     - two detours left, hold -2.3 ps
   * - median cut, 60 um (``flow-41i``)
     - 293
     - no detour, 1,826 clock delay cells, 75,243 placed cells, 79.82 mW (clock 11.10 mW), setup
       +8.5 ps at SS
   * - widest-gap cut, 100 um (``flow-41j``)
     - 98
     - one gcell edge over capacity beside the signal table at global routing
   * - widest-gap cut, 60 um (``flow-41k``)
     - 198
     - four detours cleared in one round, 73,246 placed cells, 77.79 mW (clock 9.24 mW), setup
       +37.3 ps at SS, hold +2.0 ps at FF

The sign-off trials ran logic, layout, decks and timing on each layout; both passed every check
they ran. ``flow-41k``'s rule is the release's: a group wider than 60 um is cut at the widest gap
between neighbouring registers when that gap is at least 30 um, and at the median otherwise. The
own checks passed on ``flow-41k``, and its pins, their layers and rectangles and the die area,
dumped with ``runs/22-pins/pins.tcl`` from its ``2_floorplan.odb`` and from release 1.8's, are the
same 2,522 lines.

Release
-------

A clean clone of commit abad1e0 with an empty ``build/`` ran ``make -j2 signoff
SIGNOFF_ARGS=--record``, which ended with exit 0 after 40 minutes (run ``full``):

::

  rule check: every rule passed
  placed cells: 73246 of the function and 1160 spares (131.1 um2)
  pass slvt: 5609 of 74406 cells, 7.5%, at most 35%
  pass insertion: 260.4 ps, at most 300 ps at slow; latest register 275.6 ps
  pass skew: 29.2 ps, at most 50 ps at slow; latest less earliest register
  pass port_registers: 15.3 ps, at most 30 ps at slow
  pass reach: 16845 registers within 25 um of one of 58 complete groups, the furthest 22.71 um
  pass ties: every input on the tie net of its row, 174 tie nets of at most 15 loads (limit 16), 116 flops on leaf nets
  SCAN PASS: 34208 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles
  PASS  bench        15 of 15 items passed
  PASS  coverage     lines 100 % (952 of 952), branches 99.274 % (547 of 551)
  PASS  mutants      all 30 of 30 caught; control 19 of 20 caught (1 others proved equivalent)
        survivor 99 (control): u_completion.u_scoreboard.u_s7_gate.enable stuck at 1
  PASS  slack        setup/func/SS 0.0373 ns, ing_data[95] to u_ingress.ready_hold[0]/D
                     hold/func/FF 0.002021 ns, p5_data[276] to u_write_issue.skid_data[276]/D
  PASS  ir           drop/VDD 1.4087 % (9.86 mV), drop/VSS 1.9123 % (13.4 mV)
  PASS  power        77.79 mW on the run test=workload, mode func, corner TT
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=63548 cell_area_um2=11853 wire_length_um=8.0704e+05 power_mw=77.785
    setup_slack_ns=0.0373 hold_slack_ns=0.002021 bench_release_interval_cycles=18

Of the power, 33.95 mW is in the memories and 9.24 mW in the clock. The flow's final report gives
+37.9 ps of setup at SS and +4.1 ps of hold at FF. The DEF is byte for byte that of ``flow-41k``.
``make cell-breakdown`` on ``flow-41k``'s views counts 16,845 registers and 46,097 other cells
from synthesis, 2,452 port buffers, 1,158 clock tree buffers, 198 copies of clock gates and 871
clock delay cells, 4,273 setup and design repair cells and 1,112 hold cells (1.5%), besides the
1,160 spares.

``make handoff`` and the release run (``signoff run ... --release``) followed in the same clone,
side by side:

::

  make handoff (exit 0, 10 min 57 s)
  rule check: every rule passed
  spare check: every rule passed
  abstract check: every rule passed
  Most optimistic arc: 0.20 ps, output late of scan_out[2] at typical (limit 1.0 ps).
  compare_model: the model is 4.79 ps optimistic on output late of axi_awid[3] at slow
  the comparison found the planted optimism, as it must
  signoff run signoff/chandalar_rxe.toml --release (exit 0, 26 minutes)
  PASS  gatesim      24 of 24 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off's abstract LEF is byte for byte release 1.8's (``build/flow/handoff/chandalar_rxe.lef``
of a clean clone of 39ad4bd).

.. list-table:: Release 1.8 (runs/23, run ``full``) and release 1.9 (run ``full``)
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - synthesized cells / registers
     - 63,786 / 16,843
     - 63,548 / 16,845
   * - frozen core at the floorplan
     - 49.4%
     - 49.4%
   * - placed cells of the function
     - 73,746
     - 73,246
   * - clock tree: buffers, copies of gates, delay cells
     - 1,401, 107, 771
     - 1,158, 198, 871
   * - hold cells
     - 1,420
     - 1,112
   * - setup SS / hold FF
     - +33.2 / +1.30 ps
     - +37.3 / +2.02 ps
   * - power at the ``workload`` run, TT (clock)
     - 77.83 mW (8.81 mW)
     - 77.79 mW (9.24 mW)
   * - wire length
     - 808,721 um
     - 807,042 um
   * - clock insertion, skew, port-register spread at SS (own check)
     - 287.0, 29.5, 15.6 ps
     - 260.4, 29.2, 15.3 ps
   * - static IR drop, VSS / VDD
     - 2.05% / 1.62%
     - 1.91% / 1.41%
   * - coverage, lines / branches
     - 950 of 950 / 541 of 547
     - 952 of 952 / 547 of 551
   * - mutants, control
     - 18 of 20
     - 19 of 20

The worst setup end is now ``ing_data[95]`` into the ingress ready decode, a port path; the W data
clock gates' enable behind ``axi_wready``, release 1.8's worst end, is no longer the worst. The
equivalence checker was not run on release 1.9's stitched netlist (``make ci-equiv``), which gave
no answer on release 1.7's and 1.8's; sign-off's ``equiv`` and ``rtl`` checks passed.

Not checked: timed simulation and power at corners other than TT.
