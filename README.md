# Chandalar-RXE

Chandalar-RXE is the put-with-signal receive engine of a GPU-attached 800G NIC. It takes put and
put-with-signal fragments from the packet pipeline on a 1,024-bit stream, translates each remote
address through a key table and a two-way page cache, rotates the payload to its destination byte
offset and writes it to GPU memory over a 1,024-bit AXI4 write port. A scoreboard retires every
write on its B response and advances each connection's head PSN, and a signal leaves as a set or
add atomic once the head has passed it. It is one flat block, `chandalar_rxe`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![routed layout by unit](doc/layout.png)

The picture is the routed layout of release 1.1 (commit d46fbf4, run 16): the macro row along the
north edge, the translation group in the west half and the completion group in the east half,
with the payload band along the south half. Cells are coloured by unit; a cell whose name carries
no unit takes the unit of the nearest register or memory that it feeds. Hold cells are yellow, and
the clock tree above the leaf level is drawn in black with its wires.

**Status: signed off (SIGNOFF PASS).** From a clean clone of commit d46fbf4, `make signoff` ended
in SIGNOFF PASS with 28 checks passed and the pending list empty, and the release run
(`signoff run ... --release`) ended in SIGNOFF PASS with 29 passed, `record` included.
The project's own checks passed on the same build: manufacturability rules, clock budgets at
every corner, utilization and SLVT share, scan shift through all 16 chains of the routed netlist
and the four-state reset check.

**Releases.** Both were built from a clean clone with an empty `build/`: `make signoff` (with
`--record`), `make handoff` for the views of `doc/integration.rst`, and `signoff run
signoff/chandalar_rxe.toml --release`.

| release | commit | record | what changed |
|---|---|---|---|
| 1.1 | d46fbf4 | runs/16 | the flow only, on the frozen RTL: global route at zero overflow (straps moved into gcell columns, fewer stacks over the memories, no placement under the signal table, layer capacities), no design repair kept from global placement, hold padded only where it is missed, larger delay cells on inputs with setup slack, the scan enable repaired on the routed wires |
| 1.0 | 788ebac | runs/15 | first signed-off release |

Release 1.0 still builds from its commit: a clean clone of 788ebac, rebuilt in this release, gave
the same 70,985 placed cells and 110.61 mW in the `workload` run, as recorded.

**RTL freeze: commit d947108.** The RTL has not changed since. No known RTL limitation remains: the
one listed at freeze (a `CFG_OPEN` decided in the cycle of a fault of its connection) could not be
made to happen, since the scoreboard applies an open and a fault of one connection in different
cycles, and the `config` run sweeps an error response over every cycle round an open.

## Targets

Every figure is from the release run at commit d46fbf4 (runs/16): sign-off run `full` of
`make signoff`, the release run `release`, or the project's own checks on the same build.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate, sustained 4 KiB puts with signals | at least 1,020 Gb/s | 1,024 Gb/s | bench run `workload`, `full` |
| west pins to W beat, no backpressure | at most 8 cycles | 8 cycles | bench run `latency`, `full` |
| AW against the put's first W beat | no later | 1 cycle earlier | bench run `latency`, `full` |
| back-to-back completions on one connection | one per cycle | one per cycle | bench run `completions`, `full` |
| setup, both modes, SS to FF with 5% OCV | met | +46.2 ps (func SS) | `full` |
| hold, both modes, SS to FF | met | +0.8 ps (func and shift FF) | `full` |
| die area | at most 31,107 um2 (the outline of RTL freeze) | 31,106 um2 | `full` |
| SLVT share of cells | at most 35% | 2.5% (1,724 of 69,340) | own check (`make design-report`) |
| static IR drop per rail, 3 mW a macro | at most 3% | 1.80% (12.6 mV, VSS) and 1.43% (VDD), an estimate | `full` |
| manufacturability rules on the routed database | no violation | none (reserved tracks, padding, clock layers) | own check (`make rules-check`) |
| clock insertion, skew, port-register spread | 300 ps, 50 ps, 30 ps | 275.5 ps, 25.3 ps, 8.4 ps at SS | own check (`make clock-check`) |
| global route before detailed routing | no gcell edge over capacity | none | flow (`8_global_route.log`) |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | `full` |
| mutants | every survivor covered or argued | 30 of 30 caught; control 19 of 20, the one left argued equivalent and not proved | `full`; doc/verification.rst |
| scan shift through every chain, routed netlist | every bit | 33,280 bits through 16 chains of 1,023 to 1,024 flops | own check (`make scan-check SCAN_STAGE=final`) |
| outputs known after reset | no X | control outputs known for 400 cycles | own check (`make xcheck`) |
| placed cells | at most 67,000, hold cells under 3% | 69,340 (no taps or fill), 1,453 of them hold cells (2.1%); the count is missed, see below | `full`, `make cell-breakdown` |

Figures that involve the SRAM macros (their timing paths, power and IR drop) rest on typical-only
views and are estimates.

## Release 1.0 and release 1.1

The figures of release 1.0 are those of runs/15; its power by group and its per-rail IR drop are
from a rebuild of 788ebac in this release, which gave the recorded figures again.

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

Closed in release 1.1: global routing ends with no gcell edge over capacity, and the global route
stage stops the flow when one is; repair cells broken down by the step that put them in, with the
design repair of global placement no longer kept; hold cells only where hold is missed, under 3%
of the placed cells; the power of the `workload` run by group for both releases; the S7 mutant
taken to a sequential proof.

Open:

- The placed count is 69,340 against the 67,000 asked for. Three changes took it down from
  70,985 (placement repairs not kept, hold padded only where missed, larger input delay cells),
  and a fourth (spare slack given back for area) gained nothing and was dropped. What limits it
  is in runs/16: 60,241 cells from synthesis, of which 11,248 are inverters behind the scan
  flops' inverted outputs, 2,451 port buffers, 2,039 cells of clock tree, about 1,600 cells of
  setup repair after the clock tree and about 1,400 of slew and load repair on the legal
  placement.
- Hold at FF meets by 0.8 ps at sign-off. The flow pads missed ends to 4 ps (5 ps more at the
  memories), which sign-off reads up to 3.5 ps lower.
- The timing models are up to 7.5 ps optimistic (clock to output, late, at SS) on about twenty
  east outputs, such as bits of `axi_awaddr` and `axi_awid`; doc/integration.rst asks the chip
  to keep that in hand on them.
- The S7 clock-gate mutant stays a survivor. The block alone differs from it under two resets one
  cycle apart, which the specification rules out; behind the specified 16-cycle reset the
  equivalence checker found no difference but gave no answer within 1,200 s
  (doc/verification.rst, `make s7-proof`).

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
| `make -j2 hold-classes`, `make cell-breakdown` | the hold buffers by the path they delay, and the placed cells by origin and by the stage that put them in, on the hand-off views; `flow/power_groups.py` adds sign-off's power up by the same groups |
| `make s7-proof`, `make s7-proof-fails` | the sequential equivalence proof of the S7 clock-gate mutant (no answer within its budget, so it fails), and its planted-fault case |
| `make layout-picture` | `doc/layout.png` from the hand-off views |
| `make model` | the Murphi models (needs rumur; not part of CI) |

The sign-off command `signoff` judges the design; only its SIGNOFF PASS counts as signed off. The
project needs `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every generated file and is never committed.
