First placement at 1.0 GHz
==========================

Commit d564073, ``WINDOW_BITS`` 64, the flow through detailed placement with scan flops swapped
and sixteen chains stitched, timed at SS with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 243.2 x 121.5 um (2:1), 48.0% starting utilization
   * - placed cells
     - 67,416 with taps; 54.1% utilization
   * - global placement overflow
     - 0.099 at the end
   * - WNS, TNS
     - -74.6 ps, -270 ps
   * - floorplan check
     - every rule passed (10 macros in one row, pins 1,028 west, 1,433 east, 36 north)

The worst paths start at the east-edge ``axi_awready`` and the west-edge ingress header bits::

    path    -74.6 ps  14 levels  axi_awready -> u_datapath.u_write_issue.aw_credit[2]
    path    -67.0 ps  14 levels  axi_awready -> u_datapath.u_write_issue.aw_credit[1]
    path    -40.6 ps  18 levels  ing_data[48] -> u_datapath.u_ingress.ing_ready
    path    -26.9 ps  17 levels  ing_data[48] -> u_datapath.u_ingress.ready_hold[0]

Both are port budgets that leave 470 ps and 570 ps inside the block. The AW handshake feeds a
chain of three small adders (queue count, then the W credit count) that synthesis maps to full
adders, and the ready decode from the header bits computes its page, 4 KiB and line carries
with adder chains. The fix is in the RTL: the late inputs only select between values computed
ahead from registers, and the carries are computed by parallel prefix. The result is in the
next record.
