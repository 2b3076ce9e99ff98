# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![routed layout](doc/routed.png)

The picture is the routed design of run 04 (commit 2d056fa's RTL, sign-off run `full1`): the
macro row along the north edge, the translation group in the west half and the completion group
in the east half, with the payload band along the south half.

**Status: not signed off.** The block has been taken to GDS and through one full sign-off run in
both modes at SS, TT and FF (runs/04). Function, equivalence, gate-level simulation, coverage,
mutants, crossings, functional-mode setup and hold, clocks, routing, DRC and LVS passed. Static
IR drop and the scan ports' functional-mode budgets are open. Scan-shift hold at the input ports
and the one missing port buffer were repaired in the flow, and that layout passed sign-off's slack
and electrical checks (runs/09); a second full run on the committed scripts is still to be made.
Every miss stands in `signoff/pending` with its figure and cause. RTL freeze is not declared yet.

## Targets

| target | limit | measured | commit, run |
|---|---|---|---|
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,024 Gb/s | 2d056fa, bench run `workload` in sign-off run `full1` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | 2d056fa, bench run `latency`, `full1` |
| AW against the put's first W beat | no later | 1 cycle earlier | 2d056fa, bench run `latency`, `full1` |
| back-to-back completions on one connection | one per cycle | one per cycle | 2d056fa, bench run `completions`, `full1` |
| setup, func mode, SS with 5% OCV | met | +63.9 ps | 2d056fa, `full1` (runs/04) |
| hold, func mode, SS and FF | met | +9.5 ps at SS, +1.2 ps at FF | 2d056fa, `full1` (runs/04) |
| setup and hold, shift mode | met | setup +7.47 ns; hold +4.1 ps at FF after the fix (-20.7 ps before) | runs/09 (runs/04 before) |
| SLVT share of cells | at most 35% | 0.4% (324 of 77,791) | 2d056fa, runs/04 |
| static IR drop per rail, 3 mW a macro | at most 3% | 251.6% VDD, 259.2% VSS (open: grid fault) | 2d056fa, `full1` (runs/04) |
| manufacturability rules on the routed database | no violation | none (reserved tracks, padding, clock layers) | 2d056fa, runs/04 |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 264.6 ps, 23.4 ps, 10.1 ps at SS | 2d056fa, runs/04 |
| placed cells | about 50,000 planned | 77,791 (no taps or fill); the plan is corrected in runs/01 | 2d056fa, `full1` |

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
| `doc/` | the specification, the interface, the design review and the verification plan |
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
| `make signoff` | the flow from a clean build to GDS, the own checks, then the full sign-off run |
| `make bench` | sign-off's lock, design and bench checks |
| `make place` | synthesis and the layout stages through detailed placement, then the floorplan check |
| `make ci-equiv` | the equivalence proof of the stitched placement netlist |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain, and the four-state reset check |
| `make rules-check`, `make clock-check` | the manufacturability rules and the clock budgets on the routed database |
| `make model` | the Murphi models (needs rumur; not part of CI) |

The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts as signed off. The
project needs `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and is never committed.
