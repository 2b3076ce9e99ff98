# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![routed layout by unit](doc/layout.png)

The picture is a routed build of the run 11 flow, with the same 87,878 cells and 20,120 hold
buffers as run 11 (commit 928adb6, sign-off run `full3`): the macro row along the north edge, the
translation group in the west half and the completion group in the east half, with the payload
band along the south half. Cells are coloured by unit. A cell whose name carries no unit takes the
unit of the nearest register or memory that it feeds. Hold buffers are yellow, and the clock tree
above the leaf level is drawn in black with its wires. The routed wiring alone is in
`doc/routed.png`.

**Status: not signed off (SIGNOFF OPEN).** The last full sign-off run (runs/11, `full3`) passed
27 checks in both modes at SS, TT and FF: function, coverage, mutants, equivalence, gate-level
simulation, crossings, setup and hold, clocks, electrical, power, static IR drop, routing, DRC
and LVS. Only `sdc` stays open, on the pending rows for the scan ports' functional-mode budgets,
loads and drivers, which the specification's limits do not give (see `signoff/pending`). The
run's figures are recorded in `runs/signoff.csv`, and a repeat on commit 15d43d4 (`full4`) ended
SIGNOFF OPEN with 28 checks passed and only `sdc` open.

**RTL freeze: commit d947108.** The RTL outline is fixed from that commit on; a later RTL change
needs a reason from a report, a review or a failing test. No known RTL limitation remains: the
one listed at freeze (a `CFG_OPEN` decided in the cycle of a fault of its connection) could not be
made to happen, since the scoreboard applies an open and a fault of one connection in different
cycles, and the `config` run sweeps an error response over every cycle round an open.

## Targets

| target | limit | measured | commit, run |
|---|---|---|---|
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,024 Gb/s | 928adb6, bench run `workload` in sign-off run `full3` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | 928adb6, bench run `latency`, `full3` |
| AW against the put's first W beat | no later | 1 cycle earlier | 928adb6, bench run `latency`, `full3` |
| back-to-back completions on one connection | one per cycle | one per cycle | 928adb6, bench run `completions`, `full3` |
| setup, func mode, SS with 5% OCV | met | +61.0 ps | 928adb6, `full3` (runs/11) |
| hold, func and shift modes, SS to FF | met | +12.4 ps at FF, +29.7 ps at SS | 928adb6, `full3` (runs/11) |
| setup, shift mode | met | +7.47 ns | 928adb6, `full3` (runs/11) |
| SLVT share of cells | at most 35% | 2.0% (1,718 of 87,878) | 928adb6, runs/11 (own check) |
| static IR drop per rail, 3 mW a macro | at most 3% | 1.51% (10.6 mV), an estimate | 928adb6, `full3` (runs/11) |
| manufacturability rules on the routed database | no violation | none (reserved tracks, padding, clock layers) | 928adb6, runs/11 (own check) |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 275.4 ps, 25.8 ps, 13.1 ps at SS | 928adb6, runs/11 (own check) |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | 928adb6, `full3`; also in CI |
| placed cells | about 50,000 planned | 87,878 (no taps or fill), 20,120 of them hold buffers; the plan is corrected in runs/01 | 928adb6, `full3` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `chandalar_rxe.v` is the top |
| `tb/` | the self-checking testbench, the reference model and the macros' behavioural models |
| `model/` | the Murphi models of the completion protocol and the scoreboard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script for each layout stage, the settings by stage and `flow.mk` |
| `tools/` | everything bound to the tools that run the flow; `tools/README.rst` gives versions and steps |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes, the design review and the verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design
and bench checks, the flow through global placement and chain stitching, the equivalence proof of
that netlist against the RTL, the early sign-off of the placed DEF, and the floorplan check with
its planted-fault case. It prints one line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make final` | the whole flow to GDS and the hand-off views |
| `make handoff` | the hand-off views of one run in `build/flow/handoff`, with their list, the rules and abstract checks and the timing-model comparison (see `doc/integration.rst`) |
| `make abstract-check-fails` | the abstract check and the abstract script against planted faults |
| `make signoff` | the flow from a clean build to GDS, the own checks, then the full sign-off run |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis and the layout stages through detailed placement, then the floorplan check |
| `make ci-equiv` | the equivalence proof of the stitched placement netlist |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain, and the four-state reset check |
| `make rules-check`, `make clock-check` | the manufacturability rules and the clock budgets on the routed database |
| `make -j2 hold-classes`, `make cell-breakdown` | the hold buffers by the path they delay, and the placed cells by origin, on the hand-off views |
| `make layout-picture` | `doc/layout.png` from the hand-off views |
| `make model` | the Murphi models (needs rumur; not part of CI) |

The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts as signed off. The
project needs `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and is never committed.
