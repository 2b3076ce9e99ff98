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
export FLOW_DIR TOP WINDOW_BITS RTL_FILES FUNC_SDC FLOW_HOME SYNTH_NETLIST

FLOW_COMMON := $(FLOW_SOURCE)/settings.tcl $(FLOW_SOURCE)/common.tcl
FLOW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

.PHONY: synth floorplan place ci-place check-floorplan check-floorplan-fails ci-floorplan-check placed-picture flow-clean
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

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb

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
FAULT_RULES := settings start_utilization macros keepouts reserved_tracks pins chains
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

flow-clean:
	rm -rf $(FLOW_DIR)
