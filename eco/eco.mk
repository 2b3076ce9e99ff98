# Release 1.2: a functional ECO on the routed release 1.1 database.
#
# rtl/, tb/ and the flow's stages stay as release 1.1 left them, so that the release 1.1 database
# still rebuilds from them. Release 1.2's sources are copies under $(ECO_SRC): rtl/ with
# eco/rtl.patch and tb/ with eco/bench.patch. $(ECO_FROZEN) holds the frozen rtl/ with the patched
# bench, whose failure is the reason for the RTL change. The ECO stage carries the change into the
# routed release 1.1 database, and the final views of the result are made by the release's own
# final-stage scripts in $(ECO_FLOW).

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FROZEN := $(ECO_DIR)/frozen
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final/$(TOP)
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_INPUTS := design.json eco/design_json.py $(sort $(wildcard rtl/*.v tb/*.sv tb/macros/*))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
ECO_SIGNOFF := $(BUILD)/signoff

# the release's final stage reads FLOW_DIR/11_fill.odb, so in the ECO's folder that name is a
# link to the ECO stage's database, and the sub-make takes it as made
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" \
  -o $(ECO_FLOW)/11_fill.odb

.PHONY: eco-sources eco-synth eco-layout eco-final eco-bench eco-bench-frozen eco-checks eco-handoff
.PHONY: ci-eco-bench handoff handoff-1.1

ifeq ($(ECO_SUBMAKE),)

# a copy: rtl/ and tb/ with the patches named, and its own design description
define eco_copy
	@rm -rf $(1) $(1).partial
	@mkdir -p $(1).partial
	@cp -r rtl tb $(1).partial/
	@for patch in $(2); do \
	  patch -s -p1 -d $(1).partial --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mv $(1).partial $(1)
	@python3 eco/design_json.py design.json $(1) $(1)/design.json
endef

$(ECO_SRC).hash: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	$(inputs_hash)

$(ECO_SRC)/design.json: $(ECO_SRC).hash
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_FROZEN).hash: $(ECO_INPUTS) eco/bench.patch FORCE
	@mkdir -p $(@D)
	$(inputs_hash)

$(ECO_FROZEN)/design.json: $(ECO_FROZEN).hash
	$(call eco_copy,$(ECO_FROZEN),eco/bench.patch)

eco-sources: $(ECO_SRC)/design.json $(ECO_FROZEN)/design.json

# the patched RTL's own synthesis, which sign-off takes as files.synth
eco-synth: $(ECO_SRC)/design.json
	@$(ECO_MAKE) synth

# the ECO stage on the routed release 1.1 database
$(ECO_FLOW)/13_eco.hash: $(FINAL).def $(FLOW_SOURCE)/functional_eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(ROUTE_HOOK) FORCE
	@mkdir -p $(@D)
	$(inputs_hash)

$(ECO_FLOW)/13_eco.odb: $(ECO_FLOW)/13_eco.hash
	@echo "13_eco: $(ECO_FLOW)/13_eco.log"
	@ECO_START=$(FINAL).odb ECO_ODB=$@.partial FLOW_DIR=$(ECO_FLOW) $(PNR_RUN) $(FLOW_SOURCE)/functional_eco.tcl \
	  > $(ECO_FLOW)/13_eco.log 2>&1 || { tail -30 $(ECO_FLOW)/13_eco.log; exit 1; }
	@mv $@.partial $@
	@ln -sfn 13_eco.odb $(ECO_FLOW)/11_fill.odb

eco-layout: $(ECO_FLOW)/13_eco.odb

# final views of the ECO database: DEF, netlist, parasitics, timing models and GDS
eco-final: eco-synth eco-layout
	@$(ECO_MAKE) final

# the project's own checks on the ECO database: rules, clock budgets, utilization and SLVT, scan
# shift through every chain of the routed netlist, and the four-state reset check on the patched RTL
eco-checks: eco-final
	@$(ECO_MAKE) CHECK_DIR=$(ECO_DIR)/checks rules-check clock-check design-report
	@$(ECO_MAKE) CHECK_DIR=$(ECO_DIR)/checks SCAN_STAGE=final scan-check
	@$(MAKE) --no-print-directory CHECK_DIR=$(ECO_DIR)/checks XCHECK_RTL="$(ECO_RTL)" xcheck

# release 1.2's hand-off views, and release 1.1's from the flow's own database
handoff: eco-final
	@$(ECO_MAKE) views

handoff-1.1: final
	@$(MAKE) --no-print-directory views

# sign-off's lock, design and bench checks on the patched copies, and the patched bench on the
# frozen RTL, which must fail
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF)/eco-bench -j $(SIGNOFF_JOBS)

ci-eco-bench: eco-bench

ECO_FROZEN_REPORT := $(ECO_SIGNOFF)/eco-bench-frozen.txt
eco-bench-frozen: $(ECO_FROZEN)/design.json
	@echo "the patched bench on the frozen RTL: $(ECO_FROZEN_REPORT)"
	@signoff run $(ECO_CONFIG) -D src=$(ECO_FROZEN) --only design,bench --out $(ECO_SIGNOFF)/eco-bench-frozen \
	  -j $(SIGNOFF_JOBS) -v > $(ECO_FROZEN_REPORT) 2>&1 || true
	@grep -q '^PASS  design' $(ECO_FROZEN_REPORT) || { tail -5 $(ECO_FROZEN_REPORT); echo "the frozen copy did not pass design"; exit 1; }
	@grep -q '^FAIL  bench' $(ECO_FROZEN_REPORT) || { tail -5 $(ECO_FROZEN_REPORT); echo "the patched bench did not fail on the frozen RTL"; exit 1; }
	@grep -q '^        fail run/test=faults: .*misaligned flag' $(ECO_FROZEN_REPORT) \
	  || { echo "the directed case of the faults run did not fail on the frozen RTL"; exit 1; }
	@grep '^FAIL\|^        fail' $(ECO_FROZEN_REPORT)
	@echo "the patched bench fails on the frozen RTL, as it must"

endif
