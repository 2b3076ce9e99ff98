Scan chains grouped by clock gate (not kept)
============================================

Trial on commit 1c9bb16's flow in a second flow folder, to GDS; no sign-off run. The layout of
run 11 carries 20,120 hold buffers, and the chains of 7,642 of them end on a scan input: the
stitch orders each chain by location only, so neighbouring registers behind different clock gates
follow each other, and the skew between their branches has to be made up by delay.

The trial kept the stripes and their serpentine order but, within each chain, put the registers
behind one clock gate together, in the order in which the path first meets their gate.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing)
     - run 11
     - grouped by clock gate
   * - hold buffers in the layout
     - 20,120
     - 11,659
   * - of which end on a scan input
     - 7,642
     - 2,850
   * - hold buffers the ECO stage inserted
     - 8,183
     - 4,085
   * - setup after the ECO, func SS
     - +59.2 ps
     - +47.5 ps
   * - hold after the ECO
     - +12.9 ps
     - +7.4 ps
   * - clock nets above the leaf level off M6 and M7
     - 0
     - 1

One clock net (``clknet_0__017075_``, 60 um along y = 72.4 um under the west macro pair) dropped to
M4 and M5 for a few tenths of a micron among the ingress data registers, where M6 and M7 are
full of the ingress bus. Routing it again alone, and then together with the 1,021 nets of every
cell within 5 um of each point where it left its layers, gave the same detour, as did routing it with the
96 nets that had M6 or M7 wire within 2 um of those points, so the layout fails the clock-layer
rule. The change was not kept. A chain order that follows the clock tree
needs the clock net's layers to be kept free first, for example by routing the clock nets above
the leaf level ahead of the signal nets.
