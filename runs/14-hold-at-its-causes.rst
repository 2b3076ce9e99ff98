Hold repaired at its causes
===========================

Trial layouts to GDS in separate flow folders, each from synthesis, on the flow of commit
a982e64 with the changes named in each row; the kept set landed as d0591ec (B to J) and
788ebac (K). Figures are the
flow's own unless marked. The starting point is the layout of run 11: 20,120 hold buffers in
87,878 placed cells (23%).

Cause
-----

Run 13 put the hold buffers of run 11 in classes. Two causes stood out. First, the chains were
stitched by location alone, so 7,228 chain ends were fed from a register behind another clock
gate, and such a pair shares only the trunk, the spine and the rib: 5% OCV on the rest of the
two clock paths (about 100 ps at FF) opens about 10 ps between launch and capture before any skew.
Second, hold was repaired three times, on placement estimates (5 ps margin), on global routes
(5 ps) and on the routed layout (15 ps), and no buffer was ever taken out again; about 7,700 ends
kept their chains only for the margin. A report of one such path on the routed layout reads:

::

  clkbuf_leaf_17_..._u_gate_p4_u_cell_copy1_gated/Y   150.9   (launch, early)
  p4_lanes[344]/QN   186.9    _060699_/Y   201.8    hold8117/Y   217.6    hold8118/Y   227.5
  clkbuf_leaf_12__017117_/Y                            188.3   (capture, late)
  clock uncertainty 8.0   clock reconvergence pessimism -6.2   library hold time 6.9
  slack 29.1 (MET)

Without the two buffers the path meets hold by about 4 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change on top of the previous kept trial
     - hold buffers / placed cells
     - hold after the ECO
     - kept
   * - B
     - chains stitched again after the tree, one leaf net after another (runs of one leaf net
       10,271 to 1,324); no hold repair at the tree; global-route hold margin 2 ps, ECO 3 ps;
       HB1 to HB4 freed for hold repair
     - 6,410 / 74,228
     - +3.1 ps
     - yes
   * - C
     - B without the delay cells
     - 6,737 / 74,516
     - +3.2 ps
     - no
   * - D
     - no hold repair on global routes; the ECO repairs hold once on the routed wires (2,221
       ends at -34.1 ps before it)
     - 5,053 / 72,865
     - +8.2 ps; sign-off +6.0 ps at FF (``slack`` only, run ``slack_d``)
     - yes
   * - E
     - branches balanced on the fast corner's early arrival
     - 4,658 / 72,489
     - +7.6 ps, but the slow corner's skew rose to 58 ps at one chain head (-54.3 ps before
       the ECO)
     - no
   * - G
     - branches balanced on the mean of the slow corner's late and the fast corner's early
       arrival
     - 4,933 / 72,769
     - +7.8 ps
     - yes
   * - H
     - ECO margin 1 ps and inputs 5 ps more; M3 to M5 blocked round a clock net that keeps a
       detour below M6
     - 4,562 / 72,398
     - +5.0 ps
     - yes
   * - I
     - the 3,272 buffers of timing-driven placement removed before the port buffers
     - 5,128 / 72,863
     - +4.8 ps
     - no
   * - J
     - hold repair from HB2 to HB4 only, with BUFx2 to BUFx4 barred while it runs
     - 4,224 / 72,060
     - +6.2 ps
     - yes
   * - K
     - HB2xp67 as the port buffer of every input in place of BUFx3
     - 2,765 / 70,985
     - +3.2 ps; sign-off +4.7 ps, setup +23.3 ps (``slack`` and ``electrical``, run ``se_k``)
     - yes

Sign-off read the layout of trial D 3 ps above the flow (hold +6.0 ps at FF in both modes, setup
+41.3 ps, against the flow's +40.8 ps), so the flow's extraction of the routed layout agrees with
sign-off's to a few ps, and the ECO margin went from 15 to 1 ps. Trial I shows that the buffers of
timing-driven placement are not free to take out: 2,531 of them sit on paths with over 150 ps of
setup slack, but they also delay short input paths, and without them the repairs put back 888
load and slew buffers and 1,596 more hold buffers, so the layout had more cells, not fewer.

Trial J (clock and rules checks on the flow folder):

::

  pass clock_layers: 999 clock nets above 928 leaf nets, on M6 and M7 but for pin access
  pass skew: 27.8 ps, at most 50 ps at slow; latest less earliest register
  pass skew: 18.3 ps, at most 50 ps at fast; latest less earliest register
  utilization: 56.3% of 30304 um2, 72050 cells and 10 macros

What remains in trial K
-----------------------

``make -j2 hold-classes`` on trial K (FF, both modes). An end needs its chain when its slack less
the chain's delay is below 0 ps, and keeps it for the margin when that figure lies under the ECO's
1 ps; the estimate leaves out the load of the chain.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - ends
     - ends that need the chain in func / shift / both / margin / neither
     - cause
   * - input ports, behind the delay cell of the port
     - 1,376
     - 1,353
     - 0 / 947 / 247 / 30 / 129
     - scan shift gives every input a least delay of 0 ps against the mean register clock; with
       8 ps uncertainty, the hold time and 5% OCV on the capture branch, a port path needs 15 to
       40 ps, and the port's delay cell gives part of it
   * - functional data between clock-gate branches
     - 804
     - 785
     - 0 / 0 / 60 / 31 / 694
     - OCV on the branches below the ribs, which these paths do not share
   * - scan links between leaf nets
     - 561
     - 546
     - 0 / 0 / 248 / 37 / 261
     - the 1,324 runs of one leaf net meet at as many links between branches (median skew 30 ps
       at FF, 6.2 ps of it credited back as common path)
   * - output ports
     - 24
     - 22
     - 0 / 0 / 0 / 0 / 22
     - none found; the chains come from the repair's hold pass inside setup repair

By this estimate 1,106 ends would meet hold by 1 ps without their cell. The repair keeps slack in
hand at ends that meet hold narrowly, and the estimate leaves out the wire and load that a
removed cell would change, so these cells were not taken out. Left untried: a hold repair that
pads only the ends that miss, and chains ordered so that neighbouring runs of one leaf net share
a clock gate.

A full sign-off run on trial J (``full_j``, flow folder ``build/flow_j``) passed 28 checks, with
setup +62.4 ps and hold +4.7 ps; only ``record`` failed, because the figures had moved from those of
run 11 (cell area 11,339 um2 against 12,620, power 110.9 mW against 115).

Only trials D (``slack`` alone) and J (in full) had a sign-off run. Global routing still ends
with 27 to 32 gcell edges over the derated capacity in every trial, one track each and all with
free tracks, in two columns of power-grid vias (x = 116.5 um and 202.9 um, see the release
record); detailed routing is clean in every trial.
