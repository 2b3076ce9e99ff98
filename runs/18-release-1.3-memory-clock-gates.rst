Release 1.3: memory clock gates
===============================

Release 1.3 puts a clock gate in front of every memory clock pin. Release 1.2's change is now
part of ``rtl/`` and ``tb/``, and its ECO has left the tree (``eco/README.rst``). The bench is
release 1.2's, locked. The specification's 'Memory clock gates' and 'Derived sizes and margins'
give the design and the power budget, and doc/design_review.rst rows R4-1 to R4-11 the review.

Accesses and the expected saving
--------------------------------

``make access-counts`` ran the ``workload`` bench run on the RTL with the access monitor. The run
lasts 6,211 cycles, 6,192 of them after reset, and every gated clock edge matched its enable:

::

  access ...u_translate.u_key_base   1rw  cycles=422 reads=160 writes=262 both=0
  access ...u_translate.u_key_end    1rw  cycles=422 reads=160 writes=262 both=0
  access ...u_translate.u_page_way0  1rw  cycles=451 reads=160 writes=291 both=0
  access ...u_translate.u_page_way1  1rw  cycles=451 reads=160 writes=291 both=0
  access ...u_signal.u_table         1rw  cycles=320 reads=160 writes=160 both=0
  access ...u_scoreboard.u_tags      1r1w cycles=318 reads=160 writes=160 both=2
  access ...u_scoreboard.u_heads     1r1w cycles=762 reads=336 writes=435 both=9
  access ...g_window[0].u_window     1r1w cycles=762 reads=336 writes=435 both=9
  access ...g_window[1].u_window     1r1w cycles=762 reads=336 writes=435 both=9
  access ...u_signal.u_pending       1r1w cycles=744 reads=336 writes=419 both=11
  access total cycles=6192 edges=6211

The fifteen clock pins see 5,454 edges in 93,165 pin-cycles. At 2.69 pJ a clocked cycle that is
37.99 mW saved, and 72.8 mW expected from release 1.2's 110.82 mW. The sign-off goal was set at
75 mW before the first layout run.

Layout
------

The clock tree stage found 67 register gates and 15 memory gates on ``clk_core``, checked the 15
against the memories' clock pins in Liberty, resized each memory gate to ``ICGx4_ASAP7_75t_L``
and placed it in the channel beside its pin, at the pin's height, on the nearest rib. The
memory drivers of release 1.2 left the tree. Places (um, the pin's):

.. list-table::
   :header-rows: 1

   * - memory
     - gates
     - at
     - delay cells ahead
     - clock at the pins, SS estimate
   * - key base, key end
     - 1 each
     - (48.90, 123.85), (58.93, 123.85)
     - 2, 3
     - 247.3, 263.3 ps
   * - page way 0, way 1
     - 1 each
     - (93.44, 123.85), (103.48, 123.85)
     - 3, 3
     - 259.0, 256.4 ps
   * - signal table
     - 1
     - (202.12, 123.76)
     - 2
     - 248.0 ps
   * - write tags
     - read, write
     - (136.50, 121.93), (136.50, 121.84)
     - 2, shared
     - 248.6, 249.0 ps
   * - heads
     - read, write
     - (174.32, 122.41), (174.32, 122.27)
     - 2, shared
     - 257.7, 257.7 ps
   * - window 0, window 1
     - read, write
     - (146.53, 122.41), (164.29, 122.41); write 0.14 um below
     - 2 each, shared
     - 252.3, 263.3 ps
   * - pending
     - read, write
     - (192.08, 122.41), (192.08, 122.27)
     - 2, shared
     - 259.2, 259.1 ps

The registers' mean arrival was 292.5 ps after the tree, so the memories' target was 252.5 ps.
Global route ended with no gcell edge over capacity (the tightest area at 118%), and routing with
no router violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs/17, run ``eco``)
     - release 1.3
   * - power at the ``workload`` run, TT
     - 110.82 mW
     - 73.04 mW (goal 75 mW)
   * - of it: memories (30 mW added for IR and power)
     - 71.65 mW
     - 33.71 mW
   * - of it: clock power, as sign-off counts it
     - n/a
     - 7.68 mW
   * - setup, func SS
     - +45.8 ps
     - +10.1 ps
   * - hold, FF (both modes)
     - +0.8 ps
     - +1.8 ps
   * - flow's worst setup and hold after the ECO stage
     - +43.1 ps, +3.7 ps
     - +13.7 ps, +3.6 ps
   * - clock insertion, skew, port-register spread (SS, own check)
     - 275.5, 25.3, 8.4 ps
     - 283.1, 29.5, 12.2 ps
   * - write less read clock of two-port memories (own check)
     - one net
     - -1.5 to 1.0 ps (SS), -1.2 to 0.5 (TT), -1.0 to 0.2 (FF)
   * - static IR drop, worst rail
     - 1.80% (VSS)
     - 1.74% (12.2 mV)
   * - placed cells without taps and fill
     - 69,342
     - 69,083
   * - wire length
     - 780,510 um
     - 784,205 um

Power by group (``flow/power_groups.py``; release 1.2's column is release 1.1's breakdown, which
drew the same 110.82 mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - memories
     - 71.65
     - 33.71
   * - registers
     - 20.76
     - 21.03
   * - clock tree
     - 7.64 (2,039 cells)
     - 7.68 (2,123 cells)
   * - other logic
     - 7.58
     - 7.38
   * - port buffers
     - 1.82
     - 1.79
   * - setup and design repair
     - 1.15
     - 1.31
   * - hold cells
     - 0.21 (1,453 cells)
     - 0.14 (1,293 cells)
   * - total
     - 110.82
     - 73.04

The measured saving is 37.78 mW against 37.99 mW expected. The memories fell by 37.94 mW, and
the clock tree stayed within 0.04 mW. It gained the 15 gates, lost the 10 memory drivers and has
79 more buffers and delay cells.

Register groups
---------------

``flow/register_power.py`` ranks the register groups by their power in ``power/instances.tsv``,
and ``make register-holds`` counts the cycles in which each keeps its whole word:

::

  register group                     bits     mW  clocked  bit changes  word held
  u_payload.p3_lanes                 1152  3.186    1.000        0.389     826 of 6192
  u_payload.p2_lanes                 1152  3.145    1.000        0.389     826 of 6192
  u_payload.p4_lanes                 1152  2.455    1.000        0.389     826 of 6192
  u_payload.p5_data                  1024  2.451    1.000        0.430     809 of 6192
  u_ingress.i1_data                  1024  2.178    1.000        0.431     828 of 6192

Each of the five is clocked in every cycle, since its gate opens on ``advance`` or ``i1_free``,
which the workload holds high, and each bit changes in about 40% of the cycles, since the payload
is random. The whole word holds in 13% of the cycles, under the half that a gate needs, so none
takes a gate. The next three groups (``axi_wdata``, ``carry_data``, ``skid_data`` of the W path,
1.8 to 1.9 mW) are clocked in 83 to 87% of the cycles and hold their word in 0.4 to 3.2% of the
clocked ones. No register gate was added, and the RTL froze at commit ffcf8ed.

Release
-------

From a clean clone of commit 3aa5756 with an empty ``build/``: ``make signoff
SIGNOFF_ARGS=--record`` (68 min 18 s, with ``make handoff`` beside it from the end of the final
stage), ``make handoff`` (17 min 16 s) and ``signoff run signoff/chandalar_rxe.toml --release``.
The project's own checks ran first in ``make signoff``:

::

  rule check: every rule passed
  pass memory_ports: within -2 to 10 ps at slow; write less read clock -1.5 to 1.0 ps over 5 memories
  clock check at slow, typical, fast: every budget met
  utilization: 55.8% of 30304 um2, 69083 cells and 10 macros
  pass slvt: 763 of 69083 cells, 1.1%, at most 35%
  SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles

The sign-off run ``full`` followed:

::

  PASS  goals        6 of 6 items passed, 0 s
          note: macro_power_mw = 33.714, with no bound
          note: clock_power_mw = 7.6757, with no bound
  figures: ... power_mw=73.04 period_ns=1 setup_slack_ns=0.010102 hold_slack_ns=0.001813 ...
  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv``. ``make handoff`` passed the rules
and abstract checks, found no arc more than 0.17 ps optimistic (``evt_psn[21]``, early, SS) and
found its planted fault 4.58 ps optimistic. The abstract LEF is byte for byte release 1.2's.

The release run ``release`` (43 min 32 s, on the same build with the recorded figures):

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS chandalar_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on a clean clone of dfbdfbf (the release commit with the tools notes) printed "5 passed, 0
failed" in 12 min 46 s.

What failed on the way
----------------------

- The clock tree stage first counted the memories' clock pins with ``all_registers
  -clock_pins``, which found 10: the two-port memories' ``wclk`` is a clock in Liberty but no
  register clock. The stage now reads each memory pin's ``is_clock``.
- The clock check's first loop over all cells stopped on cells without a Liberty view (fill and
  taps); it now takes the memories from the database.
- The GDS merge read the hand-off's abstract of the block, left beside the DEF by an earlier
  build, as a second definition of the top cell. It now reads only the LEFs it is given.
- ``make handoff`` failed its planted-fault case: with the new layout only 0.23 fF lies behind
  ``axi_awid[3]``, so the model without it was not 1 ps optimistic. The planted fault now lowers
  that port's clock-to-output tables by 5 ps (found 4.58 ps optimistic at SS).
- Setup at SS fell from +45.8 to +10.1 ps. The worst path is ``ing_data[55]`` to ``ing_ready``,
  which now carries a hold cell (``HB2xp67``, 64.7 ps) behind its port's delay cell. The routed
  branches ended 192.7 to 241.1 ps apart before the ECO stage balanced them (209.6 to 234.1 ps in
  release 1.2), and the ECO stage then padded 1,394 hold ends, the ingress inputs among them,
  which share their first cells with this setup path. The target (setup met) holds, and no
  further run was made to win the margin back.

Not checked
-----------

- No timed simulation of a read and a write of one row in one cycle on the routed netlist. The
  order of the two clocks rests on the clock check's bound (write no more than 2 ps before read),
  and the kit's models have no arc between the two pins.
- Power at corners other than TT, and power in scan shift.
- Register groups beyond the five largest were not judged for a gate of their own, but the three
  that follow are listed above.
