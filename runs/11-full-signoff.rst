Full sign-off run with every layout check passing
=================================================

Run ``full3``: commit 928adb6 (RTL of d947108), built from a clean flow folder to GDS and the
hand-off views by ``make final`` with 8 threads, then the whole sign-off command in both modes at
SS, TT and FF, with ``--record`` (it wrote ``runs/signoff.csv``). 27 checks passed. ``sdc`` stayed
open on its pending rows (the limits give the scan ports no functional-mode budget, load or
driver, and ``clk_core`` no functional-mode driver), and ``record`` failed only because its
pending row had nothing left to cover; that row is removed with this record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS, TT, FF)
     - +61.0 ps, +184.0 ps, +233.2 ps
   * - setup slack, shift (SS)
     - +7.47 ns
   * - hold slack, func and shift (SS, TT, FF)
     - +29.7 ps, +20.0 ps, +12.4 ps in both modes
   * - clocks (sign-off)
     - insertion 276.0 ps, skew 25.6 ps, port-register skew 11.8 ps, slew 37.7 ps
   * - static IR drop (worst rail)
     - 1.51% (10.6 mV) against 3%
   * - power at the workload (estimate: typical-only memory views)
     - 115.0 mW, 71.7 mW of it in the memories
   * - placed cells, utilization
     - 87,878 cells, 60.5% of the core
   * - routing, DRC, LVS
     - 0 router violations, DRC and LVS passed
   * - coverage, mutants
     - 100% lines, 98.9% branches; 90% of mutants, 95% of control mutants

The own checks on the same build (``make rules-check clock-check design-report``,
``make scan-check SCAN_STAGE=final``, ``make xcheck``) all passed: no shape on a reserved track,
36,364 padded cells clear, 1,011 clock nets above the leaf level on M6 and M7 but for pin access;
insertion 275.4 ps, skew 25.8 ps and port-register spread 13.1 ps at SS; clock-pin slew 39.5 ps
at TT; SLVT 2.0% of cells; 33,280 bits through the 16 chains of the routed netlist.

Hold repair margin
------------------

The ECO stage repaired hold to 15 ps (the flow read +12.9 ps after it) and sign-off read +12.4 ps
at FF, against -1.3 ps in run 10 with no margin. The margin costs cells: the layout holds 20,120
hold buffers, whose chains end on 7,642 scan inputs and 3,768 data inputs (a probe of the routed
database). A variant that kept the ECO margin at 5 ps and gave only the input ports 10 ps more
(their least delay lowered to -10 ps before each hold repair) inserted 2,410 buffers in the ECO
instead of 8,183, but left one clock net above the leaf level on M4 for 0.12 um that four more
routing rounds did not clear, so it failed the clock-layer rule and was not kept. Reordering the
chains by clock branch after the tree, which would remove most of the scan hold buffers, is not
done.

Excerpt of the report (``build/signoff/full3``, notes left out)::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  ir           2 of 2 items passed, 634 s
    PASS  drc          3 of 3 items passed, 798 s
    OPEN  sdc          16 of 20 items passed, 1468 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row chandalar_rxe:record: remove the row
    SIGNOFF FAIL chandalar_rxe (not signed off): 27 passed; failed: record; open: sdc;
    not applicable: frozen, antenna, rebuilt, levels, faults

Repeated on commit 15d43d4 (same flow scripts, the new bench case, the record row removed) as
run ``full4``: the same layout figures, ``record`` passed against ``runs/signoff.csv``, and the
verdict was::

    SIGNOFF OPEN chandalar_rxe (not signed off): 28 passed; open: sdc;
    not applicable: frozen, antenna, rebuilt, levels, faults
