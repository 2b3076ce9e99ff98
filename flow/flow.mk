FLOW_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef PNR_RUN
include $(FLOW_SOURCE)/../tools/tools.mk
endif

FLOW_DIR ?= build/flow
TOP ?= chandalar_rxe
WINDOW_BITS ?= 64
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC ?= constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
ROUTE_HOOK ?=
REPAIR_HOOK ?=
export FLOW_DIR TOP WINDOW_BITS RTL_FILES FUNC_SDC FLOW_HOME SYNTH_NETLIST ROUTE_HOOK REPAIR_HOOK

FLOW_COMMON := $(FLOW_SOURCE)/settings.tcl $(FLOW_SOURCE)/common.tcl $(FLOW_SOURCE)/spares.tcl $(REPAIR_HOOK)
FLOW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

.PHONY: synth floorplan place ci-place check-floorplan check-floorplan-fails ci-floorplan-check placed-picture flow-clean
.PHONY: clock-tree route final rules-check rules-check-fails clock-check clock-check-fails design-report routed-picture
.PHONY: hold-classes cell-breakdown layout-picture budget
.PHONY: spare-check spare-check-fails memory-paths
.DELETE_ON_ERROR:
FORCE:

# a stage runs again only when the hash of its inputs changes. The hash file is rewritten only
# then, so its date moves with the content of the inputs, the tool versions and the settings
# named here, and never with the dates of the sources.
define inputs_hash
	@mkdir -p $(FLOW_DIR)
	@{ $(TOOL_VERSIONS); echo '$(TOP) $(WINDOW_BITS) $(RTL_FILES)'; sha256sum $(filter-out FORCE,$^); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): $(FLOW_DIR)/$(1).log"
	@$(PNR_RUN) $(FLOW_SOURCE)/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(FLOW_DIR)/1_synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(FLOW_SOURCE)/settings.tcl FORCE
	$(inputs_hash)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	@echo "1_synth: $(FLOW_DIR)/1_synth.log"
	@SYNTH_NETLIST=$@.partial $(SYNTH_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }
	@mv $@.partial $@

$(FLOW_DIR)/2_floorplan.hash: $(FLOW_DIR)/1_synth.v $(FLOW_SOURCE)/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,floorplan)

$(FLOW_DIR)/3_scan.hash: $(FLOW_DIR)/2_floorplan.odb $(FLOW_SOURCE)/scan_swap.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.hash
	$(call run_stage,3_scan,scan_swap)

$(FLOW_DIR)/4_global_place.hash: $(FLOW_DIR)/3_scan.odb $(FLOW_SOURCE)/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/4_global_place.hash
	$(call run_stage,4_global_place,global_place)

$(FLOW_DIR)/5_stitch.hash: $(FLOW_DIR)/4_global_place.odb $(FLOW_SOURCE)/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/5_stitch.hash
	$(call run_stage,5_stitch,scan_stitch)

$(FLOW_DIR)/6_detail_place.hash: $(FLOW_DIR)/5_stitch.odb $(FLOW_SOURCE)/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/6_detail_place.hash
	$(call run_stage,6_detail_place,detail_place)

$(FLOW_DIR)/7_clock_tree.hash: $(FLOW_DIR)/6_detail_place.odb $(FLOW_SOURCE)/clock_tree.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/7_clock_tree.odb: $(FLOW_DIR)/7_clock_tree.hash
	$(call run_stage,7_clock_tree,clock_tree)

$(FLOW_DIR)/8_global_route.hash: $(FLOW_DIR)/7_clock_tree.odb $(FLOW_SOURCE)/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ROUTE_HOOK) FORCE
	$(inputs_hash)

$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/8_global_route.hash
	$(call run_stage,8_global_route,global_route)

$(FLOW_DIR)/9_route.hash: $(FLOW_DIR)/8_global_route.odb $(FLOW_SOURCE)/detail_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ROUTE_HOOK) FORCE
	$(inputs_hash)

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.hash
	$(call run_stage,9_route,detail_route)

$(FLOW_DIR)/10_eco.hash: $(FLOW_DIR)/9_route.odb $(FLOW_SOURCE)/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ROUTE_HOOK) FORCE
	$(inputs_hash)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.hash
	$(call run_stage,10_eco,eco)

$(FLOW_DIR)/11_fill.hash: $(FLOW_DIR)/10_eco.odb $(FLOW_SOURCE)/fill.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/11_fill.odb: $(FLOW_DIR)/11_fill.hash
	$(call run_stage,11_fill,fill)

# hand-off views: database, DEF, netlist, SPEF, SDC and LEF from one session, then SPEF and
# Liberty from one session a corner, and the GDS from the DEF with the kit's cell layouts
FINAL_DIR := $(FLOW_DIR)/final
FINAL := $(FINAL_DIR)/$(TOP)
VIEW_CORNERS := slow typical fast
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
# the kit's memories are abstracts without a layout, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY ?= fake.*

$(FLOW_DIR)/12_final.hash: $(FLOW_DIR)/11_fill.odb $(FLOW_SOURCE)/final.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(inputs_hash)

$(FINAL).def: $(FLOW_DIR)/12_final.hash
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,12_final,final)

$(FINAL)_%.spef: $(FINAL).def $(FLOW_SOURCE)/extract_corner.tcl
	@echo "parasitics $*: $(FLOW_DIR)/12_final_$*_spef.log"
	@SPEF_CORNER=$* SPEF_FILE=$@.partial $(PNR_RUN) $(FLOW_SOURCE)/extract_corner.tcl > $(FLOW_DIR)/12_final_$*_spef.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_final_$*_spef.log; exit 1; }
	@mv $@.partial $@

$(FINAL)_%.lib: $(FINAL)_%.spef $(FLOW_SOURCE)/timing_model.tcl
	@echo "timing model $*: $(FLOW_DIR)/12_final_$*.log"
	@MODEL_CORNER=$* MODEL_LIB=$@ $(PNR_RUN) $(FLOW_SOURCE)/timing_model.tcl > $(FLOW_DIR)/12_final_$*.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_final_$*.log; exit 1; }

$(FINAL).gds: $(FINAL).def $(FLOW_SOURCE)/gds.py
	@echo "gds: $(FLOW_DIR)/12_final_gds.log"
	@$(KLAYOUT) -zz -r $(FLOW_SOURCE)/gds.py -rd design=$(FINAL).def -rd out=$@.partial \
	  -rd lefs="$$(echo 'source $(FLOW_SOURCE)/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
	  -rd gds="$(CELL_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FLOW_DIR)/12_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/12_final_gds.log; exit 1; }
	@mv $@.partial $@

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
clock-tree: $(FLOW_DIR)/7_clock_tree.odb
route: $(FLOW_DIR)/9_route.odb
final: $(FINAL).gds $(foreach corner,$(VIEW_CORNERS),$(FINAL)_$(corner).spef $(FINAL)_$(corner).lib)

# the placed design held to the floorplan and scan targets
define check_layout
	@CHECK_DEF=$(1) $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|floorplan check)' $(FLOW_DIR)/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then grep -v '^\[INFO' $(FLOW_DIR)/check_floorplan.log | tail -5; exit 1; fi
endef

place: $(FLOW_DIR)/6_detail_place.odb
	$(call check_layout,$(FLOW_DIR)/6_detail_place.def)

ci-place: $(FLOW_DIR)/5_stitch.odb

check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	$(call check_layout,$(FLOW_DIR)/6_detail_place.def)

# the check must fail on a layout with planted faults, each under its own rule
FAULT_LAYOUT := tests/cases/floorplan_faults.tcl
FAULT_SETTINGS := tests/cases/floorplan_settings.tcl
FAULT_RULES := settings outline start_utilization macros keepouts reserved_tracks pins chains
check-floorplan-fails: $(FLOW_DIR)/6_detail_place.odb $(FAULT_LAYOUT) $(FAULT_SETTINGS)
	@GOOD_DEF=$(FLOW_DIR)/6_detail_place.def BAD_DEF=$(FLOW_DIR)/faults.def \
	  $(FLOW_OPENROAD) $(FAULT_LAYOUT) > $(FLOW_DIR)/faults.log 2>&1 || { tail -5 $(FLOW_DIR)/faults.log; exit 1; }
	@CHECK_DEF=$(FLOW_DIR)/faults.def CHECK_SETTINGS=$(FAULT_SETTINGS) \
	  $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_floorplan.tcl > $(FLOW_DIR)/check_faults.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|floorplan check)' $(FLOW_DIR)/check_faults.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a layout with planted faults"; exit 1; fi; \
	  for rule in $(FAULT_RULES); do \
	    grep -q "^FAIL $$rule:" $(FLOW_DIR)/check_faults.log || { echo "no failure under $$rule"; exit 1; }; \
	  done; echo "the floorplan check failed on every planted fault, as it must"

ci-floorplan-check: check-floorplan check-floorplan-fails

placed-picture: $(FLOW_DIR)/6_detail_place.odb
	@PICTURE_DEF=$(FLOW_DIR)/6_detail_place.def PICTURE_PNG=doc/placed.png PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) -gui $(FLOW_SOURCE)/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# the three manufacturability rules on the routed layout
define check_rules
	@CHECK_DEF=$(1) $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_rules.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|rule check)' $(2); \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then grep -v '^\[INFO' $(2) | tail -5; fi; exit $$status
endef

rules-check: $(FINAL).def
	$(call check_rules,$(FINAL).def,$(FLOW_DIR)/check_rules.log)

# the check must fail on a layout with a planted violation of each rule
RULE_FAULTS := tests/cases/rules_faults.tcl
rules-check-fails: $(FINAL).def $(RULE_FAULTS)
	@GOOD_DEF=$(FINAL).def BAD_DEF=$(FLOW_DIR)/rules_faults.def \
	  $(FLOW_OPENROAD) $(RULE_FAULTS) > $(FLOW_DIR)/rules_faults.log 2>&1 || { tail -5 $(FLOW_DIR)/rules_faults.log; exit 1; }
	@! $(MAKE) --no-print-directory rules-check-planted \
	  || { echo "the rule check passed a layout with planted violations"; exit 1; }
	@for rule in reserved_tracks padding clock_layers; do \
	  grep -q "^FAIL $$rule:" $(FLOW_DIR)/check_rules_faults.log || { echo "no failure under $$rule"; exit 1; }; \
	done; echo "the rule check failed on every planted violation, as it must"

.PHONY: rules-check-planted
rules-check-planted:
	$(call check_rules,$(FLOW_DIR)/rules_faults.def,$(FLOW_DIR)/check_rules_faults.log)

# spare cells on the routed layout: whole fixed groups within reach of every register, inputs on
# their tie nets and outputs open, clear of the macros and pin channels
define check_spares
	@CHECK_DEF=$(1) $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_spares.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|spares|spare check|beyond reach)' $(2); \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then grep -v '^\[INFO' $(2) | tail -5; fi; exit $$status
endef

spare-check: $(FINAL).def
	$(call check_spares,$(FINAL).def,$(FLOW_DIR)/check_spares.log)

# the check must fail on a layout with a gate taken from a group, a spare input on the function
# logic and a spare output with a load
SPARE_FAULTS := tests/cases/spare_faults.tcl
spare-check-fails: $(FINAL).def $(SPARE_FAULTS)
	@GOOD_DEF=$(FINAL).def BAD_DEF=$(FLOW_DIR)/spare_faults.def \
	  $(FLOW_OPENROAD) $(SPARE_FAULTS) > $(FLOW_DIR)/spare_faults.log 2>&1 || { tail -5 $(FLOW_DIR)/spare_faults.log; exit 1; }
	@grep '^planted' $(FLOW_DIR)/spare_faults.log
	@! $(MAKE) --no-print-directory spare-check-planted \
	  || { echo "the spare check passed a layout with planted faults"; exit 1; }
	@for rule in groups ties outputs; do \
	  grep -q "^FAIL $$rule:" $(FLOW_DIR)/check_spares_faults.log || { echo "no failure under $$rule"; exit 1; }; \
	done; echo "the spare check failed on every planted fault, as it must"

.PHONY: spare-check-planted
spare-check-planted:
	$(call check_spares,$(FLOW_DIR)/spare_faults.def,$(FLOW_DIR)/check_spares_faults.log)

# clock budgets on the routed layout at each corner, with the extracted parasitics
CHECK_CLOCK = CHECK_SPEF=$(FINAL).spef $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_clock.tcl
define check_clock
	@failed=0; for corner in $(2); do \
	  log=$(3)_$$corner.log; CHECK_DEF=$(1) CHECK_CORNER=$$corner $(CHECK_CLOCK) > $$log 2>&1; status=$$?; \
	  grep -E '^(registers|pass|FAIL|clock check)' $$log; \
	  if [ $$status -ne 0 ]; then failed=1; grep -q '^FAIL' $$log || grep -v '^\[INFO' $$log | tail -5; fi; \
	done; exit $$failed
endef

clock-check: $(FINAL).def
	$(call check_clock,$(FINAL).def,$(VIEW_CORNERS),$(FLOW_DIR)/check_clock)

CLOCK_FAULTS := tests/cases/clock_faults.tcl
clock-check-fails: $(FINAL).def $(CLOCK_FAULTS)
	@GOOD_DEF=$(FINAL).def BAD_DEF=$(FLOW_DIR)/clock_faults.def \
	  $(FLOW_OPENROAD) $(CLOCK_FAULTS) > $(FLOW_DIR)/clock_faults.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_faults.log; exit 1; }
	@! $(MAKE) --no-print-directory clock-check-planted \
	  || { echo "the clock check passed a tree with a planted delay"; exit 1; }
	@for budget in skew port_registers memory_ports; do \
	  grep -q "^FAIL $$budget:" $(FLOW_DIR)/check_clock_faults_slow.log || { echo "no failure under $$budget"; exit 1; }; \
	done; echo "the clock check failed on the planted delay, as it must"

.PHONY: clock-check-planted
clock-check-planted:
	$(call check_clock,$(FLOW_DIR)/clock_faults.def,slow,$(FLOW_DIR)/check_clock_faults)

# utilization, the SLVT share and the clock figures of the routed layout
design-report: $(FINAL).def
	@CHECK_DEF=$(FINAL).def $(FLOW_OPENROAD) $(FLOW_SOURCE)/report_design.tcl > $(FLOW_DIR)/report_design.log 2>&1; \
	  status=$$?; grep -E '^(utilization|placed cells|pass|FAIL)' $(FLOW_DIR)/report_design.log; exit $$status
	$(call check_clock,$(FINAL).def,slow,$(FLOW_DIR)/check_clock)

# slack out of and into the memories, setup at SS and hold at FF, and their clock pins against
# the registers' mean arrival
memory-paths: $(FINAL)_slow.spef $(FINAL)_fast.spef
	@pids=""; for corner in slow fast; do \
	  MEMORY_CORNER=$$corner MEMORY_DEF=$(FINAL).def MEMORY_SPEF=$(FINAL)_$$corner.spef \
	    $(FLOW_OPENROAD) -threads 2 $(FLOW_SOURCE)/memory_paths.tcl > $(FLOW_DIR)/memory_paths_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^memory' $(FLOW_DIR)/memory_paths_slow.log $(FLOW_DIR)/memory_paths_fast.log; \
	if [ $$failed -ne 0 ]; then tail -5 $(FLOW_DIR)/memory_paths_*.log; exit 1; fi

routed-picture: $(FINAL).def
	@PICTURE_DEF=$(FINAL).def PICTURE_PNG=doc/routed.png PICTURE_WIDTH=480 \
	  QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) -gui $(FLOW_SOURCE)/routed_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/routed_picture.log; exit 1; }

# reports on the hand-off views, written beside them unless REPORT_DIR names another folder
REPORT_DIR ?= $(FLOW_DIR)
define need_final
	@test -f $(FINAL).def -a -f $(FINAL).spef || { echo "no routed views at $(FINAL)"; exit 1; }
	@mkdir -p $(REPORT_DIR)
endef

# hold buffers by the path they delay, at FF in each mode. The two modes run as separate sessions,
# side by side under make -j2.
HOLD_RUN = HOLD_DEF=$(FINAL).def HOLD_SPEF=$(FINAL).spef $(FLOW_OPENROAD) -threads 1 $(FLOW_SOURCE)/hold_classes.tcl

$(REPORT_DIR)/hold_%.tsv: $(FLOW_SOURCE)/hold_classes.tcl $(FLOW_COMMON) constraints/%.sdc FORCE
	$(need_final)
	@echo "hold records $*: $(REPORT_DIR)/hold_$*.log"
	@HOLD_MODE=$* HOLD_RECORDS=$@ $(HOLD_RUN) > $(REPORT_DIR)/hold_$*.log 2>&1 || { tail -20 $(REPORT_DIR)/hold_$*.log; exit 1; }

hold-classes: $(REPORT_DIR)/hold_func.tsv $(REPORT_DIR)/hold_shift.tsv
	@tclsh $(FLOW_SOURCE)/hold_table.tcl $^ $(REPORT_DIR)/hold_classes.txt $(FINAL).def

# placed cells by origin, and the repair cells that sit on paths with setup slack to spare
BREAKDOWN_SLACK ?= 150
BREAKDOWN_STAGES := 2_floorplan 3_scan 4_global_place 5_stitch 6_detail_place 7_clock_tree 8_global_route \
  9_route 10_eco 11_fill
cell-breakdown:
	$(need_final)
	@mkdir -p $(REPORT_DIR)/cells
	@for stage in $(BREAKDOWN_STAGES); do \
	  list=$(REPORT_DIR)/cells/$$stage.txt; odb=$(FLOW_DIR)/$$stage.odb; \
	  test -f $$odb || { echo "no saved stage $$odb"; exit 1; }; \
	  test $$list -nt $$odb && continue; \
	  STAGE_ODB=$$odb STAGE_CELLS=$$list.partial $(PNR_RUN) $(FLOW_SOURCE)/stage_cells.tcl > $(REPORT_DIR)/cells/$$stage.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/cells/$$stage.log; exit 1; }; \
	  mv $$list.partial $$list; \
	done
	@BREAKDOWN_DEF=$(FINAL).def BREAKDOWN_SPEF=$(FINAL).spef BREAKDOWN_SLACK=$(BREAKDOWN_SLACK) \
	  BREAKDOWN_STAGES="$(foreach stage,$(BREAKDOWN_STAGES),$(REPORT_DIR)/cells/$(stage).txt)" \
	  BREAKDOWN_GROUPS=$(REPORT_DIR)/cell_groups.tsv \
	  $(FLOW_OPENROAD) -threads 2 $(FLOW_SOURCE)/cell_breakdown.tcl > $(REPORT_DIR)/cell_breakdown.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/cell_breakdown.log; exit 1; }
	@sed -n '/^placed cells of/,$$p' $(REPORT_DIR)/cell_breakdown.log | tee $(REPORT_DIR)/cell_breakdown.txt

# cells coloured by unit, memories and the clock tree above the leaf level, drawn from the
# database's shapes by KLayout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_BIN ?= 1.08
layout-picture:
	$(need_final)
	@PICTURE_DEF=$(FINAL).def PICTURE_DATA=$(REPORT_DIR)/layout_picture.txt PICTURE_BIN=$(PICTURE_BIN) \
	  $(FLOW_OPENROAD) -threads 2 $(FLOW_SOURCE)/layout_picture.tcl > $(REPORT_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/layout_picture.log; exit 1; }
	@$(LAYOUT_PYTHON) $(FLOW_SOURCE)/layout_picture.py $(REPORT_DIR)/layout_picture.txt doc/layout.png 640 \
	  >> $(REPORT_DIR)/layout_picture.log 2>&1 || { tail -20 $(REPORT_DIR)/layout_picture.log; exit 1; }

flow-clean:
	rm -rf $(FLOW_DIR)

# setup paths of the routed layout under a margin at a period of its own, by path class
BUDGET_PERIOD ?= 909
BUDGET_MARGIN ?= 50
BUDGET_JSON = $(FLOW_DIR)/budget_$(BUDGET_PERIOD).json
budget: $(FINAL)_slow.spef $(FLOW_SOURCE)/budget.tcl $(FLOW_SOURCE)/budget.py
	@BUDGET_ODB=$(FINAL).odb BUDGET_SPEF=$(FINAL)_slow.spef BUDGET_PERIOD=$(BUDGET_PERIOD) BUDGET_MARGIN=$(BUDGET_MARGIN) \
	  BUDGET_JSON=$(BUDGET_JSON) $(PNR_RUN) $(FLOW_SOURCE)/budget.tcl > $(FLOW_DIR)/budget.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/budget.log; exit 1; }
	@python3 $(FLOW_SOURCE)/budget.py $(BUDGET_JSON) $(BUDGET_PERIOD) $(FLOW_DIR)/budget_$(BUDGET_PERIOD)_ends.tsv \
	  > $(FLOW_DIR)/budget_$(BUDGET_PERIOD).tsv
	@column -t -s "$$(printf '\t')" $(FLOW_DIR)/budget_$(BUDGET_PERIOD).tsv | cut -c1-200
