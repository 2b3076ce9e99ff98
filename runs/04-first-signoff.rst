First routed layout and full sign-off
=====================================

Commit 2d056fa's RTL and constraints, with the back-end stages (clock tree, repair, global and
detailed route, ECO, fill, GDS and views) of the flow as committed with this record, were taken to
GDS and run through the whole sign-off command in both modes at SS, TT and FF (run ``full1``).
23 checks passed, 5 failed and the record check had no recorded row yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS, TT, FF)
     - +63.9 ps, +193.1 ps, +249.5 ps
   * - hold slack, func (SS, TT, FF)
     - +9.5 ps, +4.1 ps, +1.2 ps
   * - hold slack, shift (SS, TT, FF)
     - -14.4 ps, -18.6 ps, -20.7 ps
   * - clock insertion, skew, port-register spread (SS)
     - 264.6 ps, 23.4 ps, 10.1 ps (own clock check); sign-off: 264.9 ps and 24.3 ps
   * - clock-pin slew at TT
     - 36.3 ps
   * - placed cells, utilization
     - 77,791 (no taps or fill), 57.6% of 30,310 um2
   * - SLVT share
     - 324 cells, 0.4%
   * - global route overflow
     - 18 tracks on 18 gcell edges, all horizontal at x = 202 um, y = 25 to 37 um (P5 under the
       signal table, the crossing of the plan's review item DR-9); detailed routing cleared them
   * - router violations, DRC, LVS
     - 0; passed (31,015 markers in the 15 rules that stock blocks also break are not judged); passed
   * - manufacturability rules (own check on the routed database)
     - no shape on a reserved M6 or M7 track, 36,743 padded cells clear, 791 non-leaf clock nets on M6 and M7
   * - power at the workload
     - 111.6 mW, 71.7 mW of it in the macros (Liberty and 3 mW each; an estimate)
   * - static IR drop
     - 251.6% on VDD and 259.2% on VSS, against 3%

The failing items, as the report gives them::

    FAIL  structure    fail constant_output: 42 constant outputs not listed under [[allow]]
                       fail unread_input: axi_bresp[0]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_data[840]
    FAIL  slack        fail hold/shift/FF: -0.020748 ns, ing_data[13] to u_datapath.u_ingress.i1_data[13]
    FAIL  ir           fail drop/VDD: 251.6 %, 1.76e+03 mV at u_completion.u_scoreboard.g_window[0]...
    FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns

Diagnosis and what follows:

- The constant outputs are the fixed AXI burst attributes, the upper 12 bits of 52-bit physical
  addresses and the unused atomic opcode bits, and ``axi_bresp[0]`` separates two successes. They
  are listed under ``[[allow]]`` with their reasons.
- In scan shift every port has a minimum delay of 0 ps, and the ingress data registers sit right
  behind their pins with about 265 ps of clock insertion, so the data arrives before the hold edge.
  The flow repairs hold against the functional constraints only, where the minimum input delay is
  20 ps. The next layout repairs hold with both modes loaded.
- Timing repair removed one port buffer (``ing_data[840]``). The next layout restores port buffers
  after repair.
- The drop is a grid fault, not a current problem: the macros' M4 supply pins have no M5 straps
  over them, so the macro grid's M4-to-M5 connection joins nothing and each macro hangs on a far
  path, and the M5-to-M8 stacks between reserved tracks are single cuts. The next grid puts M5
  straps over the macros and via arrays in the stacks.
- The scan ports have no functional-mode budget in the specification's limits; they stand in the
  pending list with that reason.

Not run: the ECO stage had nothing to fix in this layout, and no timing model was checked at a
parent level.
