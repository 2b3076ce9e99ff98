Release 1.4: clk_core at 1.1 GHz
================================

Release 1.4 is a faster speed grade of release 1.3: ``clk_core`` at 909 ps in the same outline,
with the same corners, OCV, uncertainty and port budgets in picoseconds. The RTL and the bench are
release 1.3's. The changes are in the constraints, the design's description and the routed ECO
stage. The specification's 'Derived sizes and margins' gives the budget, and doc/design_review.rst
rows R5-1 to R5-12 the review.

Budget on release 1.3's layout
------------------------------

``make budget`` timed release 1.3's routed layout (a clean build of 3aa5756) at 909 ps with its
own constraints, only the period changed, at SS in the functional mode. 25 ends failed and 774 lay
under +50 ps. The worst path of each class (ps):

::

  class                       ends fail  worst  input port delay(n) logic(n)   wire clk-q launch capture
  ing_data -> ingress           21   12  -77.1  404.4 45.4  59.4(1)  382.4(16)  6.6    -  298.8  262.0
  ingress -> translate          11    3  -17.0      -    -       -   712.2(20)  7.0  96.7 317.1  249.1
  scoreboard -> scoreboard      31    1   -9.9      -    -       -   716.2(19)  2.9 128.9 314.0  272.4
  axi_wready -> write_issue      6    2   -9.7  507.7 30.3       -   122.5(3)  16.0    -  298.8  141.8
  scoreboard -> signal          12    2   -8.7      -    -       -   699.0(18)  9.8 102.6 314.6  254.8
  ingress -> ingress            18    1   -5.2      -    -       -   702.6(22)  7.7  98.1 315.6  253.5
  signal -> scoreboard           3    2   -2.3      -    -       -   716.1(19) 10.9  94.0 309.0  262.9
  signal -> signal               9    2   -2.3      -    -       -   775.5(23)  9.0  74.0 302.5  258.4
  axi_awready -> write_issue   376    0   +0.2  509.2 21.2       -   264.3(9)  18.5    -  298.8  262.3

For an input the launch is the reference register's clock, from which the port budget counts.
Only the ingress class carried a cell that did not serve its function: a hold cell of 59 ps on the
input's shared chain, ahead of the fanout to the ready decode. The other classes were synthesis and setup
repair that had aimed at 1,000 ps. No class needed the RTL, so the plan changed only the layout.

Trials
------

Each trial ran the whole flow from synthesis at 909 ps, 8 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T0
     - the period only
     - flow +0.9 ps setup and +4.0 ps hold after the ECO; re-timed final +5.5 ps, worst
       ``axi_wready`` to the W gate enables. ``ing_data[96]`` still had a hold cell (39 ps)
       between the port and its buffer, on every branch.
   * - T1
     - setup repair aimed at +10 ps (+5 ps routed); the input port nets held during hold repair
     - flow +18.6 / +4.0 ps; sign-off (trial run) +29.0 ps setup at SS, +2.0 ps hold at FF,
       76.75 mW, 70,113 cells, every check but the goals and record of release 1.3. The clock
       check failed: the pending memory's write clock 2.4 ps before its read clock.
   * - T2
     - a two-port memory's two gates take the routed balance's delay cells together
     - write less read clock -0.6 to 0.0 ps at every corner; timing as T1
   * - T3
     - each input held up to its first fanout; hold repair keeps the routed setup margin; the ECO
       stops on negative slack
     - as T2 (1,069 hold cells against 1,065). This is the release's flow.

In T1 the routed balance padded each gate of a two-port memory with delay cells of its own, so
their two clocks left the shared net that the clock tree stage had built. The balance now treats a
memory's two gates as one branch. Holding the chain up to the first fanout changed little (1,069
hold cells against 1,065). The 23 hold cells left on single-load input chains, two on each of
eight ingress inputs and one on each of seven ``scan_in`` ports, sit where every branch of the
input misses hold, and none of those inputs is in a class under +50 ps.

Results
-------

Release 1.4's layout at 909 ps, the same classes (``make budget`` with a margin of 150 ps on the
release build, worst path of each):

::

  class                       ends fail  worst  input port delay(n) logic(n)   wire clk-q launch capture
  ing_data -> ingress           67    0  +23.7  404.6 40.5       -   344.7(12)  8.8    -  290.4  254.5
  axi_wready -> write_issue     15    0  +27.0  507.6 26.0       -    98.0(6)  25.6    -  290.4  141.7
  axi_awready -> write_issue   435    0  +37.5  508.6 24.1       -   219.9(11) 22.0    -  290.4  246.2
  signal -> signal              20    0  +73.9
  scoreboard -> scoreboard      49    0  +75.2
  signal -> scoreboard           4    0  +75.7
  scoreboard -> signal          26    0  +79.9
  ingress -> translate          19    0  +84.0
  ingress -> ingress            30    0 +107.8

87 ends lie under +50 ps, in five classes, none failing; the other two are a memory read into the
scoreboard (+33.6 ps) and the write issue's own paths (+44.1 ps). The ingress decode lost its hold
cell and four cells of logic. The W gate enables keep their early clock (the gates head their
branches) and gained 37 ps, 25 ps of it in their logic (98.0 ps against 122.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs/18, 1,000 ps)
     - release 1.4 (909 ps)
   * - setup, func SS (sign-off)
     - +10.1 ps
     - +29.2 ps
   * - setup, func TT and FF
     - +165.5, +247.0 ps
     - +122.4, +170.0 ps
   * - hold, FF, both modes (sign-off)
     - +1.8 ps
     - +2.0 ps
   * - hold, shift SS
     - +8.2 ps
     - +7.9 ps
   * - flow's worst setup and hold after the ECO stage
     - +13.7, +3.6 ps
     - +18.6, +4.0 ps
   * - clock insertion, skew, port-register spread (SS, own check)
     - 283.1, 29.5, 12.2 ps
     - 267.4, 28.5, 13.7 ps
   * - write less read clock of two-port memories (own check)
     - -1.5 to 1.0 ps (SS)
     - -0.6 to 0.0 ps (SS, TT), -0.5 to 0.0 ps (FF)
   * - power at the ``workload`` run, TT
     - 73.04 mW
     - 76.72 mW (goal 80 mW)
   * - of it: memories, clock (as sign-off counts them), leakage
     - 33.71, 7.68, 1.40 mW
     - 33.95, 7.92, 1.45 mW
   * - energy of the run
     - 453.7 nJ in 6,211 ns
     - 433.6 nJ in 5,652 ns
   * - SLVT cells
     - 763 (1.1%)
     - 5,710 (8.1%)
   * - placed cells without taps and fill
     - 69,083
     - 70,101
   * - static IR drop, VSS / VDD
     - 1.74% / 1.35%
     - 2.04% / 1.61%
   * - wire length
     - 784,205 um
     - 783,133 um

Placed cells by class (``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
   * - registers from synthesis
     - 16,369
     - 16,369
   * - other logic from synthesis, resized cells included
     - 43,787
     - 43,822
   * - port buffers
     - 2,451
     - 2,451
   * - clock tree: buffers, gates and copies, delay cells
     - 2,123
     - 1,889
   * - setup and design repair
     - 2,904
     - 3,768
   * - hold delay cells
     - 1,293
     - 1,645
   * - tie cells
     - 156
     - 157
   * - total, without 4,788 taps and fill
     - 69,083
     - 70,101

The speed grade costs 864 cells of setup repair (rebuffering 1,803 against 1,316 and remapped
gates 520 against 159 after the clock tree), 352 hold cells and 35 cells of synthesis, and the
clock tree has 234 cells fewer (192 buffers and 50 delay cells). Of the hold cells, 548 carry the
name of the repair at global route, against 8 before. Power by group (``flow/power_groups.py``):
registers 22.93 mW (21.03), ports 2.08 (1.79), other logic 8.41 (7.38), repair 1.20 (1.31), hold
0.24 (0.14). Power rose by 3.68 mW, less than the 4.16 mW that release 1.3's switching would draw
at the faster clock, since the 30 mW charged to the memories and leakage do not scale.

Release
-------

From a clean clone of commit 75eca55 with an empty ``build/``: ``make signoff
SIGNOFF_ARGS=--record`` (76 min 56 s, with ``make handoff`` beside it from the start of the
sign-off run), ``make handoff`` (20 min 30 s) and ``signoff run signoff/chandalar_rxe.toml
--release``. The project's own checks ran first in ``make signoff``:

::

  rule check: every rule passed
  pass memory_ports: within -2 to 10 ps at slow; write less read clock -0.6 to 0.0 ps over 5 memories
  clock check at slow, typical, fast: every budget met
  utilization: 55.9% of 30304 um2, 70101 cells and 10 macros
  pass slvt: 5710 of 70101 cells, 8.1%, at most 35%
  SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles

The sign-off run ``full`` followed:

::

  figures: bench_ingress_gbps=1126.5 ... power_mw=76.723 period_ns=0.909 setup_slack_ns=0.02915 hold_slack_ns=0.001967 ...
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv``. ``make handoff`` passed the rules
and abstract checks, found no arc more than 0.20 ps optimistic (``evt_psn[4]``, early, SS) and
found its planted fault 4.70 ps optimistic. The abstract LEF is byte for byte release 1.3's.

The release run ``release`` (47 min 14 s, on the same build with the recorded figures):

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture ``doc/layout.png`` is ``make layout-picture`` of this build.

What failed on the way
----------------------

- The first trial of T3 stopped in the ECO stage: its stop rule for a held chain counted an input
  whose port buffer drives a register directly (``axi_bid[0]`` to ``b1_id[0]``) as a net that hold
  repair could not pad. The rule now stops only when a port's own net ends at a cell other than a
  buffer, and a chain is held only while its one load is a buffer, inverter or delay cell.
- The memory clock pins are not clocked 40 ps ahead of the registers on the routed layout, as the
  clock tree stage places them. The routed balance pads each memory's gate, or pair of gates, into
  the registers' window: 261.6 to 277.8 ps at SS against a mean of 267.4 ps here, and 277.1 to
  290.6 ps against 283.1 ps in release 1.3. Timing is signed off as built, and the flow was not
  changed for it; the specification now says so.
- T1's clock check failed ``memory_ports`` (above). T1's sign-off run used release 1.3's goals and
  record, so its ``goals`` (75 mW) and ``record`` failed, as expected.

Not checked
-----------

- The 1.0 GHz chip was not signed off on the 1.4 layout. At 1,000 ps every setup path gains
  91 ps and hold does not depend on the period, so the figures here bound it.
- No timed simulation of a read and a write of one row in one cycle (as in release 1.3).
- Power at corners other than TT, and power in scan shift.
