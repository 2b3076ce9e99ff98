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

The picture is the routed layout of release 1.9 (commit abad1e0, runs/24): the macro row along
the north edge, the ingress in the south-west, the payload band along the south half, the write
issue along the east edge, and the scoreboard and signal units under the macros and in the
north-west and north-east corners. Cells are coloured by unit; a cell whose name carries no unit takes the unit of the
nearest register or memory that it feeds. Hold cells are yellow, the spare groups deep pink, and
the clock tree above the leaf level is drawn in black with its wires. The pin channels between the
memories hold no rows north of 16 um from their mouths.

**Status: release 1.9 signed off at 1.1 GHz (SIGNOFF PASS).** From a clean clone of commit
abad1e0, `make signoff` (with `--record`) built the block to GDS, ran the project's own checks
and ended in SIGNOFF PASS for `signoff/chandalar_rxe.toml` (run `full`), with the list of open
items (`tb/pending`) empty, at `period_ns` 0.909 and 77.79 mW at the `workload` run at TT,
against the goal of 80 mW. The release run (`signoff run ... --release`) ended in SIGNOFF PASS,
`record` included. The project's own checks passed on the routed database: manufacturability
rules, clock budgets at every corner, utilization and SLVT share, the spare cells, scan shift
through all 16 chains of the routed netlist and the four-state reset check on the RTL and on the
routed netlist.

**Release 1.9: one RTL repair, as a base-layer spin.** Legal input showed a fault of release 1.8's
RTL at the ports, mended at its cause (doc/design_review.rst, row R10-1). A probe of a marked pair
reserved the spare overflow entry for either connection of the pair that held a table signal, so
a connection that had dropped nothing, with its table signal due and its head past every PSN it
had sent, could hold the reservation for as long as it sent nothing, and every resend of its
partner's gap-closing put-with-signal was dropped. A drop now sets its connection's drop bit,
kept in the pending macro, and a probe reserves the spare entry only when that bit is set and the
table signal's PSN lies beyond the head, so the put at the head was sent and must still come.

The repair changes the netlist, so release 1.9 is laid out anew from its RTL: new base layers and
masks, with the pins, their order and the outline of release 1.8 (runs/24). The clock tree now
cuts a clock gate's registers into copies at the widest gap between them, since the median cut
left a 96 um gated branch that the router took below M6, and the ECO stage repairs hold again
after its detour rounds. No ECO of release 1.8 was made. The ECO files of release 1.6 stay in
`eco/`, outside the build and CI, and run at commit 44c72fc (eco/README.rst). The repair has a
bench case, and `make bench-before-repair`, a CI step, runs the bench on release 1.8's RTL, where
the case fails its run.

The message model runs within five minutes again: its drop marks go only to connections whose
drop bit is set, an exact reduction, so no size was cut (the specification's 'Protocol models').

**Spare cells.** 58 groups of 17 spares and three tie cells (1,160 cells, 131.1 um2), placed ahead
of the taps so that every register lies within 25 um of a complete group (22.71 um at most),
locked and held through every stage, with their inputs on tie nets and their outputs open. Every
spare flop is on the leaf net of its nearest register. `make handoff` lists them in
`spare_cells.tsv`.

**The 1.0 GHz chip.** The layout and views serve a 1.0 GHz chip as they are: every setup path
gains 91 ps at the longer period (+37.3 ps at 909 ps is about +128 ps at 1,000 ps), and hold,
the clock tree and the port budgets do not depend on the period. Power at 1.0 GHz was not run.

**Releases.** Each was built from a clean clone with an empty `build/`: `make signoff` (with
`--record`), `make handoff` for the views of `doc/integration.rst`, and the release run of its
configuration.

| release | commit | record | what changed |
|---|---|---|---|
| 1.9 | abad1e0 | runs/24 | a probe reserves the spare overflow entry only for a connection that dropped and whose table signal lies beyond its head; clock gate copies cut at the widest gap within 60 um, hold repaired again after the ECO's detour rounds; a base-layer spin |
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

Every figure is from the release of release 1.9 at commit abad1e0 (runs/24): sign-off run
`full` of `make signoff`, the release run, the hand-off run `handoff`, or the project's own checks
(`make checks`).

| target | limit | measured | run |
|---|---|---|---|
| clock period of `clk_core` | at most 909 ps (the project's goal; 1,000 ps in the locked limits) | 909 ps | `full` |
| power at the `workload` run, TT | at most 80 mW | 77.79 mW, of it 33.95 mW memories and 9.24 mW clock, spares included; an estimate | `full` |
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,126.5 Gb/s | bench run `workload`, `full` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `full` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `full` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `full` |
| releases under a response in every cycle | one per 18 cycles (the specification's 'Latency and throughput') | one per 18 cycles | bench run `completions`, `full` |
| setup, both modes, SS to FF with 5% OCV | met | +37.3 ps (func SS, at 909 ps) | `full` |
| hold, both modes, SS to FF | met | +2.02 ps (FF) | `full` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `full` |
| SLVT share of cells | at most 35% | 7.5% (5,609 of 74,406, spares counted) | own check (`make checks`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 1.91% (13.4 mV, VSS) and 1.41% (9.86 mV, VDD), an estimate | `full` |
| manufacturability rules on the routed database | no violation, spares counted | none (reserved tracks, padding of 38,715 cells, clock layers) | own check |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 260.4 ps, 29.2 ps, 15.3 ps at SS | own check |
| two-port memories, write less read clock | -2 to 10 ps at every corner | -0.2 to 0.6 ps (SS), -0.1 to 0.5 ps (TT), -0.1 to 0.4 ps (FF) | own check |
| spare cells | every group complete and placed, every register within 25 um of one, every flop on its nearest register's leaf net, inputs on tie nets, outputs unloaded | 58 groups, furthest register 22.71 um, 116 flops on leaf nets, 986 outputs open | own check (`make spare-check`) |
| coverage | 90% of lines and branches | 100% lines (952 of 952), 99.3% branches (547 of 551) | `full` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 19 of 20 and one proved equivalent, the one left the S7 clock-gate enable, argued and not proved; `aw_room_ready`, a survivor of release 1.8's draw, is not in this draw and stays argued; a memory gate held open is a listed miss of the bench | `full`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 34,208 bits through 16 chains of 1,052 to 1,053 flops | own check |
| outputs known after reset | no X | control outputs known for 400 cycles, with the B response unknown throughout, on the RTL and the routed netlist | own check |
| timing models against the routed design | optimistic by at most 1 ps | at most 0.20 ps (late output arc of `scan_out[2]`, TT); a planted fault of 4.79 ps caught | `handoff` (`make model-compare`) |
| pins and abstract | unchanged | pins, their layers, shapes and order, and the die area equal release 1.8's, and the abstract LEF is release 1.8's byte for byte (runs/24) | `handoff`, runs/24 |
| placed cells | at most 67,000, hold cells under 3%; may grow by the gates only | 73,246 of the function (no taps, fill or spares), 1,112 (1.5%) of them hold cells, and 1,160 spare cells; the count is missed, see below | `full`, `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Release 1.8 and release 1.9

Release 1.8's figures are those of run `full` of runs/23; release 1.9's are from run `full` of
runs/24 and the project's own checks on its build.

| figure | release 1.8 | release 1.9 |
|---|---|---|
| synthesis of the sign-off's RTL (`synth_cells`) | 63,786 | 63,548 |
| registers from synthesis | 16,843 | 16,845 |
| frozen core at the floorplan | 49.4% | 49.4% |
| placed cells of the function, without taps, fill and spares | 73,746 | 73,246 |
| clock tree: buffers, copies of gates, delay cells | 1,401, 107, 771 | 1,158, 198, 871 |
| placed utilization | 57.9% | 57.9% |
| setup, func SS / hold, FF | +33.2 / +1.30 ps | +37.3 / +2.02 ps |
| power at the `workload` run, TT | 77.83 mW | 77.79 mW |
| wire length | 808,721 um | 807,042 um |
| clock insertion, skew, port-register spread at SS | 287.0, 29.5, 15.6 ps | 260.4, 29.2, 15.3 ps |
| SLVT share | 7.3% | 7.5% |
| complete spare groups | 58; furthest register 22.71 um | 58; furthest register 22.71 um |
| coverage, mutants | 100% / 98.9%; 30 of 30, 18 of 20 | 100% / 99.3%; 30 of 30, 19 of 20 |

The clock gates' copies, cut at the widest gap within 60 um, shorten the branches, so the
insertion delay falls by 27 ps and the hold cells by 308. The worst setup end is now
`ing_data[95]` into the ingress ready decode, a port path. A first layout with release 1.8's
rule for the copies left a clock net below M6 and a hold miss, and a cut at the median within
60 um cost 2.3 mW of clock power (runs/24).

## Closed and open

Closed in release 1.9: a probe that reserved the spare overflow entry for the other connection of
a marked pair, which could hold it while sending nothing (review row R10-1), mended at its cause in
the RTL, with a bench case that fails on release 1.8's RTL and passes on release 1.9's; the
message model brought to the repaired rule and back within its five-minute budget without a cut
in size; a new layout with every target of release 1.8 but the placed count held.

Closed in release 1.8: the `OVERFLOW` drops that held every stage as notices, and the `HEAD` event
from before an open that could leave after `ing_ready` rose again (rows R9-1 and R9-2). Closed in
release 1.7: the AW queue stall, the `OVERFLOW` drop that could lock a connection and the release
wait (rows R8-1 to R8-3); release 1.6 folded into `rtl/` and `tb/`. Closed in release 1.6: EXOKAY
as an `AXI` fault (rows R7-1 to R7-16), made as the first metal-only ECO on release 1.5's routed
layout from two spares.

Open:

- The placed count is 73,246 cells of the function against the 67,000 asked for, and 1,160 spare
  cells apart from them. What limits the count is in runs/16: about 63,500 cells from synthesis,
  many of them inverters behind the scan flops' inverted outputs, 2,452 port buffers, 2,227 cells
  of clock tree, 4,273 of setup and design repair and 1,112 hold cells (`make cell-breakdown`).
- The starting utilization of release 1.9's netlist is 49.4% of the core frozen at RTL freeze,
  above the 48% that the outline was sized for; the floorplan plan allows up to 49.5%, and the
  outline is kept so that the pins and the die stay those of earlier releases.
- Hold at FF meets by 2.02 ps; setup at SS by 37.3 ps.
- The spare entry's reservation is for a put that has been sent, not always for a put-with-signal.
  A probe reserves it for a connection that has dropped a put-with-signal since its table entry
  was armed and whose head lies below its table signal's PSN. The put at that head was sent before
  the table signal's; if it carries no signal, its response ends the reservation. The reservation
  lasts until that put arrives, or an open or a fault of the connection, so a connection whose
  packet pipeline never delivers a PSN that it has sent ahead of a later one would hold the spare
  entry from every other connection. A rule that reserved only for a dropped PSN equal to the head
  needs each connection's lowest dropped PSN since its last probe, which a drop cannot read back
  in its own cycle (runs/24).
- The message model's fragment kinds repeat every three PSNs, and it probes a marked connection
  at any time rather than by the scan; the case of nine parked PSNs, the lock of two connections
  through the shared queue and the timing of the scan are in the bench, not in the model. The
  pipeline model leaves the drop bit and the probes out (the specification's 'Protocol models').
- The bench has no directed case for an error response on one piece of a split put before an open
  and the other after it, for gaps of three cycles or more after another scoreboard fault, or for
  EXOKAY on a put-with-signal in the random runs; `exokay_error_state`, `exokay_after_fault` and the
  unknown `axi_bresp[0]` cannot fail on release 1.5's RTL and were not seen to fail. The random
  runs never arm a signal in the spare entry, so that path is covered by the directed cases alone.
- The mutant of the AW queue's room test with `axi_awready` high stuck at room (`aw_room_ready`)
  survived release 1.8's draw and is not in release 1.9's. In about 1,160 sequences built to reach
  it, the W port register and its skid were full whenever the queue held four pieces after an
  edge, so the W room test stopped the stages too; this is argued from those trials, not proved
  (doc/verification.rst, 'Listed misses').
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
  release 1.8's at 600 s, so `make ci-equiv` fails and CI does not run it; it was not run on
  release 1.9's. The sign-off command's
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
planted-fault case, and the bench on release 1.8's RTL, where the repair's case must fail. It
prints one line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make final` | the whole flow to GDS and the hand-off views |
| `make handoff` | the hand-off views in `build/flow/handoff`, with their list, the rules, spare and abstract checks and the timing-model comparison and its planted-fault case (see `doc/integration.rst`) |
| `make abstract-check-fails` | the abstract check and the abstract script against planted faults |
| `make signoff` | a clean build to GDS, the project's own checks (`make checks`) and the sign-off run `full`; `make -j2 signoff` runs the checks side by side |
| `make bench-before-repair` | the bench on release 1.8's RTL (`rtl/` with `tests/repairs/release_1.8_rtl.patch`), which passes only when the repair's case fails its run |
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
