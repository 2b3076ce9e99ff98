# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.1 GHz (909 ps), with ten SRAM macros and 58 groups of spare cells for metal-only ECOs. The
same layout serves a 1.0 GHz chip.

![routed layout by unit](doc/layout.png)

The picture is the routed layout of release 1.5 (commit a7ae0e6, runs/20), whose base layers
release 1.6 keeps: the macro row along
the north edge, the ingress in the south-west, the payload band along the south half, the write
issue along the east edge, and the scoreboard and signal units under the macros and in the
north-west. Cells are coloured by unit; a cell whose name
carries no unit takes the unit of the nearest register or memory that it feeds. Hold cells are
yellow, the spare groups deep pink, and the clock tree above the leaf level is drawn in black with
its wires. The pin channels between the memories hold no rows north of 16 um from their mouths.
Release 1.6 changes six nets near the east edge, too small to show at this scale.

**Status: release 1.6 and release 1.5 signed off at 1.1 GHz (SIGNOFF PASS).** From a clean clone of commit
2343cd5, `make signoff` (with `--record`) built release 1.5, carried the ECO into it, ran the
project's own checks on both databases and ended in SIGNOFF PASS for both configurations, with the
pending list empty: `signoff/chandalar_rxe.toml` (release 1.5, run `full`) and
`signoff/chandalar_rxe_eco.toml` (release 1.6, run `eco`), each at `period_ns` 0.909 and 76.82 mW
at the `workload` run at TT, against the goal of 80 mW. The release runs of both configurations
(`signoff run ... --release`) ended in SIGNOFF PASS, `record` included. The project's own checks
passed on both routed databases: manufacturability rules, clock budgets at every corner,
utilization and SLVT share, the spare cells (with the two used ones listed on the ECO's), the
digest of the base layout, scan shift through all 16 chains of each routed netlist and the
four-state reset check on the RTL and on each routed netlist.

**Release 1.6: EXOKAY is an AXI fault, as a metal-only ECO.** The block issues no exclusive
access, so from release 1.6 every B response other than OKAY is an `AXI` fault of the connection
(the specification's 'Faults', the interface's 'Responses'). Release 1.5's base layers are taken
as taped out, so the change was made on release 1.5's routed database from two of its spare cells:
`spare_52_buf_0` as the port cell of `axi_bresp[0]` and `spare_52_or2_0` ahead of the path to
`b1_error`. No cell was added, removed, moved or resized, fill included, and six nets were routed
again. **Release 1.6 changes the metal and via masks M1 to M7 and V1 to V6 alone** (M1 only at
five new vias onto cell pins); every base layer, V0, V7 to V9, M8 and M9 are release 1.5's, which
sign-off's `frozen` check compares. `rtl/`, `tb/` and the flow's stages stay release 1.5's, and
the change is held in `eco/` (eco/README.rst): the RTL and bench patches, the list of used spares,
the ECO stage and the digest of the release 1.5 layout that it starts from. `make signoff` builds
and signs off both releases.

**Spare cells.** Release 1.5 is a base-layer spin: 58 groups of 17 spares and three tie cells
(1,160 cells, 131.1 um2), placed ahead of the taps so that every register lies within 25 um of a
complete group, locked and held through every stage, with their inputs on tie nets and their
outputs open. Release 1.6 used two of them. After it, 57 groups are complete and 30 registers
near group 52 lie 25.1 to 28.7 um from one; the spare check lists them, and `make handoff` marks
the used spares in `spare_cells.tsv`.

**The 1.0 GHz chip.** The layout and views serve a 1.0 GHz chip as they are: the pins,
outline and abstract LEF are release 1.3's byte for byte, every setup path gains 91 ps at the
longer period (+8.8 ps at 909 ps is about +100 ps at 1,000 ps), and hold, the clock tree and
the port budgets do not depend on the period. Power at 1.0 GHz was not run; scaling the 1.1 GHz
run's switching gives about 72.7 mW. Release 1.3 stays signed off at 1.0 GHz as well.

**Releases.** Each was built from a clean clone with an empty `build/`: `make signoff` (with
`--record`), `make handoff` for the views of `doc/integration.rst`, and the release run of its
configuration.

| release | commit | record | what changed |
|---|---|---|---|
| 1.6 | 2343cd5 | runs/21 | every B response but OKAY is an `AXI` fault (EXOKAY was success); a metal-only ECO on release 1.5's routed database from two spare cells, on M1 to M7 and V1 to V6; RTL and bench as patches in `eco/` |
| 1.5 | a7ae0e6 | runs/20 | 58 groups of spare cells for metal-only ECOs ahead of the taps, the pin channels' northern rows removed, the memory pins clocked at the registers' mean; RTL unchanged |
| 1.4 | 75eca55 | runs/19 | `clk_core` at 909 ps (1.1 GHz), same outline and port budgets; repairs aimed above zero, hold cells kept off the inputs' shared chains, a two-port memory's gates balanced together; RTL unchanged |
| 1.3 | 3aa5756 | runs/18 | a clock gate in front of every memory clock pin, enabled by the access that drives the memory; release 1.2's change folded into `rtl/` and `tb/` |
| 1.2 | 6a1819f | runs/17 | a put-with-signal whose flag address has any of bits 2:0 set is a `FLAG` fault; made as an ECO of two gates on the routed release 1.1 database. At its commit, its RTL was `rtl/` with `eco/rtl.patch` and its bench `tb/` with `eco/bench.patch` (see `eco/README.rst`) |
| 1.1 | d46fbf4 | runs/16 | the flow only, on the frozen RTL: global route at zero overflow (straps moved into gcell columns, fewer stacks over the memories, no placement under the signal table, layer capacities), no design repair kept from global placement, hold padded only where it is missed, larger delay cells on inputs with setup slack, the scan enable repaired on the routed wires |
| 1.0 | 788ebac | runs/15 | first signed-off release |

Each earlier release still builds from its commit: `eco/README.rst` says how for release 1.2,
and a clean clone of 788ebac gave release 1.0's recorded 70,985 placed cells and 110.61 mW in the
`workload` run during the work on release 1.1. At commits before 75eca55 the block is built at
1.0 GHz. Release 1.5 builds from this commit too, as the first half of `make signoff`.

**RTL freeze.** `rtl/` is unchanged since commit ffcf8ed (releases 1.3 to 1.5); release 1.6's RTL
is `rtl/` with `eco/rtl.patch`, one line in `rxe_scoreboard`. The bench is release 1.3's, locked,
and `tb/` equals the locked copy; release 1.6's bench is `tb/` with `eco/bench.patch`. No known RTL
limitation remains: the one listed at the first freeze (a `CFG_OPEN` decided in the cycle of a
fault of its connection) could not be made to happen, since the scoreboard applies an open and a
fault of one connection in different cycles, and the `config` run sweeps an error response over
every cycle round an open.

## Targets

Every figure is from the release of release 1.6 at commit 2343cd5 (runs/21): sign-off run `eco`
(release 1.6) of `make signoff`, the release runs, the hand-off run `handoff`, or the project's own
checks on the ECO's database (`make eco-checks`). Run `full` (release 1.5) of the same
`make signoff` read the same figures but where the table says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| clock period of `clk_core` | at most 909 ps (the project's goal; 1,000 ps in the locked limits) | 909 ps | `eco` |
| power at the `workload` run, TT | at most 80 mW | 76.82 mW, of it 33.95 mW memories and 8.09 mW clock, spares included; an estimate | `eco` |
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,126.5 Gb/s | bench run `workload`, `eco` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `eco` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `eco` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `eco` |
| setup, both modes, SS to FF with 5% OCV | met | +8.8 ps (func SS, at 909 ps) | `eco` |
| hold, both modes, SS to FF | met | +1.2 ps (func and shift FF) | `eco` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `eco` |
| SLVT share of cells | at most 35% | 7.6% (5,425 of 71,556, spares counted) | own check (`make checks`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 2.03% (14.2 mV, VSS) and 1.58% (VDD), an estimate | `eco` |
| manufacturability rules on the routed database | no violation, spares counted | none (reserved tracks, padding of 36,951 cells, clock layers) | own check |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 264.0 ps, 29.6 ps, 14.4 ps at SS | own check |
| two-port memories, write less read clock | -2 to 10 ps at every corner | -0.5 to 0.3 ps (SS), -0.3 to 0.2 ps (TT and FF) | own check |
| spare cells | every group complete and placed, every register within 25 um of one, inputs on tie nets, outputs unloaded; after an ECO the used ones listed and off their tie nets | release 1.5: 58 groups, furthest register 22.65 um, 986 outputs open. Release 1.6: 2 used, 57 complete groups, 30 registers 25.1 to 28.7 um from one (listed), 984 outputs open | own check (`make spare-check`, `make eco-checks`) |
| metal-only change (release 1.6) | base layers, clock tree, pins, outline and ports of release 1.5; no cell added, removed, moved or resized; at most 6 nets routed again | 0 changes; 0 cells; 6 nets; V0, V7 to V9, M8 and M9 unchanged | `eco` (`frozen`, goals) |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches (patched RTL and bench) | `eco` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 19 of 20, the one left the S7 clock-gate enable, argued and not proved; a memory gate held open is a listed miss of the bench | `eco`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 33,280 bits through 16 chains of 1,023 to 1,024 flops | own check |
| outputs known after reset | no X | control outputs known for 400 cycles, with the B response unknown throughout, on the RTL and the routed netlist of each release | own check |
| timing models against the routed design | optimistic by at most 1 ps | at most 0.19 ps at SS, TT and FF | `handoff` (`make model-compare`) |
| pins and abstract | unchanged | pins, order and outline unchanged; abstract LEF byte for byte release 1.5's (so 1.3's) | `eco` (`frozen`), `handoff` |
| placed cells | at most 67,000, hold cells under 3%; may grow by the gates only | 70,396 of the function (no taps, fill or spares), 1,625 of them hold cells (2.3%), and 1,160 spare cells, two of which serve the function from release 1.6; the count is missed, see below | `eco`, `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Release 1.5 and release 1.6

Both columns are from the same `make signoff` of commit 2343cd5 (runs/21): run `full` for release
1.5 and run `eco` for release 1.6.

| figure | release 1.5 (`full`) | release 1.6 (`eco`) |
|---|---|---|
| setup, func SS / hold, FF | +8.8 / +1.2 ps | +8.8 / +1.2 ps |
| power at the `workload` run, TT | 76.82 mW | 76.82 mW |
| wire length | 778,278 um | 778,309 um |
| placed cells, spares apart | 70,396 and 1,160 spares | the same cells; 2 spares now serve the function |
| frozen against release 1.5 | (the start) | ports, pins, order, outline, clock tree, base layers, V0, V7 to V9, M8 and M9: 0 changes; 0 cells added, removed, moved or resized; 6 nets routed again |
| `axi_bresp[0]` | no load, no arcs | port cell `spare_52_buf_0`; setup +136.5 ps (SS), hold +33.7 ps (FF) in the flow; 2.17 fF at SS in the model |
| `axi_bresp[1]` to `b1_error` | setup +171.4, hold +16.5 ps | setup +136.4, hold +33.9 ps (flow timer) |
| complete spare groups | 58; furthest register 22.65 um | 57; 30 registers 25.1 to 28.7 um from one, listed |
| synthesis of the sign-off's RTL (`synth_cells`) | 60,637 | 60,442 (the patched RTL's own synthesis, which equivalence compares with the ECO's netlist) |
| coverage, mutants | 100% / 98.9%; 30 of 30, 19 of 20 | 100% / 98.9%; 30 of 30, 19 of 20 (patched bench) |

## Release 1.4 and release 1.5

Release 1.4's figures are those of runs/19; release 1.5's are from run `full` of runs/20 and the
project's own checks on its build.

| figure | release 1.4 | release 1.5 |
|---|---|---|
| placed cells of the function, without taps and fill | 70,101 | 70,396 |
| spare cells | none | 1,160 (58 groups), 131.1 um2 |
| placed utilization | 55.9% | 56.3% |
| global route overflow | 0 | 0 |
| setup, func SS | +29.2 ps | +8.8 ps |
| hold, FF | +2.0 ps (both modes) | +1.2 ps (both modes) |
| slack out of / into the memories, SS | +42.4 / +53.7 ps | +90.2 / +89.2 ps |
| power at the `workload` run, TT | 76.72 mW | 76.82 mW |
| of it: memories / clock / leakage | 33.95 / 7.92 / 1.45 mW | 33.95 / 8.09 / 1.45 mW |
| clock insertion, skew, port-register spread at SS | 267.4, 28.5, 13.7 ps | 264.0, 29.6, 14.4 ps |
| static IR drop, VDD / VSS | 1.61% / 2.04% | 1.58% / 2.03% |

The spares cost 0.10 mW, most of it on the leaf nets that their 116 flops join, and 0.4 points of
utilization. Setup repair added 633 cells more than in release 1.4, and the ingress ready decode,
release 1.4's tightest class, is again the worst end at +8.8 ps. The memory pins are now clocked
at the registers' mean at the clock tree stage too, as the routed balance had already put them;
the paths out of and into the memories keep over 89 ps of setup slack.

## Release 1.3 and release 1.4

Release 1.3's figures are those of runs/18 (run `full`, at 1.0 GHz); release 1.4's are from run
`full` of runs/19 (at 1.1 GHz) and the project's own checks on its build.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| period | 1,000 ps | 909 ps |
| power at the `workload` run, TT | 73.04 mW | 76.72 mW |
| of it: memories / registers / clock tree | 33.71 / 21.03 / 7.68 mW | 33.95 / 22.93 / 7.92 mW |
| of it: ports / repair / hold / other logic | 1.79 / 1.31 / 0.14 / 7.38 mW | 2.08 / 1.20 / 0.24 / 8.41 mW |
| energy of the `workload` run | 453.7 nJ | 433.6 nJ |
| setup, func SS | +10.1 ps | +29.2 ps |
| hold, FF | +1.8 ps (both modes) | +2.0 ps (both modes) |
| clock insertion, skew, port-register spread at SS | 283.1, 29.5, 12.2 ps | 267.4, 28.5, 13.7 ps |
| SLVT share | 1.1% (763 cells) | 8.1% (5,710 cells) |
| placed cells without taps and fill | 69,083 | 70,101 |
| of them: setup and design repair / clock tree / hold cells | 2,904 / 2,123 / 1,293 | 3,768 / 1,889 / 1,645 |
| static IR drop, VDD / VSS | 1.35% / 1.74% | 1.61% / 2.04% |

At 909 ps release 1.3's layout failed setup on 25 ends, worst -77.1 ps on the ingress ready
decode, where a hold cell sat on the input's shared chain. Release 1.4 reached 909 ps without an
RTL change: synthesis and the repairs aimed at the new period, hold repair kept off each input's
shared chain, and a two-port memory's clock gates balanced together (runs/19). The speed cost
1,018 placed cells (864 of them setup repair), 4,947 more SLVT cells and 3.68 mW, less than the
4.16 mW that release 1.3's switching would draw at the faster clock.

## Release 1.2 and release 1.3

Release 1.2's figures are those of runs/17 (run `eco`); release 1.3's are from run `full` of
runs/18 and the project's own checks on its build.

| figure | release 1.2 | release 1.3 |
|---|---|---|
| power at the `workload` run, TT | 110.82 mW | 73.04 mW |
| of it: memories / registers / clock tree | 71.65 / 20.76 / 7.64 mW | 33.71 / 21.03 / 7.68 mW |
| of it: ports / repair / hold / other logic | 1.82 / 1.15 / 0.21 / 7.58 mW | 1.79 / 1.31 / 0.14 / 7.38 mW |
| setup, func SS | +45.8 ps | +10.1 ps |
| hold, FF | +0.8 ps (both modes) | +1.8 ps (both modes) |
| clock insertion, skew, port-register spread at SS | 275.5, 25.3, 8.4 ps | 283.1, 29.5, 12.2 ps |
| placed cells without taps and fill | 69,342 | 69,083 |
| of them: clock tree / hold cells | 2,039 / 1,453 | 2,123 / 1,293 |
| static IR drop, VDD / VSS | 1.43% / 1.80% | 1.35% / 1.74% |

The gates save 37.78 mW against the 37.99 mW that the specification derives from the accesses.
Release 1.2's power by group is release 1.1's breakdown, since both drew 110.82 mW. Setup fell
by 35.7 ps on an ingress path that now carries a hold cell, after hold repair padded the ingress
inputs on the new clock tree (runs/18); it is met. Power, IR drop and memory figures are
estimates.

## Release 1.0 and release 1.1

The figures of release 1.0 are those of runs/15; its power by group and its per-rail IR drop are
from a rebuild of 788ebac during the work on release 1.1, which gave the recorded figures again.

| figure | release 1.0 (788ebac) | release 1.1 (d46fbf4) |
|---|---|---|
| setup, func SS | +23.3 ps | +46.2 ps |
| hold, FF | +4.7 ps (shift), +5.1 ps (func) | +0.8 ps (both modes) |
| placed cells without taps and fill | 70,985 | 69,340 |
| hold cells | 2,765 (3.9%) | 1,453 (2.1%) |
| gcell edges over capacity, global route | 35 | 0 |
| power at the `workload` run, TT | 110.61 mW | 110.82 mW |

## Closed and open

Closed in release 1.6: EXOKAY as an `AXI` fault, specified with each of its cases and reviewed
(rows R7-1 to R7-16); made as the first metal-only ECO on release 1.5's routed layout from two
spares, with no cell added, moved or resized and the base layers unchanged by sign-off's frozen
check; the bench change as a patch that fails on the frozen RTL; the spare check and the spare
list after an ECO; every target of release 1.5 held; release 1.5's setup margin traced to two hold
cells on a net shared with the ready decode and to port buffers moved inland (runs/21).

Closed in release 1.5: the spare cells derived in the specification and reviewed (rows R6-1 to
R6-11), inserted by the floorplan ahead of the taps and held through every stage, checked on the
routed layout with a check that fails on planted faults, and listed in the hand-off; every target
of release 1.4 held; the memory clock lead dropped from the specification and the flow, with the
memory paths' slack that shows it unneeded.

Closed in release 1.4: release 1.3's layout timed at 909 ps and its ends grouped by path class
(`make budget`); the plan's review, rows R5-1 to R5-12 in doc/design_review.rst; `clk_core` at
909 ps with every other target of release 1.3 held; a two-port memory's clock gates balanced
together on the routed layout.

Open:

- The placed count is 70,396 cells of the function against the 67,000 asked for, 295 more than
  release 1.4, and 1,160 spare cells apart from them. What limits it is in runs/16: about 60,600
  cells from synthesis, of which about 11,200 are inverters behind the scan flops' inverted
  outputs, 2,451 port buffers, about 1,850 cells of clock tree, about 2,300 cells of setup repair
  after the clock tree and about 1,400 of slew and load repair on the legal placement.
- Hold at FF meets by 1.2 ps at sign-off, and setup at SS by 8.8 ps at 909 ps. runs/21 traces
  the setup loss from release 1.4 and proposes the changes for the next base spin, none of them
  tried.
- After release 1.6, 30 registers near group 52 are 25.1 to 28.7 um from a complete spare group.
- The bench has no directed case for an error response on one piece of a split put before an open
  and the other after it, for gaps of three cycles or more after another scoreboard fault, or for
  EXOKAY on a put-with-signal in the random runs; `exokay_error_state`, `exokay_after_fault` and the
  unknown `axi_bresp[0]` cannot fail on the frozen RTL and were not seen to fail.
- The S7 clock-gate mutant stays a survivor. The block alone differs from it under two resets one
  cycle apart, which the specification rules out; behind the specified 16-cycle reset the
  equivalence checker found no difference but gave no answer within 1,200 s
  (doc/verification.rst, `make s7-proof`).
- A memory clock gate held open changes only power, so the locked bench cannot catch it. The
  access monitor does (`make access-counts-mutant`); a bench check that counts each memory's
  clock edges against its enables would.
- The bench does not run a flag fault inside the window in which a scoreboard fault of its
  connection reaches translation, because the reference model cannot decide it
  (doc/verification.rst).
- Power at 1.0 GHz on the 1.5 layout was not run (about 72.7 mW by scaling).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `chandalar_rxe.v` is the top |
| `tb/` | the self-checking testbench, the reference model and the macros' behavioural models |
| `eco/` | release 1.6's metal-only ECO (RTL and bench patches, used spares, the stage, the base digest, the make include) and the record of release 1.2's |
| `model/` | the Murphi models of the completion protocol and the scoreboard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script for each layout stage, the settings by stage and `flow.mk` |
| `tools/` | everything bound to the tools that run the flow; `tools/README.rst` gives versions and steps |
| `signoff/` | the sign-off configurations of release 1.5 (`chandalar_rxe.toml`) and release 1.6 (`chandalar_rxe_eco.toml`), the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes, the design review and the verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design
and bench checks, the flow through global placement and chain stitching, the equivalence proof of
that netlist against the RTL, the early sign-off of the placed DEF, the floorplan check with its
planted-fault case, and release 1.6's bench on the patched RTL and on the frozen RTL, where it must
fail. It prints one line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make final` | the whole flow to GDS and the hand-off views |
| `make handoff` | release 1.6's hand-off views in `build/eco/flow/handoff`, with their list, the rules, spare and abstract checks and the timing-model comparison and its planted-fault case (see `doc/integration.rst`); `make handoff-1.5` writes release 1.5's in `build/flow/handoff` |
| `make abstract-check-fails` | the abstract check and the abstract script against planted faults |
| `make signoff` | a clean build of release 1.5 to GDS and its own checks (`make checks`), the ECO and its own checks (`make eco-checks`), then the sign-off runs `full` (release 1.5) and `eco` (release 1.6), one after the other; `make -j2 signoff` runs the two sets of checks side by side |
| `make eco-final`, `make eco-checks` | release 1.6: the patched copies, the patched RTL's synthesis, the ECO stage and its final views; its own checks, with the spare check's and the base check's planted faults |
| `make eco-bench`, `make eco-bench-frozen` | release 1.6's bench on the patched RTL, and on the frozen RTL, where it must fail |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis and the layout stages through detailed placement, then the floorplan check |
| `make ci-equiv` | the equivalence proof of the stitched placement netlist |
| `make scan-check`, `make xcheck`, `make xcheck-netlist` | the scan shift simulation through every chain, and the four-state reset check on the RTL and on the routed netlist |
| `make rules-check`, `make clock-check` | the manufacturability rules and the clock budgets on the routed database |
| `make -j2 hold-classes`, `make cell-breakdown` | the hold buffers by the path they delay, and the placed cells by origin and by the stage that put them in, on the hand-off views; `flow/power_groups.py` adds sign-off's power up by the same groups |
| `make s7-proof`, `make s7-proof-fails` | the sequential equivalence proof of the S7 clock-gate mutant (no answer within its budget, so it fails), and its planted-fault case |
| `make access-counts`, `make access-counts-fails`, `make access-counts-mutant` | each memory's reads and writes in the `workload` run, checked against its gated clock edges; the check on a memory that does not exist; and the bench and the check on held memory-gate enables (the bench passes, the check fails) |
| `make register-holds` | how often the largest register groups keep their whole word in the `workload` run; `flow/register_power.py` ranks the groups by sign-off's power |
| `make budget` | the routed layout timed at `BUDGET_PERIOD` (909 ps by default), its setup ends under `BUDGET_MARGIN` (50 ps) grouped by path class with each class's stages |
| `make checks` | the project's own checks on the routed database: rules, clock budgets, utilization and SLVT, scan shift through every chain, four-state reset |
| `make layout-picture` | `doc/layout.png` from the hand-off views |
| `make model` | the Murphi models (needs rumur; not part of CI) |

The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts as signed off. The
project needs `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and is never committed.
