# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![routed layout by unit](doc/layout.png)

The picture is the routed layout of release 1.1 (commit d46fbf4, run 16), which release 1.2
keeps but for two gates: the macro row along the north edge, the translation group in the west
half and the completion group in the east half, with the payload band along the south half. Cells
are coloured by unit; a cell whose name carries no unit takes the unit of the nearest register or
memory that it feeds. Hold cells are yellow, and the clock tree above the leaf level is drawn in
black with its wires.

**Status: release 1.2 signed off (SIGNOFF PASS).** From a clean clone of commit 6a1819f,
`make signoff` ended in SIGNOFF PASS for both configurations with the pending list empty:
`signoff/chandalar_rxe.toml` (release 1.1, 28 checks) and `signoff/chandalar_rxe_eco.toml`
(release 1.2, 29 checks). The release run of release 1.2 (`signoff run
signoff/chandalar_rxe_eco.toml --release`) ended in SIGNOFF PASS with 30 checks,
`record` included. The project's own checks passed on both routed databases: manufacturability
rules, clock budgets at every corner, utilization and SLVT share, scan shift through all 16 chains
of the routed netlist and the four-state reset check.

**Releases.** Each was built from a clean clone with an empty `build/`: `make signoff` (with
`--record`), `make handoff` for the views of `doc/integration.rst`, and the release run of its
configuration.

| release | commit | record | what changed |
|---|---|---|---|
| 1.2 | 6a1819f | runs/17 | a put-with-signal whose flag address has any of bits 2:0 set is a `FLAG` fault; made as an ECO of two gates on the routed release 1.1 database. At its commit, its RTL was `rtl/` with `eco/rtl.patch` and its bench `tb/` with `eco/bench.patch`; both patches are now part of `rtl/` and `tb/` (see `eco/README.rst`) |
| 1.1 | d46fbf4 | runs/16 | the flow only, on the frozen RTL: global route at zero overflow (straps moved into gcell columns, fewer stacks over the memories, no placement under the signal table, layer capacities), no design repair kept from global placement, hold padded only where it is missed, larger delay cells on inputs with setup slack, the scan enable repaired on the routed wires |
| 1.0 | 788ebac | runs/15 | first signed-off release |

`rtl/` and `tb/` now carry release 1.2's change, and the ECO's patches, stage and sign-off
configuration have left the tree. Release 1.2 and release 1.1 still build from their commits
(`eco/README.rst` says how for release 1.2). Release 1.0 still builds from its commit: a clean clone of 788ebac gave its recorded 70,985 placed cells and
110.61 mW in the `workload` run during the work on release 1.1.

**RTL freeze: commit d947108**, for releases 1.0 to 1.2. Release 1.2's one functional change,
held as a patch until its release, is now part of `rtl/`; release 1.3 changes the RTL again and
declares its own freeze. No known RTL limitation remains: the
one listed at freeze (a `CFG_OPEN` decided in the cycle of a fault of its connection) could not be
made to happen, since the scoreboard applies an open and a fault of one connection in different
cycles, and the `config` run sweeps an error response over every cycle round an open.

## Targets

Every figure is from the release of release 1.2 at commit 6a1819f (runs/17): sign-off run
`eco` of `make signoff` (the configuration `signoff/chandalar_rxe_eco.toml`), the release run
`release`, the hand-off run `handoff`, or the project's own checks on the same build.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,024 Gb/s | bench run `workload`, `eco` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `eco` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `eco` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `eco` |
| setup, both modes, SS to FF with 5% OCV | met | +45.8 ps (func SS) | `eco` |
| hold, both modes, SS to FF | met | +0.8 ps (func and shift FF) | `eco` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `eco` |
| SLVT share of cells | at most 35% | 2.5% (1,724 of 69,342) | own check (`make eco-checks`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 1.80% (12.6 mV, VSS) and 1.43% (VDD), an estimate | `eco` |
| manufacturability rules on the routed database | no violation | none (reserved tracks, padding, clock layers) | own check (`make eco-checks`) |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 275.5 ps, 25.3 ps, 8.4 ps at SS | own check (`make eco-checks`) |
| ECO size against release 1.1's routed layout | cells added at most 2, none removed or moved, at most 6 nets rerouted (the ECO's estimate) | 2 added, 0 removed, 0 resized, 0 moved, 6 nets rerouted | `eco` (frozen, goals) |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | `eco` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 19 of 20, the one left argued equivalent and not proved | `eco`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 33,280 bits through 16 chains of 1,023 to 1,024 flops | own check (`make eco-checks`) |
| outputs known after reset | no X | control outputs known for 400 cycles | own check (`make eco-checks`) |
| timing models against the routed design | optimistic by at most 1 ps | at most 0.2 ps at SS, TT and FF | `handoff` (`make model-compare`) |
| placed cells | at most 67,000, hold cells under 3% | 69,342 (no taps or fill), 1,453 of them hold cells (2.1%); the count is missed, see below | `eco`, release 1.1's `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Release 1.1 and release 1.2

Both columns are from the same `make signoff` at 6a1819f: run `full` signs off release 1.1
and run `eco` release 1.2.

| figure | release 1.1 (`full`) | release 1.2 (`eco`) |
|---|---|---|
| setup, func SS | +46.2 ps | +45.8 ps |
| hold, FF | +0.8 ps (both modes) | +0.8 ps (both modes) |
| setup and hold of the new paths (ECO stage, SS and FF) | n/a | +168.7 ps and +48.4 ps |
| placed cells without taps and fill | 69,340 | 69,342 |
| cells of a fresh synthesis of the RTL | 60,432 | 60,468 |
| wire length | 780,433 um | 780,510 um |
| static IR drop, VDD / VSS | 1.43% / 1.80% | 1.43% / 1.80% |
| power at the `workload` run, TT | 110.82 mW | 110.82 mW |

A fresh synthesis of the patched RTL gives 36 more cells than release 1.1's, spread over the
netlist, where the ECO adds two. The worst setup path is the same in both (`ing_data[102]` to
`ready_hold[0]`), with the same cell and wire delays. Sign-off counts the input's delay from the
clock at a port register of its own choice, `skid_data[501]` in release 1.1 and `skid_data[953]`
in release 1.2, whose clocks arrive 0.5 ps apart, and that is the whole difference.

## Release 1.0 and release 1.1

The figures of release 1.0 are those of runs/15; its power by group and its per-rail IR drop are
from a rebuild of 788ebac during the work on release 1.1, which gave the recorded figures again.

| figure | release 1.0 (788ebac) | release 1.1 (d46fbf4) |
|---|---|---|
| setup, func SS | +23.3 ps | +46.2 ps |
| hold, FF | +4.7 ps (shift), +5.1 ps (func) | +0.8 ps (both modes) |
| placed cells without taps and fill | 70,985 | 69,340 |
| registers / other synthesized logic | 16,369 / 43,499 | 16,369 / 43,872 |
| port buffers / clock tree | 2,396 / 1,924 | 2,451 / 2,039 |
| setup and design repair cells | 3,876 (2,811 from global placement) | 3,000 (none from global placement) |
| hold cells | 2,765 (3.9%) | 1,453 (2.1%) |
| gcell edges over capacity, global route | 35 | 0 |
| static IR drop, VDD / VSS | 1.40% / 1.42% | 1.43% / 1.80% |
| power at the `workload` run, TT | 110.61 mW | 110.82 mW |
| of it: clock tree / registers / memories | 7.26 / 20.53 / 71.65 mW | 7.64 / 20.76 / 71.65 mW |
| of it: ports / repair / hold / other logic | 1.79 / 1.30 / 0.39 / 7.69 mW | 1.82 / 1.15 / 0.21 / 7.58 mW |

The cells taken out show as 0.44 mW less in the repair cells, hold cells and other logic. The clock
tree drew 0.38 mW more, with 115 more buffers and delay cells, and the registers 0.23 mW more.
Power, IR drop and memory figures are estimates, since the memories' views are typical only.

## Closed and open

Closed in release 1.2: a misaligned flag is a flag fault, shown first by the patched bench failing
on the frozen RTL; the change's review, its rows in doc/design_review.rst and a directed case for
each; the ECO on the routed release 1.1 database, with two cells added, six nets rerouted and no
start cell moved, under its own sign-off configuration; the project's own checks on the ECO
database; release 1.2's hand-off views; and the timing models' apparent optimism, which came from
the comparison reading the output tables without the pins' own capacitance (at most 0.2 ps left,
runs/17).

Open:

- The placed count is 69,342 against the 67,000 asked for. What limits it is in runs/16: 60,241
  cells from synthesis, of which 11,248 are inverters behind the scan flops' inverted outputs,
  2,451 port buffers, 2,039 cells of clock tree, about 1,600 cells of setup repair after the
  clock tree and about 1,400 of slew and load repair on the legal placement. The ECO adds two.
- Hold at FF meets by 0.8 ps at sign-off. The flow pads missed ends to 4 ps (5 ps more at the
  memories), which sign-off reads up to 3.5 ps lower.
- The S7 clock-gate mutant stays a survivor. The block alone differs from it under two resets one
  cycle apart, which the specification rules out; behind the specified 16-cycle reset the
  equivalence checker found no difference but gave no answer within 1,200 s
  (doc/verification.rst, `make s7-proof`).
- The release 1.2 bench does not run a flag fault inside the window in which a scoreboard fault
  of its connection reaches translation, because the reference model cannot decide it
  (doc/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `chandalar_rxe.v` is the top |
| `tb/` | the self-checking testbench, the reference model and the macros' behavioural models |
| `eco/` | the last record of release 1.2's ECO, and how to build that release from its commit |
| `model/` | the Murphi models of the completion protocol and the scoreboard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script for each layout stage, the settings by stage and `flow.mk` |
| `tools/` | everything bound to the tools that run the flow; `tools/README.rst` gives versions and steps |
| `signoff/` | the sign-off configuration (`chandalar_rxe.toml`), the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes, the design review and the verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design
and bench checks, the flow through global placement and chain stitching, the equivalence proof of
that netlist against the RTL, the early sign-off of the placed DEF, the floorplan check with its
planted-fault case. It
prints one line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make final` | the whole flow to GDS and the hand-off views |
| `make handoff` | the hand-off views in `build/flow/handoff`, with their list, the rules and abstract checks and the timing-model comparison and its planted-fault case (see `doc/integration.rst`) |
| `make abstract-check-fails` | the abstract check and the abstract script against planted faults |
| `make signoff` | a clean build to GDS, the project's own checks (`make checks`), then the sign-off run `full` |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis and the layout stages through detailed placement, then the floorplan check |
| `make ci-equiv` | the equivalence proof of the stitched placement netlist |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain, and the four-state reset check |
| `make rules-check`, `make clock-check` | the manufacturability rules and the clock budgets on the routed database |
| `make -j2 hold-classes`, `make cell-breakdown` | the hold buffers by the path they delay, and the placed cells by origin and by the stage that put them in, on the hand-off views; `flow/power_groups.py` adds sign-off's power up by the same groups |
| `make s7-proof`, `make s7-proof-fails` | the sequential equivalence proof of the S7 clock-gate mutant (no answer within its budget, so it fails), and its planted-fault case |
| `make layout-picture` | `doc/layout.png` from the hand-off views |
| `make model` | the Murphi models (needs rumur; not part of CI) |

The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts as signed off. The
project needs `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and is never committed.
