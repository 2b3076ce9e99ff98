Release 1.5: spare cells for metal-only ECOs
============================================

Release 1.5 is a base-layer spin of release 1.4 that carries spare cells, so that the next
functional change can be made in the metal and via masks alone. The RTL, the bench, the outline,
the pins and the period of 909 ps are release 1.4's. The specification's 'Spare cells' derives the
groups, and doc/design_review.rst rows R6-1 to R6-11 the review. The floorplan places the groups
ahead of the taps (``flow/spares.tcl``), ``make checks`` checks them on the routed layout
(``flow/check_spares.tcl``) and ``make handoff`` lists them (``spare_cells.tsv``).

Spare plan
----------

A group holds 17 spares and three tie cells on three rows: two ``SDFHx1``, two each of
``NAND2x1``, ``NOR2x1`` and ``INVx2``, one each of ``AND2x2``, ``AND3x1``, ``OR2x2``, ``AO21x1``,
``AO22x1``, ``OAI21x1``, ``XOR2x1``, ``BUFx2`` and ``HB3xp67``, and a ``TIELOx1`` a row for the
row's 7, 15 and 15 inputs. Its footprint is 3.348 by 0.810 um. The floorplan's log:

::

  pin channel 48.91 to 58.92 um: mouth at 82.18 um, 96 rows removed north of 98.28 um
  pin channel 93.46 to 103.46 um: mouth at 82.18 um, 96 rows removed north of 98.28 um
  pin channel 136.51 to 146.52 um: mouth at 96.19 um, 44 rows removed north of 112.32 um
  pin channel 164.30 to 174.31 um: mouth at 90.58 um, 65 rows removed north of 106.65 um
  pin channel 192.10 to 202.10 um: mouth at 90.58 um, 65 rows removed north of 106.65 um
  spares: a group is 20 cells on 3 rows, 3.348 by 0.810 um
  spares: 54 targets, 10 left out, 14 groups added for reach
  spares: 58 groups, 1160 cells, 157.3 um2 with their sites

The 54 targets are a group south of each channel's mouth and 49 points of the lattice (18 um
pitch). Ten lattice points fell too near a placed group or found no place within 12 um, and the
proof of reach added 14 groups, mostly round the macro row and in the strips. On the routed
layout the spare check found the furthest register 22.65 um from a group's centre
(``p5_strobe[117]``, group 38), inside the 25 um asked.

Trials
------

Each trial ran the flow from synthesis, 8 threads, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T0
     - one tie cell a group; a hard blockage over each group's footprint and over the channels'
       northern parts
     - detailed placement stopped: 1,638 fixed cells under a blockage (the spares, and the
       taps and end caps that the taps step put under the channel blockages) and 56 padding
       faults (two flops one site apart). Before that, the taps step had left every row holding a
       spare uncut round the macros, and the grid stopped on rows under a macro's halo
       (PDN-0008).
   * - T1
     - rows cut round the macros ahead of the spares; the channels' northern rows removed; only
       the end sites blocked; two free sites between padded neighbours; a tie cell a row and an
       ``HB3xp67`` in each group
     - the clock tree stage stopped: the tree builder could not move a don't-touch spare flop
       between a gate's copies (ODB-0370)
   * - T2
     - the spare flops free while the tree is built
     - whole flow, every project check passed; sign-off passed all but ``lvs`` (59 n-wells
       reach no tap, one a group, where fill had left the blocked end sites empty) and
       ``record`` (release 1.4's figures)
   * - T3
     - the end-site blockages released ahead of the fill
     - ``lvs`` and ``placement`` passed on the trial's GDS (4 threads). This is the release's
       flow.

T2's sign-off read +8.8 ps of setup at SS (``ing_data[50]`` to ``i1_decode[6]``), +1.2 ps of hold
at FF and 76.82 mW. The fill does not touch timing or power, so the release reads the same.

Results
-------

Release 1.4's figures are those of runs/19. Release 1.5's are from run ``full`` of this record and
the project's own checks on its build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - placed cells without taps and fill, function
     - 70,101
     - 70,396
   * - spare cells (tie cells included)
     - none
     - 1,160 in 58 groups, 131.1 um2
   * - placed utilization (cells, spares, taps and macros)
     - 55.9%
     - 56.3%
   * - taps and end caps
     - 4,788
     - 4,056 (no rows in the channels' northern parts)
   * - global route overflow
     - 0
     - 0
   * - setup, func SS (sign-off)
     - +29.2 ps
     - +8.8 ps
   * - hold, FF, both modes (sign-off)
     - +2.0 ps
     - +1.2 ps
   * - flow's worst setup and hold after the ECO stage
     - +18.6, +4.0 ps
     - +12.2, +3.5 ps
   * - paths out of and into the memories, setup at SS (``make memory-paths``)
     - +42.4, +53.7 ps
     - +90.2, +89.2 ps
   * - hold into the memories, FF
     - +7.4 ps
     - +5.7 ps
   * - clock insertion, skew, port-register spread (SS, own check)
     - 267.4, 28.5, 13.7 ps
     - 264.0, 29.6, 14.4 ps
   * - write less read clock of two-port memories (own check)
     - -0.6 to 0.0 ps
     - -0.5 to 0.3 ps (SS), -0.3 to 0.2 ps (TT, FF)
   * - power at the ``workload`` run, TT
     - 76.72 mW
     - 76.82 mW (goal 80 mW)
   * - of it: memories, clock (as sign-off counts them), leakage
     - 33.95, 7.92, 1.45 mW
     - 33.95, 8.09, 1.45 mW
   * - SLVT cells
     - 5,710 (8.1%)
     - 5,425 (7.6%, spares counted)
   * - static IR drop, VSS / VDD
     - 2.04% / 1.61%
     - 2.03% / 1.58%
   * - wire length
     - 783,133 um
     - 778,278 um

Placed cells by class (``make cell-breakdown``): registers 16,369, other logic from synthesis
43,540 (43,822), port buffers 2,451, clock tree 1,854 (1,889), setup and design repair 4,401
(3,768), hold cells 1,625 (1,645), tie cells 156 (157), spares 1,160. Release 1.4's figures are in
parentheses.

The spares cost 0.10 mW at the ``workload`` run, most of it in the clock tree (8.09 mW against
7.92), where the 116 spare flops add pins to the leaf nets. Setup repair after the clock tree and
at global route added 633 cells more than in release 1.4, while synthesis gave 282 fewer. The
worst setup end is again the west-pin ready decode, the class nearest its budget in release 1.4
(+23.7 ps there), now at +8.8 ps. The memory paths gained slack although their clock pins land at
the registers' mean, as release 1.4's routed balance had also put them. Which change of
placement gave the gain was not traced.

Release
-------

From a clean clone of commit a7ae0e6 with an empty ``build/``: ``make signoff
SIGNOFF_ARGS=--record`` (78 min 36 s), ``make handoff`` beside it from the end of the flow
(20 min 54 s), and ``signoff run signoff/chandalar_rxe.toml --release``. The project's own checks
ran first in ``make signoff``:

::

  rule check: every rule passed
  pass padding: 36951 padded cells, each with 1 free site on either side
  clock check at slow, typical, fast: every budget met
  utilization: 56.3% of 30304 um2, 71556 cells and 10 macros
  placed cells: 70396 of the function and 1160 spares (131.1 um2)
  pass slvt: 5425 of 71556 cells, 7.6%, at most 35%
  pass groups: 58 groups of 20 cells on 3 rows as spare_rows, every cell fixed
  pass reach: 16369 registers within 25 um of a complete group, the furthest 22.65 um
  pass ties: every input on the tie net of its row, 174 tie nets of at most 15 loads (limit 16), 116 flops on leaf nets
  pass outputs: 986 outputs open
  pass keepouts: 1160 spares clear of 10 macro halos of 1.0 um and 5 pin channels
  spare check: every rule passed
  the spare check failed on every planted fault, as it must
  SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles

The sign-off run ``full`` followed:

::

  figures: bench_ingress_gbps=1126.5 ... power_mw=76.82 period_ns=0.909 setup_slack_ns=0.008795 hold_slack_ns=0.001201 ...
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv``. ``make handoff`` passed the rules,
spare and abstract checks, found no arc more than 0.19 ps optimistic (hold of ``ing_data[971]``,
FF) and found its planted fault 4.80 ps optimistic. The abstract LEF is byte for byte release
1.4's, and ``spare_cells.tsv`` lists the 1,160 spare cells.

The release run ``release`` (40 min 29 s, on the same build with the recorded figures):

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on a clean clone of a7ae0e6 printed "5 passed, 0 failed" in 14 min 32 s, while the release run
ran beside it.

The layout picture ``doc/layout.png`` is ``make layout-picture`` of this build.

What failed on the way
----------------------

- T0 to T2 above: the taps step leaves a row that holds a placed cell uncut, a blockage may not
  lie over fixed cells, the tree builder moves sinks, and fill keeps out of hard blockages.
- A floorplan check's planted fault moved the first scan flop it found, which was now a locked
  spare; it and the chain fault now pass the spares by.
- The cell breakdown left the spares out of its table, which summed to 1,160 cells short; it now
  stops on a group it has no title for.
- A setting changed while the trial's hand-off ran made it build the trial again from the
  floorplan; the results were the same to the last figure.

Not checked
-----------

- No metal-only ECO has been made with the spares. Their pins' access, the tie nets' cuts and the
  timing of a new path through a spare rest on the layout and the checks above, not on a trial.
- The spare flops' clock power was not measured apart; the clock tree's 0.17 mW rise bounds it.
- No timed simulation of a read and a write of one row in one cycle (as in earlier releases).
- Power at corners other than TT, and power in scan shift.
