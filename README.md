# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![routed layout by unit](doc/layout.png)

The picture is the routed layout of release 1.0 (commit 788ebac, run 15): the macro row along the
north edge, the translation group in the west half and the completion group in the east half,
with the payload band along the south half. Cells are coloured by unit; a cell whose name carries
no unit takes the unit of the nearest register or memory that it feeds. Hold cells are yellow, and
the clock tree above the leaf level is drawn in black with its wires.

**Status: signed off (SIGNOFF PASS).** From a clean clone of commit 788ebac, `make signoff` ended
in SIGNOFF PASS with 28 checks passed and the pending list empty, and the release run
(`signoff run ... --release`) ended in SIGNOFF PASS with 29 passed, `record` included. The
project's own checks passed on the same build: manufacturability rules, clock budgets at every
corner, utilization and SLVT share, scan shift through all 16 chains of the routed netlist and the
four-state reset check.

**Release 1.0: commit 788ebac.** The release run (runs/15) built every level from a clean clone
with an empty `build/`: `make signoff` (with `--record`), `make handoff` for the views of
`doc/integration.rst`, and `signoff run signoff/chandalar_rxe.toml --release`.

**RTL freeze: commit d947108.** The RTL has not changed since. No known RTL limitation remains: the
one listed at freeze (a `CFG_OPEN` decided in the cycle of a fault of its connection) could not be
made to happen, since the scoreboard applies an open and a fault of one connection in different
cycles, and the `config` run sweeps an error response over every cycle round an open.

## Targets

Every figure is from the release run at commit 788ebac (runs/15): sign-off run `full` of
`make signoff`, the release run `release`, or the project's own checks on the same build.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,024 Gb/s | bench run `workload`, `full` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `full` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `full` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `full` |
| setup, both modes, SS to FF with 5% OCV | met | +23.3 ps (func SS) | `full` |
| hold, both modes, SS to FF | met | +4.7 ps (shift FF), +5.1 ps (func FF) | `full` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `full` |
| SLVT share of cells | at most 35% | 1.5% (1,067 of 70,985) | own check (`make design-report`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 1.42% (9.9 mV, VSS), an estimate | `full` |
| manufacturability rules on the routed database | no violation | none (reserved tracks, padding, clock layers) | own check (`make rules-check`) |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 272.1 ps, 26.9 ps, 14.0 ps at SS | own check (`make clock-check`) |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | `full` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 19 of 20, the one left argued equivalent | `full`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 33,280 bits through 16 chains of 1,023 to 1,024 flops | own check (`make scan-check SCAN_STAGE=final`) |
| outputs known after reset | no X | control outputs known for 400 cycles | own check (`make xcheck`) |
| placed cells | about 50,000 planned | 70,985 (no taps or fill), 2,765 of them hold cells (3.9%); the size is corrected in the specification | `full`, `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Closed and open

Closed in this release: the sign-off limits with functional budgets for the scan ports (the `sdc`
check passes and the pending list is empty); the outline frozen as numbers in the floorplan
settings, with the floorplan check failing when a netlist no longer fits at 48%; hold cells cut
from 20,120 (23% of the placed cells) to 2,765 (3.9%) at their causes (runs/13, runs/14); the
clock nets above the leaf level kept on M6 and M7; the model counterexamples, the open-fault race,
the split-put and translation-race outcomes and the `ing_ready` cycles as bench cases; every
mutant survivor of the previous run killed or argued equivalent; the hand-off views and the
integration notes.

Open:

- Global routing ends with 35 gcell edges over the derated capacity, one track each with free
  tracks left, in two columns of power-grid vias at x = 116.5 um and 202.9 um where the east-west
  traffic of the payload band is densest (runs/15). Detailed routing is clean, but the rule to
  start it only from zero overflow is not met; padding the cells round those gcells did not
  change the count (runs/14).
- 2,659 of the 3,876 repair cells sit on paths with more than 150 ps of setup slack. Taking out
  the 3,272 that timing-driven placement put in cost more hold and load buffers than it saved
  (runs/14, trial I), so they stay.
- One mutant (the clock-gate enable of S7) survives and is argued equivalent in
  doc/verification.rst, not proved.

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
