Power grid rebuilt, second full sign-off run
============================================

Run ``full2``: commit e07acb9 (RTL of d947108, the new power grid), taken through every stage to
GDS and the hand-off views, then the whole sign-off command in both modes at SS, TT and FF.
24 checks passed; ir and electrical failed only because their pending rows had nothing left to
cover; slack, sdc and record stayed open.

Cause of the old drop
---------------------

A probe of the floorplan database of run 04 counted the supply shapes by layer. The M5-to-M8
connection had made 42 single-cut stacks per net, all along one row near the south edge (an M8
stub at y = 6.5 um); none stood at the real M8 straps, because the grid generator could not put
its stack between the reserved M6 and M7 tracks there. Every cell and memory was fed along up to
120 um of 0.12 um M5 (3.9 ohm/um at sign-off's 0.463 ohm/sq), which gave the 254% that sign-off
read again on that layout (``--only ir``, VDD 254.1%, VSS 261.6%).

The new grid
------------

- M8 straps of 1.52 um every 5.12 um per net (1.04 um apart, the spacing that wide M8 needs).
- Each memory gets its own M5 straps of 0.216 um, 1.28 um apart per net and 1 um clear of its
  edges, over its M4 supply pins (a grid per instance).
- At each crossing of an M5 and an M8 strap of one net, a stack of minimum-width wires on the free
  M6 and M7 tracks next to the reserved ones: two M7 wires 0.96 um long with 12 V7 cuts each, and
  up to six M6 wires from the M5 strap to both M7 wires, each with one V5 cut (two on a memory
  strap) and two V6 cuts. 2,762 stacks in all.
- A first version with 0.16 um square pads broke M6 and M7 spacing to the reserved-track
  blockages (wide metal needs 72 nm; 16,572 markers from the router's checker on the floorplan
  database). The wire version has none.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 grid
     - new grid (``full2``)
   * - static drop, VDD
     - 254.1% (1,780 mV)
     - 1.43% (10.0 mV)
   * - static drop, VSS
     - 261.6%
     - 1.45% (10.2 mV), worst at the east core edge, beyond the last M5 strap
   * - power at the workload (estimate: typical-only memory views)
     - 111.6 mW
     - 113.5 mW, 71.7 mW of it in the memories
   * - global route
     - 5 gcell edges over the derated capacity
     - 64 gcell edges over the derated capacity, none short of tracks; detailed route clean
   * - setup, func SS
     - +44.4 ps (run 09)
     - +63.4 ps
   * - hold, func SS / TT / FF
     - +10.2 / +6.7 / +4.1 ps (run 09)
     - +12.2 / +7.7 / +4.5 ps
   * - hold, shift SS / TT / FF
     - +10.2 / +6.7 / +4.1 ps (run 09)
     - +12.2 / +4.2 / **-1.3 ps**
   * - DRC, LVS, routing
     - passed
     - passed (0 router violations)

Misses and what follows
-----------------------

- Scan-shift hold at FF: -1.3 ps on four west inputs (``ing_data[394]`` the worst). The ECO stage
  had repaired hold to 0 ps with the flow's extraction, and sign-off read 5.5 ps less. The ECO
  stage now repairs to a 15 ps margin.
- The manufacturability rules failed on this layout: one clock net above the leaf level
  (``clknet_0_u_datapath_u_payload_u_gate_p2_u_cell_copy4_gated``) dropped to M4 and M5 for
  0.12 um, 9 um from its nearest pin, where M6 was crowded. The ECO stage now finds such nets and
  routes them again.
- The scan ports' functional-mode budgets, loads and drivers stay open as before (the limits give
  none), and the record waits for a run that passes.
