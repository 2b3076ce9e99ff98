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

The picture is the routed layout of release 1.8 (commit 39ad4bd, runs/23): the macro row along
the north edge, the ingress in the south-west, the payload band along the south half, the write
issue along the east edge, and the scoreboard and signal units under the macros and in the
north-west and north-east corners. Cells are coloured by unit; a cell whose name carries no unit takes the unit of the
nearest register or memory that it feeds. Hold cells are yellow, the spare groups deep pink, and
the clock tree above the leaf level is drawn in black with its wires. The pin channels between the
memories hold no rows north of 16 um from their mouths.

**Status: release 1.8 signed off at 1.1 GHz (SIGNOFF PASS).** From a clean clone of commit
39ad4bd, `make signoff` (with `--record`) built the block to GDS, ran the project's own checks
and ended in SIGNOFF PASS for `signoff/chandalar_rxe.toml` (run `full`), with the list of open
items (`tb/pending`) empty, at `period_ns` 0.909 and 77.83 mW at the `workload` run at TT,
against the goal of 80 mW. The release run (`signoff run ... --release`) ended in SIGNOFF PASS,
`record` included. The project's own checks passed on the routed database: manufacturability
rules, clock budgets at every corner, utilization and SLVT share, the spare cells, scan shift
through all 16 chains of the routed netlist and the four-state reset check on the RTL and on the
routed netlist.

**Release 1.8: two RTL repairs, as a base-layer spin.** Legal input showed two faults of release
1.7's RTL at the ports, and each is mended at its cause (doc/design_review.rst, rows R9-1 and
R9-2):

- every `OVERFLOW` drop went to the scoreboard as a notice, and six waiting notices held every
  stage, so under a stream of responses 24 drops held the ingress for 85 cycles and 237 fragments
  entered in 300 cycles, against 276 under the overflow hold alone. A drop now marks its
  connection's pair, and the scoreboard probes the marked pairs in free slots or after 16 cycles
  of waiting; a probe reserves the spare overflow entry for its connection's head, so the
  put-with-signal that closes a PSN gap is still written on a resend;
- a `HEAD` event recorded before an open could leave after the open's beat and after `ing_ready`
  rose again, so a packet pipeline that followed the window rule could fault the connection with
  `WINDOW`. `ing_ready` now stays low after an open's beat until no such event waits, and the
  window rule says that a `HEAD` taken in that time does not count as reported.

The repairs add 153 registers, so release 1.8 is laid out anew from its RTL: new base layers and
masks, with the pins, their order and the outline of release 1.7 (runs/23). No ECO of release 1.7
was made. The ECO files of release 1.6 stay in `eco/`, outside the build and CI, and run at commit
44c72fc (eco/README.rst). Each repair has a bench case, and `make bench-before-repair`, a CI step,
runs the bench on release 1.7's RTL, where each case fails its run.

**Spare cells.** 58 groups of 17 spares and three tie cells (1,160 cells, 131.1 um2), placed ahead
of the taps so that every register lies within 25 um of a complete group (22.71 um at most),
locked and held through every stage, with their inputs on tie nets and their outputs open. Every
spare flop is on the leaf net of its nearest register. `make handoff` lists them in
`spare_cells.tsv`.

**The 1.0 GHz chip.** The layout and views serve a 1.0 GHz chip as they are: every setup path
gains 91 ps at the longer period (+33.2 ps at 909 ps is about +124 ps at 1,000 ps), and hold,
the clock tree and the port budgets do not depend on the period. Power at 1.0 GHz was not run.

**Releases.** Each was built from a clean clone with an empty `build/`: `make signoff` (with
`--record`), `make handoff` for the views of `doc/integration.rst`, and the release run of its
configuration.

| release | commit | record | what changed |
|---|---|---|---|
| 1.8 | 39ad4bd | runs/23 | `OVERFLOW` drops mark their connection's pair and never hold the stages, the spare entry reserved by a probe of a marked pair; `ing_ready` held after an open's beat until no `HEAD` of its connection from before the open waits; a base-layer spin |
| 1.7 | 279528b | runs/22 | the AW queue of five slots, a spare overflow entry reserved by an `OVERFLOW` drop at the head, a release's wait counted while the release ahead is in the pipeline; a base-layer spin; release 1.6 folded into `rtl/` and `tb/`; the ECO stage's detour and spare-leaf rounds |
| 1.6 | 2343cd5 | runs/21 | every B response but OKAY is an `AXI` fault (EXOKAY was success); a metal-only ECO on release 1.5's routed database from two spare cells, on M1 to M7 and V1 to V6; RTL and bench as patches in `eco/`, which a clean clone of 44c72fc builds with `make signoff` |
| 1.5 | a7ae0e6 | runs/20 | 58 groups of spare cells for metal-only ECOs ahead of the taps, the pin channels' northern rows removed, the memory pins clocked at the registers' mean; RTL unchanged |
| 1.4 | 75eca55 | runs/19 | `clk_core` at 909 ps (1.1 GHz), same outline and port budgets; repairs aimed above zero, hold cells kept off the inputs' shared chains, a two-port memory's gates balanced together; RTL unchanged |
| 1.3 | 3aa5756 | runs/18 | a clock gate in front of every memory clock pin, enabled by the access that drives the memory; release 1.2's change folded into `rtl/` and `tb/` |
| 1.2 | 6a1819f | runs/17 | a put-with-signal whose flag address has any of bits 2:0 set is a `FLAG` fault; made as an ECO of two gates on the routed release 1.1 database. At its commit, its RTL was `rtl/` with `eco/rtl.patch` and its bench `tb/` with `eco/bench.patch` |
| 1.1 | d46fbf4 | runs/16 | the flow only, on the frozen RTL: global route at zero overflow (straps moved into gcell columns, fewer stacks over the memories, no placement under the signal table, layer capacities), no design repair kept from global placement, hold padded only where it is missed, larger delay cells on inputs with setup slack, the scan enable repaired on the routed wires |
| 1.0 | 788ebac | runs/15 | first signed-off release |

Each earlier release still builds from its commit. A clean clone of 788ebac gave release 1.0's
recorded 70,985 placed cells and 110.61 mW in the `workload` run during the work on release 1.1.
At commits before 75eca55 the block is built at 1.0 GHz.

## Targets

Every figure is from the release of release 1.8 at commit 39ad4bd (runs/23): sign-off run
`full` of `make signoff`, the release run, the hand-off run `handoff`, or the project's own checks
(`make checks`).

| target | limit | measured | run |
|---|---|---|---|
| clock period of `clk_core` | at most 909 ps (the project's goal; 1,000 ps in the locked limits) | 909 ps | `full` |
| power at the `workload` run, TT | at most 80 mW | 77.83 mW, of it 33.95 mW memories and 8.81 mW clock, spares included; an estimate | `full` |
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,126.5 Gb/s | bench run `workload`, `full` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `full` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `full` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `full` |
| releases under a response in every cycle | one per 18 cycles (the specification's 'Latency and throughput') | one per 18 cycles | bench run `completions`, `full` |
| setup, both modes, SS to FF with 5% OCV | met | +33.2 ps (func SS, at 909 ps) | `full` |
| hold, both modes, SS to FF | met | +1.30 ps (FF) | `full` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `full` |
| SLVT share of cells | at most 35% | 7.3% (5,453 of 74,906, spares counted) | own check (`make checks`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 2.05% (14.4 mV, VSS) and 1.62% (11.3 mV, VDD), an estimate | `full` |
| manufacturability rules on the routed database | no violation, spares counted | none (reserved tracks, padding of 38,710 cells, clock layers) | own check |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 287.0 ps, 29.5 ps, 15.6 ps at SS | own check |
| two-port memories, write less read clock | -2 to 10 ps at every corner | -0.6 to 0.1 ps (SS), -0.4 to 0.1 ps (TT and FF) | own check |
| spare cells | every group complete and placed, every register within 25 um of one, every flop on its nearest register's leaf net, inputs on tie nets, outputs unloaded | 58 groups, furthest register 22.71 um, 116 flops on leaf nets, 986 outputs open | own check (`make spare-check`) |
| coverage | 90% of lines and branches | 100% lines (950 of 950), 98.9% branches (541 of 547) | `full` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 18 of 20, the two left the S7 clock-gate enable and the AW room test with `axi_awready` high (`aw_room_ready`), both argued and not proved; a memory gate held open is a listed miss of the bench | `full`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 34,208 bits through 16 chains of 1,052 to 1,053 flops | own check |
| outputs known after reset | no X | control outputs known for 400 cycles, with the B response unknown throughout, on the RTL and the routed netlist | own check |
| timing models against the routed design | optimistic by at most 1 ps | at most 0.17 ps (early output arc of `evt_conn[5]`, SS); a planted fault of 4.75 ps caught | `handoff` (`make model-compare`) |
| pins and abstract | unchanged | pins, their layers, shapes and order, and the die area equal release 1.7's, and the abstract LEF is release 1.7's byte for byte (runs/23) | `handoff`, runs/23 |
| placed cells | at most 67,000, hold cells under 3%; may grow by the gates only | 73,746 of the function (no taps, fill or spares), 1,420 (1.9%) of them hold cells, and 1,160 spare cells; the count is missed, see below | `full`, `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Release 1.7 and release 1.8

Release 1.7's figures are those of run `full` of runs/22; release 1.8's are from run `full` of
runs/23 and the project's own checks on its build.

| figure | release 1.7 | release 1.8 |
|---|---|---|
| synthesis of the sign-off's RTL (`synth_cells`) | 62,874 | 63,786 |
| registers from synthesis | 16,690 | 16,843 |
| frozen core at the floorplan | 49.0% | 49.4% |
| placed cells of the function, without taps, fill and spares | 72,719 | 73,746 |
| placed utilization | 57.4% | 57.9% |
| setup, func SS / hold, FF | +1.14 / +1.35 ps | +33.2 / +1.30 ps |
| power at the `workload` run, TT | 77.37 mW | 77.83 mW |
| wire length | 812,566 um | 808,721 um |
| clock insertion, skew, port-register spread at SS | 287.6, 27.8, 12.7 ps | 287.0, 29.5, 15.6 ps |
| SLVT share | 8.2% | 7.3% |
| complete spare groups | 58; furthest register 22.71 um | 58; furthest register 22.71 um |
| coverage, mutants | 100% / 98.9%; 30 of 30, 18 of 20 | 100% / 98.9%; 30 of 30, 18 of 20 |

Setup at SS rose from +1.14 to +33.2 ps. The worst end is still the enable of the W data clock
gates, which `axi_wready` selects between two registered values; the new placement and tree give
it 32 ps more, which was not traced further. Hold is padded to a few picoseconds, as before.

## Closed and open

Closed in release 1.8: the `OVERFLOW` drops that held every stage as notices, and the `HEAD` event
from before an open that could leave after `ing_ready` rose again (review rows R9-1 and R9-2,
formerly R8-4 and R8-5), each mended at its cause in the RTL, with a bench case that fails on
release 1.7's RTL and passes on release 1.8's; the message model brought to the new reservation;
the order of `OVERFLOW` events against the others, stated alike in the specification and the
interface; a new layout with every target of release 1.7 but the placed count held.

Closed in release 1.7: the AW queue stall, the `OVERFLOW` drop that could lock a connection and
the release wait (rows R8-1 to R8-3); release 1.6 folded into `rtl/` and `tb/`. Closed in release
1.6: EXOKAY as an `AXI` fault (rows R7-1 to R7-16), made as the first metal-only ECO on release
1.5's routed layout from two spares.

Open:

- The placed count is 73,746 cells of the function against the 67,000 asked for, 1,027 more than
  release 1.7, and 1,160 spare cells apart from them. The repairs add 153 registers and about 900
  cells to synthesis. What limits the count is in runs/16: about 63,800 cells from synthesis, many
  of them inverters behind the scan flops' inverted outputs, 2,452 port buffers, 2,279 cells of
  clock tree, 4,204 of setup and design repair and 1,420 hold cells (`make cell-breakdown`).
- The starting utilization of release 1.8's netlist is 49.4% of the core frozen at RTL freeze,
  above the 48% that the outline was sized for; the floorplan plan allows up to 49.5%, and the
  outline is kept so that the pins and the die stay those of earlier releases. A first form of the
  repair with a mark for each of the 256 connections started at 49.7% and did not route (runs/23).
- Hold at FF meets by 1.30 ps; setup at SS by 33.2 ps.
- A probe of a marked pair can reserve the spare entry for the other connection of the pair when
  that connection holds a signal and waits behind a gap of its own. The connection that dropped
  then waits until that reservation ends at the other's next advance, arm, open or fault. A
  connection whose sender never closes its gap can therefore hold the spare entry from its pair
  partner, as it can from any connection in release 1.7's design once it reserved.
- The message model's fragment kinds repeat every three PSNs, and it probes a marked connection
  at any time rather than by the scan; the case of nine parked PSNs,
  the lock of two connections through the shared queue and the timing of the scan are in the
  bench, not in the model.
- The bench has no directed case for an error response on one piece of a split put before an open
  and the other after it, for gaps of three cycles or more after another scoreboard fault, or for
  EXOKAY on a put-with-signal in the random runs; `exokay_error_state`, `exokay_after_fault` and the
  unknown `axi_bresp[0]` cannot fail on release 1.5's RTL and were not seen to fail. The random
  runs never arm a signal in the spare entry, so that path is covered by the directed cases alone.
- The mutant of the AW queue's room test with `axi_awready` high stuck at room (`aw_room_ready`)
  survives. In about 1,160 sequences built to reach it, the W port register and its skid were
  full whenever the queue held four pieces after an edge, so the W room test stopped the stages
  too; this is argued from those trials, not proved (doc/verification.rst, 'Listed misses').
- The S7 clock-gate mutant stays a survivor. The block alone differs from it under two resets one
  cycle apart, which the specification rules out; behind the specified 16-cycle reset the
  equivalence checker found no difference but gave no answer within 1,200 s
  (doc/verification.rst, `make s7-proof`).
- A memory clock gate held open changes only power, so the bench cannot catch it. The access
  monitor does (`make access-counts-mutant`); a bench check that counts each memory's clock edges
  against its enables would.
- The bench does not run a flag fault inside the window in which a scoreboard fault of its
  connection reaches translation, because the reference model cannot decide it
  (doc/verification.rst).
- The equivalence checker gave no answer on release 1.7's stitched netlist (exit 2 with budgets of
  600 and 1,500 s, with the reset named and with registers paired; tools/README.rst), nor on
  release 1.8's at 600 s, so `make ci-equiv` fails and CI does not run it. The sign-off command's
  `equiv` and `rtl` checks proved the routed netlist equal to the RTL in run `full`.
- Not checked: timed simulation; power at corners other than TT and at 1.0 GHz.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `chandalar_rxe.v` is the top |
| `tb/` | the self-checking testbench, the reference model and the macros' behavioural models |
| `eco/` | release 1.6's metal-only ECO (RTL and bench patches, used spares, the stage, the base digest, the make include, the sign-off configuration), outside the build and run at commit 44c72fc, and the record of release 1.2's |
| `model/` | the Murphi models of the completion protocol and the scoreboard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script for each layout stage, the settings by stage and `flow.mk` |
| `tools/` | everything bound to the tools that run the flow; `tools/README.rst` gives versions and steps |
| `signoff/` | the sign-off configuration (`chandalar_rxe.toml`) and the locked limits; the list of open items is `tb/pending` |
| `doc/` | the specification, the interface, the integration notes, the design review and the verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement and chain stitching, the
early sign-off of the placed DEF, the floorplan check with its
planted-fault case, and the bench on release 1.7's RTL, where each repair's case must fail. It
prints one line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make final` | the whole flow to GDS and the hand-off views |
| `make handoff` | the hand-off views in `build/flow/handoff`, with their list, the rules, spare and abstract checks and the timing-model comparison and its planted-fault case (see `doc/integration.rst`) |
| `make abstract-check-fails` | the abstract check and the abstract script against planted faults |
| `make signoff` | a clean build to GDS, the project's own checks (`make checks`) and the sign-off run `full`; `make -j2 signoff` runs the checks side by side |
| `make bench-before-repair` | the bench on release 1.7's RTL (`rtl/` with `tests/repairs/release_1.7_rtl.patch`), which passes only when each repair's case fails its run |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis and the layout stages through detailed placement, then the floorplan check |
| `make ci-equiv` | the equivalence proof of the stitched placement netlist (no answer on release 1.7's and 1.8's netlists, see Open) |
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
