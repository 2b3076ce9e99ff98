Hold buffers by class and placed cells by origin
================================================

Reports only, on the hand-off views of a routed build of the run 11 flow (87,878 cells and 20,120
hold buffers, as in run 11). ``make -j2 hold-classes`` times the layout at FF with the extracted
parasitics, once in each mode, in two one-thread sessions side by side that took 9 and 10 minutes.
``make cell-breakdown`` reads it at SS in the functional mode in under 1.5 minutes. Both ran in
plain OpenROAD 26Q2 from the DEF. Nothing in the layout was changed, and sign-off was not run.

Hold buffers
------------

Each chain of hold buffers is followed to the pins it ends on, and each end is put in a class by
the path with the least hold slack through it. A buffer whose chain branches to ends of two
classes is counted as other. An end needs its chain in a mode when its slack less the chain's own
cell delay is below 0 ps. It needs it for the margin alone when that figure lies between 0 and the
ECO stage's 15 ps. This ignores the load that the chain adds, so those counts are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - ends
     - buffers an end (max)
     - hold at FF, worst and median, func / shift (ps)
     - ends that need the chain in func / shift / both / for the margin / not at all
   * - scan data within one clock branch
     - 891
     - 891
     - 1.00 (1)
     - 19.0, 25.7 / 19.0, 25.7
     - 0 / 0 / 0 / 884 / 7
   * - scan data across clock-gate branches
     - 11,281
     - 7,228
     - 1.68 (5)
     - 14.9, 24.6 / 14.9, 24.6
     - 0 / 0 / 2,391 / 4,584 / 253
   * - functional data
     - 3,121
     - 2,638
     - 1.25 (3)
     - 15.5, 30.2 / 15.5, 30.2
     - 0 / 0 / 52 / 1,342 / 1,244
   * - input ports
     - 4,738
     - 2,694
     - 1.95 (6)
     - 28.1, 41.7 / 7.3, 20.4
     - 0 / 1,584 / 176 / 886 / 48
   * - other (chains shared by two classes)
     - 89
     - 0
     -
     -
     -

Of the scan ends across branches, 6,408 sit behind two different clock gates and 820 behind two
copies of one gate. No scan pair has one register gated and the other free. The functional ends
are 2,504 register D pins and 134 memory inputs. Of the input ends, 2,674 are D pins and 20 are
chain heads behind ``scan_in``.

The timer checks hold at SI in the functional mode too, because holding ``scan_en`` at 0 does not
switch off the SI check of the scan flop. The stages time the functional mode alone, and they
repaired the scan data there. Both modes use one clock tree, so the scan ends have the same hold
slack in each. Of the 1,760 input ends that need their chain, 1,584 need it in shift alone, where
every input has a least delay of 0 ps against 20 ps in the functional mode (see run 09).

About 7,700 of the 13,451 ends keep their chain only for the 15 ps margin, and about 1,550 would
meet 15 ps without it on the final parasitics. Buffers of the second group were inserted both in
the clock tree stage and after it, and what changed their paths since has not been traced.

Medians over the scan ends, shift mode at FF (ps). The last but one column is the delay that the
path from QN to SI must add for a slack of 0, which is the skew plus the library hold time and the
8 ps uncertainty, less the pessimism removed and the clock to QN delay.

.. list-table::
   :header-rows: 1

   * - class
     - launch clock
     - clock to QN
     - capture clock
     - skew
     - hold time (SDFH, SI)
     - pessimism removed
     - QN to SI needed
     - chain delay
   * - within one branch
     - 159.8
     - 31.2
     - 189.1
     - 29.7
     - 6.9
     - 25.1
     - -12.7
     - 12.5
   * - across branches
     - 158.0
     - 32.0
     - 187.0
     - 28.9
     - 6.3
     - 14.2
     - -2.0
     - 22.1

Within one branch most of the skew lies on the common clock path, so a typical pair needs no delay
at 0 ps and one buffer for the 15 ps margin. Across branches the common path is shorter, and a
typical pair needs about 13 ps for the margin, which takes one or two buffers.

In this OpenROAD build, holding ``scan_en`` at 1 by case analysis lets only the falling clock edge
through the clock gates, so no register has a clock and nothing is timed. The shift constraints
are therefore read without that line, and ``scan_en`` is timed like any other input. The SI and D
checks are unaffected by this, since the clock gates pass the clock either way.

Placed cells
------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - core
   * - logic from synthesis, resized cells included
     - 59,973
     - 10,118.1
     - 33.39%
   * - port buffers
     - 2,396
     - 209.6
     - 0.69%
   * - clock tree buffers
     - 1,050
     - 217.4
     - 0.72%
   * - clock gates from synthesis
     - 67
     - 17.6
     - 0.06%
   * - copies of clock gates
     - 111
     - 29.1
     - 0.10%
   * - clock delay cells
     - 710
     - 51.8
     - 0.17%
   * - setup and design repair cells
     - 3,295
     - 348.9
     - 1.15%
   * - hold buffers
     - 20,120
     - 1,621.2
     - 5.35%
   * - tie cells
     - 156
     - 6.8
     - 0.02%
   * - tap cells
     - 4,788
     - 139.6
     - 0.46%
   * - memories
     - 10
     - 5,571.1
     - 18.38%
   * - fill
     - 398,498
     - 11,058.4
     - 36.49%

The repair cells are 3,117 ``rebuffer`` cells, 109 ``remap`` cells and 69 ``load_slew`` buffers.
Of these, 2,638 lie on paths with more than 150 ps of setup slack at SS (2,531, 59 and 48), and
388 are not timed at all (368, 0 and 20). Of those, 387 buffer ``scan_en`` and one buffers
``test_mode``, both held constant by the functional constraints. The ``rebuffer`` cells were
already in place after global placement (3,272 of them in the stitched layout), so most of them
come from the design repair inside timing-driven global placement, which buffers for slew, load
and wire length rather than for setup.

Not checked
-----------

The hold classes were not compared with sign-off's own hold report, and no layout without the
buffers was timed, so the counts of ends that need their chains rest on the estimate above.