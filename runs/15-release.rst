Release 1.0
===========

A clean clone of commit 788ebac with an empty ``build/``, on the machine's 15 cores:

#. ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the manufacturability rules, the
   clock budgets at SS, TT and FF, the utilization and SLVT report, then sign-off run ``full``
   (39 min 22 s in all). ``--record`` wrote ``runs/signoff.csv``, committed after the run.
#. ``make handoff``, beside the end of ``full`` (10 min 12 s on two threads), then
   ``make scan-check SCAN_STAGE=final`` and ``make xcheck``.
#. ``signoff run signoff/chandalar_rxe.toml --release``, run ``release``.

The layout is the kept trial K of run 14, rebuilt from scratch: the flow gave the same figures
(2,894,174 M6 and M7 shapes off the reserved tracks, setup +16.0 ps and hold +3.2 ps at the end of
the ECO, 70,985 placed cells).

Sign-off
--------

Run ``full`` (check lines without their times, and the items named in the figures below, from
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

  setup/func/SS | 0.023346 ns (at least 0), ing_data[97] to u_datapath.u_ingress.ready_hold[0]$_DFF_P_/D
  hold/shift/FF | 0.004731 ns (at least 0), ing_data[804] to u_datapath.u_ingress.i1_data[804]$_DFF_P_/D
  drop/VSS | 1.4164 % (at most 3), 9.92 mV at _062544_ (246.915, 47.52)
  port_skew/func/SS/clk_core | 0.011801 ns (at most 0.05); 0 of 4053 port registers over
  all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)

Run ``release``, on the same build with the recorded figures (26 min 36 s):

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release figures are those of ``full``. ``runs/signoff.csv`` is the file that ``--record`` wrote
in ``full``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (928adb6)
     - release (788ebac)
   * - setup, func SS
     - +61.0 ps
     - +23.3 ps
   * - hold, FF
     - +12.4 ps
     - +4.7 ps (shift), +5.1 ps (func)
   * - placed cells without taps and fill
     - 87,878
     - 70,985
   * - hold cells
     - 20,120 (23%)
     - 2,765 (3.9%)
   * - cell area
     - 12,620 um2
     - 11,217 um2
   * - power at the ``workload`` run, TT
     - 115.0 mW
     - 110.6 mW (71.7 mW in the memories, an estimate)
   * - static IR drop, worst rail
     - 1.51%
     - 1.42% (9.9 mV, an estimate)
   * - clock insertion, skew, port-register spread at SS (own check)
     - 275.4, 25.8, 13.1 ps
     - 272.1, 26.9, 14.0 ps
   * - global route, gcell edges over the derated capacity
     - 64
     - 35
   * - detailed route violations
     - 0
     - 0

Setup fell from +61 ps to +23 ps because every input's port buffer is now a delay cell; the worst
path runs from ``ing_data[97]`` through the ingress ready decode to ``ready_hold[0]``.

Own checks on the same build
----------------------------

::

  rule check: every rule passed
  pass clock_layers: 1006 clock nets above 919 leaf nets, on M6 and M7 but for pin access
  clock check at slow: every budget met   (insertion 272.1 ps, skew 26.9 ps, port registers 14.0 ps)
  clock check at typical: every budget met
  clock check at fast: every budget met
  pass slvt: 1067 of 70985 cells, 1.5%, at most 35%
  utilization: 55.9% of 30304 um2, 70985 cells and 10 macros
  SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles
  abstract check: every rule passed

The floorplan check (start utilization 48.0% of the frozen core, at most 48.5%) runs in CI on
the same commit.

Global routing
--------------

Global routing ends with 35 gcell edges over the derated capacity, each by one track and each
with free tracks left (``GRT-9010``). 32 of the 35 lie in two gcell columns, at x = 116.3 um (14)
and x = 202.4 to 202.9 um (18), between y = 20 um and 40 um. Both columns hold an M5 strap of the
grid with its via stack down to the rails in every row and the short M6 and M7 wires of the M5 to
M8 stacks, and both lie where the payload band's east-west traffic is densest: the rotate between
P2 and P3, and the crossing under the signal table from the payload to the write port. Padding the
cells round those gcells (run 14) did not change the count, since the demand is wires passing
through. Detailed routing ends with no violation. The cause stays open; moving the straps off
those columns, or thinning the via stacks there, is the next step.
