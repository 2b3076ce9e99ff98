Routed clock: memory load on the ribs and a second balance after routing
========================================================================

The own clock check on the first routed layouts read a mean insertion of 207 ps and 73 ps of skew
at SS, while the router's timer put some branches at 370 ps. The two disagreed because the open
timer dropped the resistance of the trunk, spine and rib nets from the SPEF::

    [WARNING STA-1652] chandalar_rxe.spef line 183090, pin clock_rib_5_south:15 not found.

Each of those nets had the name of its driving instance, and SPEF takes ``name:node`` of such a
net for an instance pin. The nets are now named ``..._output`` (and ``..._gated`` behind gate
copies), and both timers agree within a few ps.

With the resistance read, the ribs were the problem. ``clock_rib_6_north`` carried 101 fF, 75 fF
of it on three memory clock pins, with an 81 ps slew, and the first delay cell behind it took
133 ps. The memories had been hung on the ribs after the branches were balanced on estimated
wires. Every memory now has its own driver on the rib from the start, and the ECO stage measures
the branch ends on the extracted wires and adds delay cells ahead of the gates that end early.

.. list-table::
   :header-rows: 1

   * - routed, SS
     - memories on the ribs
     - memory drivers, ECO balance
   * - ECO delay cells
     - 530 and 24
     - 51 and 34
   * - insertion (mean register arrival)
     - 338.3 ps
     - 264.6 ps
   * - skew (latest less earliest register)
     - 24.8 ps
     - 23.4 ps
   * - port registers from the mean
     - 11.8 ps
     - 10.1 ps
   * - clock-pin slew at TT
     - 38.6 ps
     - 37.3 ps

At FF the same layout has 23.9 ps of skew and 11.8 ps of port-register spread, and at TT 23.5 ps
and 10.8 ps. Sign-off's clocks check read 264.9 ps and 24.3 ps on it (run 04).
