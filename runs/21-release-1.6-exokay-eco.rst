Release 1.6: EXOKAY is an AXI fault, as a metal-only ECO
=========================================================

Release 1.6 is release 1.5 with one functional change, made in the metal and via layers alone
from two of release 1.5's spare cells. Every B response other than OKAY is an ``AXI`` fault of the
connection, EXOKAY included, since the block issues no exclusive access. ``rtl/``, ``tb/`` and the
flow's stages are release 1.5's. The RTL change (``eco/rtl.patch``), the bench change
(``eco/bench.patch``), the stage (``eco/functional_eco.tcl``) and the plan (eco/README.rst) hold
the release. doc/design_review.rst rows R7-1 to R7-16 are its review.

The ECO
-------

The stage read release 1.5's routed database after checking its DEF against the digest in
``eco/base_def.sha256``, found the register and the spares by query, and wrote
``13_eco_changes.txt``:

::

  register u_completion.u_scoreboard.b1_error$_DFF_P_ (SDFHx1_ASAP7_75t_L), data net net21196
  path: axi_bresp[1], port buffer input18140, net net18140, buffers load_slew21212, to D
  spares: group spare_52, 14.31 um from the pin of axi_bresp[0]: spare_52_buf_0 (BUFx2_ASAP7_75t_L), spare_52_or2_0 (OR2x2_ASAP7_75t_L)
  instances added, removed, moved or resized: 0, fill and spares included
  other nets routed again: 0; wiring faults: 0
  path from axi_bresp[0] to D: setup 136.5 ps at the slow corner, hold 33.7 ps at the fast one
  path from axi_bresp[1] to D: setup 136.4 ps at the slow corner, hold 33.9 ps at the fast one
  worst slack: setup 8.4 ps and hold 3.5 ps, against 8.4 and 3.5 ps at the start

.. list-table:: Nets routed again (the stage's own figures; length along the wires' centre lines)
   :header-rows: 1

   * - net
     - from, to
     - wire before
     - wire after
     - layers that changed
   * - ``axi_bresp[0]``
     - pin, ``spare_52_buf_0/A``
     - none
     - 13.1 um
     - M2 to M5, V1 to V4
   * - ``eco_bresp_exokay`` (new)
     - ``spare_52_buf_0/Y``, ``spare_52_or2_0/B``
     - none
     - 0.5 um
     - M2, M3, V1, V2
   * - ``net18140``
     - ``input18140/Y``, ``spare_52_or2_0/A`` (was ``load_slew21212/A``)
     - 52.1 um
     - 12.6 um
     - M2 to M7, V1 to V6
   * - ``eco_bresp_error`` (new)
     - ``spare_52_or2_0/Y``, ``load_slew21212/A``
     - none
     - 57.7 um
     - M2 to M7, V1 to V6
   * - ``spare_52_tie_1``
     - loses ``spare_52_or2_0`` A and B
     - 2.6 um
     - 2.3 um
     - M2, V1
   * - ``spare_52_tie_2``
     - loses ``spare_52_buf_0/A``
     - 3.4 um
     - 3.1 um
     - M2, M3, V1, V2

The plan's estimate held: no instance added, removed, moved or resized, two spares used, six nets,
M2 to M7 and their vias. M1 changed only where five new V1 cuts land on the spares' and the
buffer's pins. The incremental global route gave ``eco_bresp_error`` a route of its own, 5.6 um
longer than the run of ``net18140`` that it replaced, and the new wire from the pin uses M2 to M5
only.

.. list-table:: Slack at the touched paths, flow timer on the routed databases
   :header-rows: 1

   * - path
     - release 1.5
     - release 1.6
   * - ``axi_bresp[1]`` to ``b1_error``, setup SS
     - +171.4 ps
     - +136.4 ps
   * - ``axi_bresp[1]`` to ``b1_error``, hold FF (least input delay of the shift mode)
     - +16.5 ps
     - +33.9 ps
   * - ``axi_bresp[0]`` to ``b1_error``, setup SS / hold FF
     - not timed (no load)
     - +136.5 / +33.7 ps
   * - worst setup SS / hold FF, whole block
     - +8.4 / +3.5 ps
     - +8.4 / +3.5 ps

Sign-off's ``frozen`` check, against release 1.5's routed DEF:

::

  PASS  frozen       12 of 12 items passed
        pass ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
        pass layer/V0, layer/V7, layer/M8, layer/V8, layer/M9, layer/V9: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Spares after the ECO
--------------------

The spare check on the ECO's database, with ``eco/spares_used.tsv``:

::

  pass reach: 16339 registers within 25 um of one of 57 complete groups, the furthest 28.65 um
    (u_completion.u_signal.atom_spare\[3\]$_DFFE_PP_ to spare_57); after the ECO 30 registers beyond it, listed
  pass used: 2 spares used, each off its tie net with its output loaded
  pass outputs: 984 outputs open
  spares BUFx2_ASAP7_75t_L 57 left of 58, OR2x2_ASAP7_75t_L 57 left of 58, every other master all left

The 30 registers beyond 25 um are 25 bits of ``atom_spare`` and five of ``atom_address_bits``,
``atom_operand`` and ``g_queue_payload[4].address``, in the east strip round group 52 (25.08 to
28.65 um). They are listed in the check's log and in ``spare_reach.tsv`` for the next ECO. With a
copy of the list that leaves out the ``OR2x2`` and names a free ``NAND2x1``, the check failed under
``ties``, ``outputs`` and ``used``, as it must.

Bench
-----

``eco/bench.patch`` (doc/verification.rst, 'Release 1.6 bench') went through four trials of its
own, each a sign-off ``lock``, ``design`` and ``bench`` run on the patched copies. The first
mutant run on the final cases left mutant 22 (bit 26 of the window cleared at an open) alive:
release 1.5's random seed 2 had caught it by chance, and the EXOKAY traffic changed that seed's
stimulus. The ``fresh_window`` case in ``window_reorder`` now catches it, with no change to the
design. On the patched RTL:

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     lines 100 % (912 of 912), branches 98.855 % (518 of 524)
  PASS  mutants      all 30 of 30 caught; control 19 of 20 caught, the one left u_s7_gate.enable stuck at 1

``make eco-bench-frozen``, the patched bench on the frozen RTL:

::

  FAIL  bench        11 of 15 items passed
    fail run/test=random,seed=1: 948: HEAD conn 8 psn 8003 was never the head (head 8002, last report 8002)
    fail run/test=random,seed=2: 1021: HEAD conn 7 psn 16777210 was never the head (head 16777208, last report 16777208)
    fail run/test=random,seed=3: 893: HEAD conn 5 psn 5002 was never the head (head 5001, last report 5001)
    fail run/test=faults: 10652: EXOKAY on split put of conn 50 psn 300 (piece 0 answered first,
      responses 01 then 00): no AXI event within 40 cycles of the first response
  the patched bench fails on the frozen RTL, as it must

In the random runs the frozen RTL completed a put that the model had faulted on EXOKAY, so the
head passed a PSN that the model held back. CI runs both, side by side, after the locked bench.

Release 1.5's setup margin
--------------------------

Setup at SS fell from +29.2 ps (release 1.4) to +8.8 ps (release 1.5). Both routed layouts were
timed again, each with its own slow and fast parasitics, and the path of the 1.5 worst end,
``ing_data[50]`` to ``u_datapath.u_ingress.i1_decode[6]``, was followed stage by stage in both.
That timer reads +20.7 ps on 1.4 (where sign-off's reference register differs) and +8.4 ps on
1.5. The same path has +80.4 ps on the 1.4 layout, so it lost 72.0 ps.

The loss is in the branch from the inverted input to the decode's first gate, 82.5 ps of it. The
routed hold repair put two ``HB2xp67`` delay cells there (``hold27677`` and ``hold27000``, 36.7 and
48.4 ps at SS). They pad the short path from the same input into ``skid_data[50]`` and
``skid_decode[15]``, which in 1.5 hang on the same net as the decode's gate (``net24787``). In 1.4
the setup repair of the clock tree stage had given the skid registers a buffer of their own, and
the hold cell (``hold26222``) went on that branch alone. The net was shared in every saved stage of
1.5 from the clock tree on, so the hold repair found it so. The port adds 7.3 ps: the clock tree
stage's setup repair moved 80 of the 1,027 west port buffers more than 5 um from their pins in 1.5
and none in 1.4, ``input18623`` to 19.5 um from ``ing_data[50]``. A replay of each release's
clock tree stage shows the buffers at their pins up to ``repair_timing -setup`` and moved after it.
The rest of the path is 13.0 ps faster in 1.5.

.. list-table:: ``ing_data[50]`` to ``i1_decode[6]``, SS
   :header-rows: 1

   * - stage
     - release 1.4
     - release 1.5
     - change of slack
   * - launch reference register's clock
     - 293.4 ps
     - 285.0 ps
     - +8.4 ps
   * - port buffer (``BUFx2``, SLVT)
     - 2.1 um from the pin
     - 19.5 um from the pin
     - -7.3 ps (pin to the inverter)
   * - branch to the decode
     - ``rebuffer22513`` (``INVx1``), 33.3 ps
     - ``hold27677``, ``hold27000`` (``HB2xp67``), ``rebuffer24905``, 115.8 ps
     - -82.5 ps
   * - decode to D
     - 10 cells, 259.5 ps, 140.5 um of wire on the path
     - 8 cells, 246.5 ps, 79.2 um
     - +13.0 ps
   * - capture clock (early) and setup time
     - 234.4 and 15.0 ps
     - 232.9 and 17.1 ps
     - -3.6 ps
   * - slack
     - +80.4 ps
     - +8.4 ps
     - -72.0 ps

The spare cells act on the path only because the layout is new from the floorplan on. No spare
is on it, the nearest groups stand 6.3 and 7.2 um away, the path lies below y = 17 um where the
rows are the same in both layouts, and the channel rows were removed only north of y = 98.3 um.
The clock tree stage's setup repair began from 1,554 violating ends in place of 1,096, and the
routed hold repair inserted 1,570 delay cells in place of 1,069. The west input class as a whole
did not lose: its worst slack per port improved by 9.9 ps at the median, and only ``ing_data[50]``
and ``ing_data[96]`` fell below 10 ps, both through a hold cell ahead of the decode and a moved
port buffer.

The next base spin would change three things, none of them in this release:

- Before the routed hold repair, give each register input that misses hold and shares a net with
  a pin of less than 100 ps of setup slack a buffer of its own, or hold such nets as the input
  port nets are held, so that the padding lands on the skid branch. That is worth up to 85 ps on
  this path.
- Fix the west port buffers in place once they are placed, so that setup repair cannot move them
  inland (about 7 ps here).
- After the hold repair, list every delay cell whose net also drives a pin under the setup margin.

The gains are sums of reported delays, not timed on a changed layout, and their effect on hold was
not checked. Why the setup repair moves port buffers that the stage holds was not found.

The trace's scripts are in ``runs/21-margin``. Each Tcl script runs as a layout stage does
(``PNR_RUN`` in ``tools/tools.mk``, 4 threads) from the repository's root, on the final database of
a build of release 1.4 (75eca55) and of release 1.5 (a7ae0e6), each a clone named ``rel14`` or
``rel15`` with its ``build/`` inside: ``Q_ODB`` names the database, ``Q_DIR`` its ``build/flow``,
``FUNC_SDC`` the constraints and ``FLOW_DIR`` the folder for the tables and logs. ``trace.tcl``
times the paths and writes the tables; ``hold.tcl`` and ``skid.tcl`` the hold side; ``branch.tcl``
and ``stages.tcl`` read each saved stage's database; ``replay.tcl`` replays a release's clock tree
stage (``RELEASE_FLOW`` names that release's ``flow/``) and writes nothing. ``wires.py`` (with
``MARGIN_BUILDS``, the folder of the clones) and ``classes.py`` summarise the tables. The figures
above are from runs of these scripts on the release builds of runs/19 and runs/20.

Release
-------

From a clean clone of commit 2343cd5 with an empty ``build/``: ``make -j2 signoff
SIGNOFF_ARGS=--record`` (1 h 18 min), ``make handoff`` beside it once the ECO's checks had passed
(13 min) and ``make handoff-1.5`` after it (14 min), the release run of release 1.5's configuration
beside run ``eco`` (27 min), and the release run of release 1.6's configuration after it
(21 min). A first pass of the same sequence had passed ``make signoff`` (2 h 12 min, with
the sign-off runs taking 43 and 50 min), ``make handoff`` and the release run of release 1.5; a
restart of the machine stopped its release run of release 1.6 and emptied ``build/`` and its logs,
so the whole sequence was run again from a new clone. The two passes wrote the same
``runs/signoff.csv``, byte for byte. The figures below are from the second pass.

``make signoff`` rebuilt release 1.5, ran its own checks, checked the rebuilt DEF against the
digest of release 1.5's, carried the ECO into it and ran the checks on the ECO's database, the two
sets side by side:

::

  release 1.5                                        release 1.6 (ECO database)
  rule check: every rule passed                      rule check: every rule passed
  clock check at slow, typical, fast: every budget   clock check at slow, typical, fast: every budget
  utilization: 56.3% of 30304 um2, 71556 cells       utilization: 56.3% of 30304 um2, 71556 cells
  pass slvt: 5425 of 71556 cells, 7.6%               pass slvt: 5425 of 71556 cells, 7.6%
  spare check: every rule passed                     spare check: every rule passed (2 used, 30 listed)
  the spare check failed on every planted fault      the spare check failed on the wrong list, as it must
                                                     the ECO's start is release 1.5's routed layout
                                                     the base check refused a DEF with one row renamed
  SCAN PASS: 33280 bits through 16 chains            SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS (RTL and routed netlist)               XCHECK PASS (patched RTL and routed netlist)

The two sign-off runs followed, one after the other (30 and 25 min):

::

  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chandalar_rxe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  eco goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
    nets_rerouted 6 (at most 6), period_ns 0.909, power_mw 76.82 (at most 80)
  eco coverage: lines 100 % (912 of 912), branches 98.855 % (518 of 524)
  eco mutants: 30 of 30 caught; control 19 of 20, survivor 98 u_s7_gate.enable stuck at 1

Run ``full`` wrote the same 16 figures as release 1.5's record, so its rows of
``runs/signoff.csv`` did not change. Run ``eco`` replaced the rows that release 1.2 had left under
the same configuration name (1.0 ns, 110.8 mW); runs/17 keeps those. The patched RTL's own
synthesis has 60,442 cells against 60,637 for the RTL, and sign-off's equivalence proved the ECO's
routed netlist equal to it, register by register, and its RTL check equal to the patched RTL.

``make handoff`` wrote release 1.6's views from the ECO's database and passed the rules, spare and
abstract checks, the model comparison (most optimistic arc 0.19 ps, hold of ``ing_data[971]``, FF)
and its planted fault (4.80 ps). The abstract LEF, the router's LEF and the hand-off's LEF are
byte for byte those of release 1.5 from ``make handoff-1.5`` of the same clone, and ``spare_cells.tsv`` marks ``spare_52_buf_0`` and ``spare_52_or2_0`` as used. The timing
models' new arcs at ``axi_bresp[0]`` and the moved arcs of ``axi_bresp[1]`` are in
doc/integration.rst ('Changes in release 1.6').

The release runs:

::

  release 1.5, signoff/chandalar_rxe.toml --release (27 min)
  PASS  record       18 of 18 items passed
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  release 1.6, signoff/chandalar_rxe_eco.toml --release (21 min)
  PASS  goals        12 of 12 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS chandalar_rxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the first pass the memory of the machine peaked at 38.7 GB while run ``eco`` and the release
run of release 1.5 ran side by side. CI on a clean clone of the release commit printed "6 passed,
0 failed" in 9 min 41 s, beside the flow and checks of ``make signoff``. The layout picture stays release 1.5's, since the base layers
are unchanged and the six nets do not show at its scale.

What failed on the way
----------------------

- The frozen table's ``layers`` names the layers that must not change: a trial that listed M1 and
  M2 failed on the new vias (``layer/M1: 5 changes``, VIA12 cuts at the spares' pins). The table
  now keeps V0, V7 to V9, M8 and M9.
- The spare check failed ``reach`` on the ECO's database, since group 52 is no longer complete
  (R7-1). After an ECO it now lists the registers beyond reach.
- The view comparison stopped on the four new arcs of ``axi_bresp[0]``. It now lists the new arcs
  of a pin named on its command line.
- The stage's first run stopped on a method that the database's terminals lack, before any edit.

Not checked
-----------

- The ECO's wires were checked by the router, the stage's wiring check and sign-off's DRC and
  LVS. No silicon or mask data beyond the GDS was looked at.
- The four-state reset check drives the response unknown but runs no traffic after the sweep.
- No timed simulation of the change (as of every release, activity comes from zero-delay runs).
- Power at corners other than TT, and in scan shift.
- The margin trace's proposals were not tried.
