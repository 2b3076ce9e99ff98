Release 1.2: misaligned flags as a functional ECO
=================================================

Release 1.2 makes a put-with-signal whose flag address has any of bits 2:0 set a flag fault. The
RTL, the bench and the flow's stages stay as release 1.1 left them. The change is held in
``eco/`` as a patch of ``rtl/`` and a patch of ``tb/``, and ``flow/functional_eco.tcl`` carries it
into release 1.1's routed database as a stage after the release's final stage (``eco/README.rst``
gives the plan).

The bench fails on the frozen RTL
---------------------------------

The patched bench was run on the frozen RTL first (``make eco-bench-frozen``). Four of its twelve
runs fail, the directed case of ``faults`` and the three random runs:

::

  FAIL  bench        11 of 15 items passed, 129 s
  fail run/test=random,seed=1: ... 920: atomic addr 00055500006dffd4 operand a504000fa100001b is not 8-byte aligned
  fail run/test=random,seed=2: ... 1445: atomic addr 000987650035ffc6 operand a507fffff9000039 is not 8-byte aligned
  fail run/test=random,seed=3: ... 1170: atomic addr 000987650009899a operand a506001779000040 is not 8-byte aligned
  fail run/test=faults: ... 4422: misaligned flag 01234524fffc of conn 7 psn 7003: no FLAG event by the write's response

The first version of the directed case failed the same way, before the review's cases were added,
with "atomic matches no signal" in the random runs. On the patched RTL every run passes.

The ECO stage
-------------

The stage finds ``t3_flag_ok`` and ``t2_flag[2:0]`` by name, adds an AND3 of the three flags'
``QN`` pins and an AND2 ahead of ``t3_flag_ok``'s D, and routes the six nets at them. Its report
(``build/eco/flow/13_eco_changes.txt``):

::

  added eco_flag_aligned_gate (AND3x1_ASAP7_75t_L) at 67.662 72.900, in place of fill cells FILLER_266_1233, FILLER_266_1235, FILLER_266_1237
  added eco_flag_ok_gate (AND2x2_ASAP7_75t_L) at 77.598 80.460, in place of fill cells FILLER_294_1417, FILLER_294_1419, FILLER_294_1421
  start cells removed: 6, all fill cells under the new cells; moved or resized: 0
  other nets routed again: 0; wiring faults: 0
  new paths: setup 168.7 ps, hold 48.4 ps (flow margins 0 and 4 ps)
  worst slack: setup 43.1 ps and hold 3.7 ps, against 43.1 and 3.7 ps at the start

Four tries led to that stage, each stopped by one of its own checks or by sign-off:

.. list-table::
   :header-rows: 1

   * - try
     - what went wrong
     - change
   * - 1
     - the new cells were placed at the core's corner, since the target point was in microns and
       the fill in database units; the fill put back by ``filler_placement`` reused the name of a
       removed fill cell, which the stage's own check took as a start cell moved (``1 start cells
       moved or changed, such as FILLER_0_12``)
     - targets in database units, and each new cell replaces whole fill cells, so no fill is put
       back
   * - 2
     - the stage stopped on the design's worst hold (+3.7 ps against the flow's 4 ps), which is
       release 1.1's own and on a path that the ECO does not touch; sign-off's netlist reader
       refused a cell and a net of the same name
     - the new paths are held to the flow's margins and the rest to the start's worst slack; cells
       and nets named apart
   * - 3
     - sign-off's ``frozen`` check passed but counted seven nets rerouted: the router had moved a
       via of ``_048910_`` next to the new AND3. With the cell moved to fill clear of M1 and M2
       wires, it moved a via of ``net17161`` instead, to clear a V3 cut spacing next to a rerouted
       ``QN`` net. Holding the neighbours as first nets or ``dont_touch`` changed nothing.
     - the touched nets keep their wires, and the router goes on from what the incremental global
       route leaves of them, so only the six nets change; the stage now stops if any other net's
       wires differ from the start (seen to stop on ``net17161`` in a copy that destroyed the
       touched nets' wires)
   * - 4
     - none: 2 cells added, 6 nets rerouted, ``frozen`` and the goals passed
     - kept

The trial sign-off of try 4 (configuration ``signoff/chandalar_rxe_eco.toml``, before the
review's bench cases) passed every check but ``record``, which had no row for the new
configuration yet. The release below wrote it.

Sign-off read 45.8 ps of setup slack at SS on release 1.2 against 46.2 ps on release 1.1, on the
same path (``ing_data[102]`` to ``ready_hold[0]``), which the ECO does not touch. The cell and
wire delays of the path are equal in both reports, and so is the capture clock. Sign-off counts
the input's delay from the clock of a port register that it picks, ``skid_data[501]`` (0.2995 ns)
in release 1.1 and ``skid_data[953]`` (0.3000 ns) in release 1.2, and the 0.5 ps is that step.

The timing-model comparison
---------------------------

The models of release 1.1 looked up to 7.5 ps optimistic on about twenty east outputs
(``axi_awid[3]`` at SS). The cause was the comparison, not the models. Each output pin of a model
has the block's own wire and pins behind the port as its capacitance (3.72 fF on
``axi_awid[3]``), which the timer adds to the net that the pin drives. ``compare_model.py`` read
the tables at the port's 4 fF alone, so it left out almost all of the external load: on
``axi_awid[3]`` at SS the table read at 4.0 fF gives 561.34 ps with the late derate, against
568.84 ps in the routed design, and read at 7.72 fF it gives 569.27 ps. With the corrected reading
no arc of the slow, typical or fast model is more than 0.20 ps optimistic (``evt_conn[1]``, early,
SS); the models are written as before. A chip-level OpenSTA run of the slow and fast models in a
one-instance netlist agreed with the corrected reading within 0.005 ps on all 2,790 output arcs.
The comparison now fails above 1 ps, and ``make model-compare-fails`` sees it fail on a slow model
whose ``axi_awid[3]`` has lost that capacitance (7.50 ps).

Release
-------

From a clean clone of commit 6a1819f with an empty ``build/``: ``make signoff
SIGNOFF_ARGS=--record`` (both configurations, one after the other, 2 h 23 min in all), ``make
handoff`` and ``signoff run signoff/chandalar_rxe_eco.toml --release``.

``make signoff`` first rebuilt release 1.1 and ran the project's own checks on it, then carried
the ECO into it and ran them on the ECO database:

::

  release 1.1                                        release 1.2 (ECO database)
  rule check: every rule passed                      rule check: every rule passed
  pass padding: 36375 padded cells, ...              pass padding: 36375 padded cells, ...
  clock check at slow, typical, fast: every budget   clock check at slow, typical, fast: every budget
  utilization: 55.6% of 30304 um2, 69340 cells       utilization: 55.6% of 30304 um2, 69342 cells
  pass slvt: 1724 of 69340 cells, 2.5%               pass slvt: 1724 of 69342 cells, 2.5%
  SCAN PASS: 33280 bits through 16 chains            SCAN PASS: 33280 bits through 16 chains
  XCHECK PASS: control outputs known for 400 cycles  XCHECK PASS: control outputs known for 400 cycles

The two sign-off runs followed, one after the other:

::

  SIGNOFF PASS chandalar_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chandalar_rxe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run ``full`` (release 1.1) took 51 min and wrote the same 16 figures as release 1.1's record, so
``runs/signoff.csv`` did not change for it. Run ``eco`` (release 1.2) took 40 min and wrote its 16
figures as the first record of its configuration. Its ``frozen`` check and goals:

::

  PASS  frozen       6 of 6 items passed
  pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
  figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
  cells_added | 2 (at most 2)      cells_removed | 0 (at most 0)
  cells_moved | 0 (at most 0)      nets_rerouted | 6 (at most 6)

``make handoff`` took 19 min 50 s beside run ``full`` and passed the rules check, the abstract check,
the model comparison (most optimistic arc 0.20 ps, ``evt_conn[1]``, early, SS) and its
planted-fault case. The release run then took 40 min and gave:

::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS chandalar_rxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.1 against release 1.2 (runs ``full`` and ``eco`` of the same ``make signoff``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func SS / TT / FF
     - +46.2 / +183.0 / +235.5 ps
     - +45.8 / +183.0 / +235.5 ps
   * - hold, FF (both modes)
     - +0.8 ps
     - +0.8 ps
   * - placed cells without taps and fill
     - 69,340
     - 69,342
   * - cells of a fresh synthesis of the RTL
     - 60,432
     - 60,468
   * - wire length
     - 780,433 um
     - 780,510 um
   * - static IR drop, VDD / VSS (estimates)
     - 1.43% / 1.80%
     - 1.43% / 1.80%
   * - power at the ``workload`` run, TT (estimate)
     - 110.82 mW
     - 110.82 mW
   * - clock insertion, skew, port-register spread at SS (own check)
     - 275.5, 25.3, 8.4 ps
     - 275.5, 25.3, 8.4 ps

CI on a clean clone of 6a1819f gave "6 passed, 0 failed" in 700 s, of which the new ``eco-bench``
step took 77 s.

Not run or not met
------------------

- The placed count (69,342) misses the 67,000 asked for (runs/16).
- Hold at FF meets by 0.8 ps at sign-off, as in release 1.1.
- The S7 mutant stays a survivor (doc/verification.rst).
- The release 1.2 bench does not run a flag fault inside the reach window of a scoreboard fault,
  and three of its directed checks were not seen to fail on a bad design of their own
  (doc/verification.rst).
- The memories' figures are estimates, since their views are typical only.
