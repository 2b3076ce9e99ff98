Runs
====

Each row is a run that decided something, with its record beside this file. Slack is setup at
SS in the functional mode; figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01-first-synthesis
     - 70a070a
     - synthesis
     - +4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,081
   * - 02-first-placement
     - d564073
     - detailed placement
     - -74.6
     - -270
     - not timed
     - 0.099 (placement)
     - not routed
     - 15,988
   * - 03-port-paths
     - 4df2368
     - detailed placement
     - +46.3
     - 0
     - not timed
     - not measured
     - not routed
     - 16,023
   * - 04-first-signoff
     - 2d056fa
     - GDS, full sign-off
     - +63.9 (func SS)
     - 0
     - -20.7 (shift FF)
     - 18 gcell edges (global route)
     - 0 router; DRC passed
     - 30,310 (core)
   * - 05-clock-tree
     - 4ed2284
     - clock tree
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - n/a
   * - 06-macro-pin-access
     - 4ed2284
     - global route
     - see record
     - see record
     - not timed
     - see record
     - not routed
     - n/a
   * - 07-clock-layers
     - 4ed2284
     - detailed route
     - see record
     - see record
     - see record
     - see record
     - see record
     - n/a
   * - 08-routed-clock-balance
     - 4ed2284
     - ECO
     - see record
     - see record
     - see record
     - see record
     - 0 router
     - n/a
   * - 09-shift-hold-and-port-buffers
     - 594e0ad
     - GDS; slack and electrical
     - +44.4 (func SS)
     - 0
     - +4.1 (FF, both modes)
     - 5 gcell edges (global route)
     - 0 router
     - 30,310 (core)
   * - 10-power-grid
     - e07acb9
     - GDS, full sign-off
     - +63.4 (func SS)
     - 0
     - -1.3 (shift FF)
     - 64 gcell edges (global route)
     - 0 router; DRC passed
     - 30,304 (core)
   * - 11-full-signoff
     - 928adb6
     - GDS, full sign-off
     - +61.0 (func SS)
     - 0
     - +12.4 (FF, both modes)
     - see run 10's grid; detailed route clean
     - 0 router; DRC passed
     - 30,304 (core)
   * - 12-chains-by-clock-gate
     - 1c9bb16 (trial change not kept)
     - GDS, no sign-off
     - +47.5 (flow)
     - 0 (flow)
     - +7.4 (flow)
     - not measured
     - 0 router; one clock-layer rule miss
     - 30,304 (core)
   * - 13-hold-buffer-classes
     - 70ac2d6 (reports on run 11's layout)
     - reports only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14-hold-at-its-causes
     - d0591ec, 788ebac (trials B to K)
     - GDS; trials D and K slack and electrical, J full sign-off
     - +23.3 (K, sign-off)
     - 0
     - +4.7 (K, sign-off, FF)
     - 27 to 32 gcell edges (global route)
     - 0 router
     - 30,304 (core)
   * - 15-release
     - 788ebac
     - GDS, full sign-off (``full``), hand-off views, release run (``release``)
     - +23.3 (func SS)
     - 0
     - +4.7 (shift FF)
     - 35 gcell edges (global route)
     - 0 router; DRC passed
     - 30,304 (core)
   * - 16-area-and-routing-recovery
     - d46fbf4 (trials A to K5, release 1.1)
     - GDS, full sign-off (``full``), hand-off views, release run (``release``)
     - +46.2 (func SS)
     - 0
     - +0.8 (FF)
     - 0 gcell edges (global route)
     - 0 router; DRC passed
     - 30,304 (core)
   * - 17-release-1.2-flag-eco
     - 6a1819f (ECO stage tries 1 to 4, release 1.2)
     - ECO on release 1.1's GDS, sign-off of both releases (``full``, ``eco``), hand-off views, release run (``release``)
     - +45.8 (func SS)
     - 0
     - +0.8 (FF)
     - 0 gcell edges (release 1.1's global route)
     - 0 router; DRC passed
     - 30,304 (core)
   * - 18-release-1.3-memory-clock-gates
     - 3aa5756 (release 1.3)
     - memory clock gates, full flow to GDS, sign-off (``full``), hand-off views, release run (``release``)
     - +10.1 (func SS)
     - 0
     - +1.8 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 19-release-1.4-speed-grade
     - 75eca55 (release 1.4)
     - ``clk_core`` at 909 ps, full flow to GDS, sign-off (``full``), hand-off views, release run (``release``)
     - +29.2 (func SS, at 909 ps)
     - 0
     - +2.0 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 20-release-1.5-spare-cells
     - a7ae0e6 (release 1.5)
     - spare cells ahead of the taps, full flow to GDS, sign-off (``full``), hand-off views, release run (``release``)
     - +8.8 (func SS, at 909 ps)
     - 0
     - +1.2 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 21-release-1.6-exokay-eco
     - 2343cd5 (release 1.6)
     - metal-only ECO on release 1.5's routed database from two spares, release 1.5 and release 1.6 signed off (``full``, ``eco``), hand-off views, release runs
     - +8.8 (func SS, at 909 ps, both releases)
     - 0
     - +1.2 (FF, both releases)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 22-release-1.7-repairs
     - 279528b (release 1.7)
     - three RTL repairs laid out as a base-layer spin, signed off (``full``), hand-off views, release run
     - +1.14 (func SS, at 909 ps)
     - 0
     - +1.35 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 23-release-1.8-repairs (marks for 256 connections, ``flow-37a``)
     - working tree before 313eca3 (not committed)
     - global route
     - n/a
     - n/a
     - n/a
     - 4 gcell edges
     - n/a
     - 30,304 (core)
   * - 23-release-1.8-repairs
     - 39ad4bd (release 1.8)
     - two RTL repairs laid out as a base-layer spin, signed off (``full``), hand-off views, release run
     - +33.2 (func SS, at 909 ps)
     - 0
     - +1.30 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 24-release-1.9-repair (release 1.8's flow, ``flow-41a``)
     - d4a1d09
     - ECO stage stopped: two clock nets below M6, hold -2.3 ps after the detour rounds
     - +7.0 (flow, slow)
     - 0
     - -2.3 (flow, fast)
     - 0 gcell edges
     - 0 router
     - 30,304 (core)
   * - 24-release-1.9-repair (median cut at 60 um, ``flow-41i``)
     - 203fbb4
     - full flow to GDS, own checks, sign-off trial of logic, layout, decks and timing
     - +8.5 (func SS)
     - 0
     - +0.96 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
   * - 24-release-1.9-repair (widest-gap cut at 100 um, ``flow-41j``)
     - working tree before 59c89d1 (not committed)
     - global route
     - n/a
     - n/a
     - n/a
     - 1 gcell edge
     - n/a
     - 30,304 (core)
   * - 24-release-1.9-repair
     - abad1e0 (release 1.9)
     - one RTL repair laid out as a base-layer spin, signed off (``full``), hand-off views, release run
     - +37.3 (func SS, at 909 ps)
     - 0
     - +2.02 (FF)
     - 0 gcell edges
     - 0 router; DRC passed
     - 30,304 (core)
