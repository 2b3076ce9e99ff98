Port paths closed in the RTL
============================

Run 02 missed the placed target (WNS -74.6 ps) on two groups of port paths: ``axi_awready`` into
the AW queue and W credit counters, and the ingress header bits into the ready register. The
fix was made in the RTL, since both were adder chains behind a late input.

- The AW queue's count, its not-empty flag, the slot contents and the room test are computed for
  both values of ``axi_awready``, which then only selects. The W head and skid state are computed
  the same way for ``axi_wready``, and the credit for all four combinations, chosen by a 4:1 mux.
- The ingress decode computes the 4 KiB split, the page crossing and the line-completion carry
  by parallel prefix, and the ready register's next value takes the header-decode term last.

Measured on commit ba95647 with only the two files changed, through detailed placement at SS
with ideal clocks:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - ``axi_awready`` to ``aw_credit[2]``
     - -74.6 ps, 14 levels
     - not among the ten worst
   * - ``ing_data[48]`` to ``ing_ready``
     - -40.6 ps, 18 levels
     - +79.3 ps, 15 levels
   * - ``axi_awready`` to ``aw_slot``
     - -11.5 ps
     - +63.9 ps, 8 levels
   * - WNS, TNS
     - -74.6 ps, -270 ps
     - +46.3 ps, 0

The worst paths are then inside the completion group (``u_scoreboard.s6_conn`` to the signal
unit's overflow-queue push, +46.3 ps). The bench gave the same results before and after, and a
lock-step simulation of the old and new modules over about eight million random cycles found no
difference at their ports. Clock tree and routing were not run.
