Area and routing recovery
=========================

Trial layouts from synthesis to GDS, each in its own flow folder and on the frozen RTL, on the flow
of commit 9225b9c with the changes named in each row. Figures are the flow's own unless marked.
The starting point is release 1.0, rebuilt from a clean clone of 788ebac with the same figures as
run 15 (70,985 placed cells, 110.61 mW in the ``workload`` run).

Repair cells by the step that put them in
-----------------------------------------

``make cell-breakdown`` now reads every saved stage and gives each repair, hold and port cell the
stage that put it in, with the setup slack at SS of the worst path through it on the routed
layout. On release 1.0:

::

  group        stage            name                cells  missed   0-50  50-150   over untimed
  hold_buffers 10_eco           hold                 2703       0      6      13   2684       0
  repair       4_global_place   rebuffer             2811       0      4     396   2064     347
  repair       7_clock_tree     rebuffer              778       0      4     154    595      25
  repair       7_clock_tree     remap                 216       0      3     152     61       0
  repair       6_detail_place   load_slew              31       0      0       0     31       0

2,811 of the 3,876 repair cells came from timing-driven global placement, which runs design
repair on the rough placement at 30% and 18% density overflow (``GPL-0107``: +2.91% of cell area)
and keeps what it inserted. At that point wires are long and slews are poor, so it buffered nets
that the legal placement would not need buffered, and 2,064 of its cells ended on paths with more
than 150 ps of setup slack. The repair after the clock tree put in the next 994, against 336 ends
that missed setup by up to 130 ps once the gates' copies had their own branches. Slack through a
rebuffered cell says little on its own, since such a cell takes the loads that are not critical
off a critical net and so lies on a relaxed path by design.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change on top of the previous kept trial
     - placed cells (repair / hold)
     - gcell edges over capacity, first / last global route
     - kept
   * - 1.0
     - release 1.0, rebuilt
     - 70,985 (3,876 / 2,765)
     - 27 / 35
     - n/a
   * - A
     - placement keeps none of its own repairs (``-keep_resize_below_overflow 0``)
     - ECO stopped in the clock detour round; 2,568 hold cells inserted by the ECO
     - 33 / 33
     - yes
   * - B
     - hold repair pads only the ends that miss its margin (1 ps)
     - ECO stopped in the clock detour round; 1,201 hold cells inserted by the ECO
     - 33 / 33
     - yes
   * - C
     - setup repair and placement give spare slack back for area
     - 69,049 (2,702 / 1,404); setup +12.0 ps after the ECO
     - 27 / 26
     - no
   * - D
     - C with every M5 strap moved into one column of gcells
     - 68,934 (2,785 / 1,302)
     - 9 / 12
     - yes
   * - E
     - D with the larger delay cell on inputs with 200 ps of setup slack at placement
     - 68,667 (2,839 / 960); sign-off hold -2.5 ps at the tag memory's data pins (``slack``)
     - 11 / 9
     - yes
   * - F
     - E with stacks on every second memory strap of each net
     - not routed
     - 9 / 7
     - yes
   * - G
     - F with a soft blockage 2 um west to 8 um east of the signal table's west edge, under it
     - not routed
     - 3 / 5
     - no
   * - H
     - G with M4 to M7 keeping back 5% of their tracks for pin access, against 20% on M4 and M5
     - stopped at global route
     - 0 / 2
     - no
   * - H2
     - H with stacks on every fourth memory strap
     - stopped at global route
     - 1 / 1
     - no
   * - I1
     - H2 without the soft blockage
     - stopped at global route
     - 4 / 4
     - no
   * - I2
     - H2 with the soft blockage under the whole table
     - stopped at global route
     - 2 / 1
     - no
   * - J2
     - I2 with stacks on every eighth memory strap
     - stopped at the floorplan: a memory's grid lost its link to M8
     - n/a
     - no
   * - K
     - F with M2 and M3 keeping back 20% of their tracks for pin access, M4 and M5 5% and M6 and M7
       none; C's spare-slack option still on
     - not finished (stopped to free the cores)
     - 0 / 0
     - no
   * - K2
     - K without the spare-slack option
     - stopped at global route
     - 8 / 7
     - no
   * - K3
     - K2 with the soft blockage under the whole table
     - 68,755 (2,998 / 870); sign-off hold -2.0 ps at 46 ends, slew 0.3219 ns against 0.32 at
       one clock gate's scan enable (``slack`` and ``electrical``)
     - 0 / 0
     - yes
   * - K4
     - K2 with the soft blockage under the table's west half (as G)
     - stopped at global route
     - 0 / 1
     - no
   * - K5
     - K3 with an ECO hold margin of 4 ps, 5 ps more at the memories' clock pins, and the scan
       enable repaired on the routed wires with a 5% margin
     - 69,340 (3,000 / 1,453); sign-off passes, hold +0.8 ps, setup +46.2 ps (release 1.1)
     - 0 / 0
     - yes

Trial C gave 118 fewer repair cells after the clock tree than B, but 146 more hold cells in the
ECO, and setup fell from +64 ps to +11 ps at global route, so the option was dropped.

Global route
------------

In release 1.0 the edges over capacity sat in two gcell columns. The router's gcells are
0.57 um squares from the die origin, and it takes the tracks of a supply shape from every gcell
edge that the shape crosses. The M5 straps stood in pairs 0.32 um apart every 5.76 um, and each
strap carries stacks down to the rails and up to M8 that span 0.25 um, so a pair spans almost a
full gcell and nearly always crossed a gcell line. The columns at x = 116.3 um and 202.4 um were
those where a crossing fell in the payload band's densest east-west traffic. Removing the M5 to
M8 stacks of those two columns alone in a trial global route took the count from 27 to 8, and
thinning their stacks down to the rails as well took it to 1, with a new edge at the next such
column.

Three changes, kept in that order, took the count to zero:

#. The VDD and VSS straps now alternate at half the pitch (2.88 um apart), and each moves by up to
   two periods of the reserved M7 tracks (0.64 um) until its stacks lie inside one column of
   gcells. 39 of the 86 straps moved. This cleared the rotator column (trial D).
#. Over a memory, M6 is the only layer for east-west routes, and every memory strap had its own
   stacks to M8, which took six of every fifteen M6 tracks in each stack's row. Only every second
   memory strap of each net now has stacks (trial F). Every eighth left a memory's grid without a
   link to M8, which the floorplan's grid check stopped.
#. Every route from the payload to the write port passes under the signal table or over it on M6,
   and the edges left over sat under the table's west half, where the cells placed among those
   routes took the tracks for their own pins. A soft blockage now keeps global placement out from
   under the table (2 um west of it to 1 um east). M6 and M7 reach no pin, and M4 and M5 reach only
   the memories' pins, so they keep back none and 5% of their tracks for pin access, against 5%
   and 20% before; M2 and M3 keep 20%. A blockage under the west half alone moved the overflow to
   its east end (trial G), and every other combination left one or two edges.

The global route stage now stops the flow when its last route leaves any gcell edge over capacity
(trials H, H2, I1, I2, K2 and K4 stopped there), and detailed routing starts only from zero.

Static IR drop at the ``workload`` power rose from 1.40% (VDD) and 1.42% (VSS) in release 1.0 to
1.43% and 1.80% in release 1.1, against the limit of 3% a rail (both estimates). The worst points
of both rails moved to the east edge just under the signal table (247.0, 39.2 um), where the
memory straps' stacks were thinned and the straps below the table moved. Release 1.0's figures
are from sign-off's ``power`` and ``ir`` checks on the rebuild of 788ebac.

Hold
----

Hold is still repaired once, on the extracted routed layout, but now pads only the ends that miss
the margin and keeps nothing in hand at the others. On trial K3, padded to 1 ps, sign-off read
hold down to -2.0 ps at 46 ends between clock branches, and on trial E down to -2.5 ps at the tag
memory's data pins, 3.5 ps below the flow. The margin is therefore 4 ps, with 5 ps more at the
memories' clock pins, and the inputs keep their own 5 ps for scan shift.

Inputs with more than 200 ps of setup slack at placement take HB4 in place of HB2 as their port
delay cell (902 of 1,056 inputs), which gives scan shift the hold time that a hold cell behind the
port otherwise added.

``make -j2 hold-classes`` on release 1.1 (FF, both modes; an end needs its chain when its slack
less the chain's delay is below 0, and keeps it for the margin when that figure lies under the
ECO's 4 ps):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - ends
     - ends that need the chain in func / shift / both / margin / neither
     - cause
   * - input ports, behind the delay cell of the port
     - 563
     - 639
     - 0 / 469 / 0 / 55 / 115
     - scan shift gives every input a least delay of 0 ps against the mean register clock; the
       154 inputs with less than 200 ps of setup slack keep HB2, and some HB4 ports still fall
       short
   * - functional data between clock-gate branches
     - 495
     - 479
     - 0 / 0 / 103 / 364 / 12
     - OCV on the branches below the ribs, which these paths do not share; 364 of them need the
       cell only for the 4 ps margin that the sign-off correlation asks for
   * - scan links between clock-gate branches
     - 394
     - 394
     - 0 / 0 / 225 / 166 / 3
     - the runs of one leaf net meet at links between branches
   * - other
     - 1
     - 0
     - n/a
     - a chain that branches to ends of two classes

By this estimate 130 ends would meet hold without their cell, against about 1,100 in release 1.0,
and 585 keep theirs for the margin alone. The estimate leaves out the load of the chain.

Repair cells
------------

``make cell-breakdown`` on release 1.1:

::

  group        stage            name                cells  missed   0-50  50-150   over untimed
  hold_buffers 10_eco           hold                 1408       0      1      16   1391       0
  hold_buffers 7_clock_tree     hold                   45       0      0       0     45       0
  port_buffers 6_detail_place   input                1056       0      1      86    969       0
  port_buffers 6_detail_place   output               1395       0      0       0   1395       0
  repair       10_eco           load_slew               2       0      0       0      0       2
  repair       6_detail_place   load_slew            1371       0      0      51    945     375
  repair       6_detail_place   max_cap                15       0      0       0     15       0
  repair       7_clock_tree     load_slew              32       0      0      11     21       0
  repair       7_clock_tree     rebuffer             1458       0      0     249   1189      20
  repair       7_clock_tree     remap                 114       0      3      72     39       0
  repair       8_global_route   load_slew               8       0      0       0      3       5

Global placement now keeps none of its design repair. The first repair on the legal placement
finds 661 slew and 56 capacitance violations, and its 1,386 cells mend them, 375 of them in the
scan enable's tree, which no later stage times. The repair after the clock tree finds 563 ends
that miss setup by up to 92 ps, the ingress ready decode and the enables of the clock gates'
copies among them, and puts in 1,604 cells. Most of these lie on paths with slack to spare
because a rebuffered cell takes the loads that are not critical off a critical net. Together the
repair cells fell from 3,876 to 3,000.

What limits the placed count
----------------------------

The placed count is 69,340 against the 67,000 asked for. Three different changes were kept:
placement no longer keeps its repairs (its 2,811 cells in release 1.0, of which the later repairs
put part back: 3,000 repair cells against 3,876), hold is padded only where it is missed (trial
B: 1,201 hold cells from the ECO against 2,568 in trial A), and inputs with spare setup slack take
the larger port delay cell (trial E: 342 fewer hold cells than D). A
fourth, giving spare slack back for area (trial C), saved no cells overall and cost 50 ps of
setup, and was dropped. The sign-off correlation then asked for a 4 ps hold margin, which put 583
hold cells back (trial K3 to K5).

What remains is set by the netlist and by sign-off's demands rather than by the repairs:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - why
   * - registers from synthesis
     - 16,369
     - the RTL, at freeze
   * - other logic from synthesis
     - 43,872
     - 11,248 of these are inverters behind the scan flops' inverted outputs, since synthesis
       keeps each register's polarity for the equivalence and RTL checks
   * - port buffers
     - 2,451
     - one on every port, which sign-off asks for
   * - clock tree
     - 2,039
     - buffers, 124 copies of clock gates and 738 delay cells that balance the gated branches
   * - repair
     - 3,000
     - above
   * - hold
     - 1,453
     - above
   * - tie cells
     - 156
     - constants

Reaching 67,000 would take 2,340 more cells out of these groups. The synthesized logic alone is
60,241 cells, so the repairs, hold cells and clock tree together would have to stay under 4,300
beside the 2,451 port buffers.

Release 1.1
-----------

A clean clone of commit d46fbf4 with an empty ``build/``, on the machine's 15 cores:

#. ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the manufacturability rules, the
   clock budgets at SS, TT and FF, the utilization and SLVT report, then sign-off run ``full``
   (66 min 37 s in all, beside the hand-off and the reports below). ``--record`` wrote
   ``runs/signoff.csv``, committed after the run.
#. ``make handoff`` beside it (17 min 33 s on two threads), then ``make scan-check
   SCAN_STAGE=final``, ``make xcheck``, ``make cell-breakdown`` and ``make -j2 hold-classes``.
#. ``signoff run signoff/chandalar_rxe.toml --release``, run ``release``.

The flow gave the layout of trial K5 again: no gcell edge over capacity at either global route,
setup +43.1 ps and hold +3.9 ps at the end of the flow, and 69,340 placed cells.

Run ``full`` (check lines without their times, and the items named in the figures, from
``build/signoff/full/report.json``):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  sdc          20 of 20 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS | 0.046246 ns (at least 0), ing_data[102] to u_datapath.u_ingress.ready_hold[0]$_DFF_P_/D
  hold/func/FF  | 0.000835 ns (at least 0), u_datapath.u_payload.p4_lanes[158]$_DFF_P_/QN to u_datapath.u_payload.carry_data[141]$_DFF_P_/D
  drop/VDD      | 1.4334 % (at most 3), 10 mV at output15885 (246.942, 39.15)
  drop/VSS      | 1.8013 % (at most 3), 12.6 mV at _068962_ (247.023, 39.42)
  slew/func/SS  | 0 pins over; worst u_datapath.u_translate.u_gate_save0.u_cell_copy2/SE 0.2579 ns (at most 0.32)
  port_skew/func/SS/clk_core | 0.0094699 ns (at most 0.05); 0 of 4057 port registers over

Run ``release``, on the same build with the recorded figures (44 min 28 s):

::

  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the same build:

::

  rule check: every rule passed
  pass clock_layers: 1055 clock nets above 985 leaf nets, on M6 and M7 but for pin access
  clock check at slow: every budget met   (insertion 275.5 ps, skew 25.3 ps, port registers 8.4 ps)
  clock check at typical: every budget met
  clock check at fast: every budget met
  pass slvt: 1724 of 69340 cells, 2.5%, at most 35%
  utilization: 55.6% of 30304 um2, 69340 cells and 10 macros
  global route: no gcell edge over capacity
  SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles
  abstract check: every rule passed

The floorplan check runs in CI on the same commit, which passed on a clean clone ("5 passed, 0
failed", 11 min 47 s while the release build ran beside it).

Power of the ``workload`` run by group (``flow/power_groups.py`` on sign-off's
``power/instances.tsv`` and the groups of ``make cell-breakdown``; release 1.0 from sign-off's
``power`` check on the rebuild of 788ebac; all figures at TT and estimates):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - clock tree (buffers, gates, copies, delay cells)
     - 7.26
     - 7.64
   * - registers
     - 20.53
     - 20.76
   * - memories
     - 71.65
     - 71.65
   * - port buffers
     - 1.79
     - 1.82
   * - setup and design repair cells
     - 1.30
     - 1.15
   * - hold cells
     - 0.39
     - 0.21
   * - other logic
     - 7.69
     - 7.58
   * - total
     - 110.61
     - 110.82

The cells taken out show as 0.44 mW less in the repair cells, hold cells and other logic. The
clock tree drew 0.38 mW more, with 115 more buffers, gate copies and delay cells, and the
registers 0.23 mW more. The script stops when an instance has no group or the groups do not add
up to the report's total; it stopped as intended when given an empty group list.

Not run or not met
------------------

- The placed count (69,340) misses the 67,000 asked for; see above.
- Hold at FF meets by 0.8 ps at sign-off, with the 4 ps flow margin.
- ``make s7-proof`` ends without an answer, so the S7 mutant stays a survivor
  (doc/verification.rst).
- The trials other than E, K3 and K5 had no sign-off run; their figures are the flow's.
