Clock tree: gates at their registers, copies for wide groups, balanced branches
===============================================================================

The first tree followed the plan's structure as drawn: one buffer at the clock pin, a trunk on M7
to a buffer at the core centre, a spine on M6 to eight rib buffers, and the clock gates on the
nearest rib, with the tree builder making only the gated leaf nets. It missed the insertion
budget by far and was not balanced.

- Placement had left all 64 clock gates near the clock port, since their clock net was one star
  from the north edge. Rib 3 carried 33 gates and ribs 0, 6 and 7 none, and every gated branch
  started up to 80 um from its registers.
- The tree builder balances each listed net alone, so the gated branches ended anywhere from
  89 ps (one register) to 348 ps (a queue payload group of 150 registers spread over 130 um).

The fixes, in the order they were made:

1. Every gate is moved to the centroid of its registers before the tree is built.
2. The spine has one driver for each half, next to the trunk buffer, and each rib is two nets
   (north and south of the spine), so no driver carries more than a quarter of the core height.
3. A gate whose registers span more than 100 um (half perimeter) gets a copy for each group,
   split at the median of the longer side. 100 copies were made for 67 gates. The latest branch
   fell from 349 ps to 285 ps and the median from 250 ps to 228 ps.
4. After the tree builder, gates whose branches end early get BUFx2 delay cells ahead of them,
   in up to three rounds that measure what a cell adds, until all branches end within 6 ps of
   the target.
5. Every memory gets a BUFx6f driver beside its clock pins, hung on its rib before balancing.
   Each memory clock pin loads 25 fF, as much as twenty registers (run 08).

Placement estimates at SS, late arrival:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - final tree
   * - register clock arrival
     - 88.7 to 347.8 ps
     - 271.4 to 297.6 ps by branch
   * - clock gate inputs
     - 125 to 164 ps
     - balanced with 476 delay cells
   * - hold buffers of the tree stage
     - 9,823
     - 10,390, with the inputs at their shift-mode hold (run 09)

Most hold repair is on scan paths (4,005 of the first 5,000 hold endpoints were scan inputs).
The chains are stitched by location before the tree, so neighbours in a chain often sit on
different branches, and the scan input has an unconditional hold arc.

Not done: the chains are not reordered by branch after the tree, which would save most of
these hold buffers.
