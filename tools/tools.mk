TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 8

# synthesis takes TOP, WINDOW_BITS, RTL_FILES, FUNC_SDC, SYNTH_NETLIST and SYNTH_STAGES from the
# environment
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_STAGES = $(FLOW_DIR)/1_synth.stages
export SYNTH_STAGES

# a layout stage is one OpenROAD Tcl script
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(TOOL_THREADS)

# printed into every stage's hash, so that a new tool build redoes the stages
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version

# simulation and equivalence, for the testbench and the netlist checks
SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/checks.mk
include $(TOOLS_DIR)/proof.mk

# the router holds the clock nets above the leaf level to M6 and M7 through this hook
ROUTE_HOOK = $(TOOLS_DIR)/route_hook.tcl

# options of the timing repairs that only this tool has
REPAIR_HOOK = $(TOOLS_DIR)/repair_hook.tcl

# the ECO stage counts the wiring's faults with this tool's own check
ECO_HOOK = $(TOOLS_DIR)/eco_hook.tcl
