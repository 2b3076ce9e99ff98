Scan-shift hold at the inputs and the kept port buffers
=======================================================

Sign-off on the layout of run 08 (run 04 and a timing-only rerun) failed two items::

    fail hold/shift/FF: -0.020748 ns (at least 0), ing_data[13] to u_datapath.u_ingress.i1_data[13]$_DFF_P_/D;
         1273 of 33882 endpoints miss, by 11.22 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_data[840]

The stages time the functional mode alone, where every input has a least delay of 20 ps. In scan
shift it is 0 ps, and the ingress registers sit right behind the west pins. Before every hold
repair (tree, global route and ECO stages) the inputs now take the shift mode's least delay, so
hold is repaired against the stricter of the two modes. Setup is unaffected, since shift runs at
10 ns.

Setup repair had removed the port buffer of ``ing_data[840]`` and driven the logic from the pin.
The clock tree stage now marks the 2,493 buffers that stand alone on a port net as not to be
touched, so no later repair removes them.

Sign-off ``--only slack,electrical,clocks`` on the new layout (build/signoff/slack):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func SS
     - +63.9 ps
     - +44.4 ps
   * - hold, func SS, TT, FF
     - +9.5, +4.1, +1.2 ps
     - +10.2, +6.7, +4.1 ps
   * - hold, shift SS, TT, FF
     - -14.4, -18.6, -20.7 ps
     - +10.2, +6.7, +4.1 ps
   * - ports without a buffer
     - 1
     - 0
   * - clock latency, skew, port skew, slew (sign-off)
     - 264.9 ps, 24.3 ps, not recorded, 36.3 ps
     - 273.5 ps, 24.6 ps, 13.2 ps, 35.5 ps

The only items still failing are the pending rows for these two misses, which sign-off asks to
remove. The RTL had changed between the two layouts (81,701 cells against 77,791), so the setup
figures are not a like-for-like comparison. Global routing ended with 5 tracks over the derated
capacity on 5 gcell edges at the signal table's south-west corner, with no edge short of tracks,
and detailed routing left no violation.

The stage scripts were tidied after this layout (a shared route hook, the clock-gate pattern in the
settings, no inverters in the tree cells), and the layout of the committed scripts has not been run
through sign-off yet.
