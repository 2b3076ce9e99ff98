# Release 1.6: a metal-only ECO on the routed release 1.5 database, built from its spare cells.
#
# rtl/, tb/ and the flow's stages stay as release 1.5 left them, so that the release 1.5 database
# still rebuilds from them. Release 1.6's sources are copies under $(ECO_SRC): rtl/ with
# eco/rtl.patch and tb/ with eco/bench.patch. $(ECO_FROZEN) holds the frozen rtl/ with the patched
# bench, whose failure is the reason for the RTL change. The ECO stage carries the change into the
# routed release 1.5 database, and the final views of the result are made by the release's own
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
# the spares that the change uses, which the stage must find and the spare check takes as used
ECO_SPARES := eco/spares_used.tsv

# the release's final stage reads FLOW_DIR/11_fill.odb, so in the ECO's folder that name is a
# link to the ECO stage's database, and the sub-make takes it as made
ECO_MAKE = SPARE_USED=$(ECO_SPARES) $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW) \
  RTL_FILES="$(ECO_RTL)" -o $(ECO_FLOW)/11_fill.odb

.PHONY: eco-sources eco-synth eco-layout eco-final eco-bench eco-bench-frozen eco-checks eco-handoff
.PHONY: ci-eco-bench handoff-1.5 eco-spare-check-fails eco-base-check eco-base-check-fails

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

# The ECO starts only from the taped-out base, release 1.5's routed DEF byte for byte as its
# release built it. A rebuild that differs stops here, before any frozen comparison could pass on it.
ECO_BASE := eco/base_def.sha256
base_digest = $$(grep -o '^[0-9a-f]\{64\}$$' $(ECO_BASE))
eco-base-check: $(FINAL).def
	@test "$$(sha256sum < $(FINAL).def | cut -d' ' -f1)" = "$(base_digest)" \
	  || { echo "$(FINAL).def is not release 1.5's routed layout ($(ECO_BASE))"; exit 1; }
	@echo "the ECO's start is release 1.5's routed layout"

# a copy with one row renamed must not match
eco-base-check-fails: $(FINAL).def
	@test "$$(sed '7s/ROW_0 /ROW_X /' $(FINAL).def | sha256sum | cut -d' ' -f1)" != "$(base_digest)" \
	  || { echo "the base check took a changed DEF for release 1.5's"; exit 1; }
	@test "$$(sed '7s/ROW_0 /ROW_X /' $(FINAL).def | cmp - $(FINAL).def | wc -l)" = 1
	@echo "the base check refused a DEF with one row renamed, as it must"

# the ECO stage on the routed release 1.5 database
$(ECO_FLOW)/13_eco.hash: $(FINAL).def eco/functional_eco.tcl $(ECO_SPARES) $(ECO_BASE) $(FLOW_COMMON) $(FUNC_SDC) \
    $(ROUTE_HOOK) $(ECO_HOOK) FORCE
	@mkdir -p $(@D)
	$(inputs_hash)

$(ECO_FLOW)/13_eco.odb: $(ECO_FLOW)/13_eco.hash
	@$(MAKE) --no-print-directory eco-base-check
	@echo "13_eco: $(ECO_FLOW)/13_eco.log"
	@ECO_START=$(FINAL).odb ECO_ODB=$@.partial ECO_SPARES=$(ECO_SPARES) ECO_HOOK=$(ECO_HOOK) FLOW_DIR=$(ECO_FLOW) \
	  $(PNR_RUN) eco/functional_eco.tcl > $(ECO_FLOW)/13_eco.log 2>&1 || { tail -30 $(ECO_FLOW)/13_eco.log; exit 1; }
	@mv $@.partial $@
	@ln -sfn 13_eco.odb $(ECO_FLOW)/11_fill.odb

eco-layout: $(ECO_FLOW)/13_eco.odb

# final views of the ECO database: DEF, netlist, parasitics, timing models and GDS
eco-final: eco-synth eco-layout
	@$(ECO_MAKE) final

# the project's own checks on the ECO database: rules, clock budgets, utilization and SLVT, the
# spares with the used ones listed, the memory paths, scan shift through every chain of the routed
# netlist, and the four-state reset check on the patched RTL and on the ECO's routed netlist
eco-checks: eco-final eco-spare-check-fails eco-base-check-fails
	@mkdir -p $(ECO_DIR)/checks
	@SPARE_REACH_TABLE=$(ECO_DIR)/checks/spare_reach.tsv $(ECO_MAKE) CHECK_DIR=$(ECO_DIR)/checks rules-check clock-check \
	  design-report spare-check memory-paths
	@$(ECO_MAKE) CHECK_DIR=$(ECO_DIR)/checks SCAN_STAGE=final scan-check
	@$(ECO_MAKE) CHECK_DIR=$(ECO_DIR)/checks xcheck-netlist
	@$(MAKE) --no-print-directory CHECK_DIR=$(ECO_DIR)/checks XCHECK_RTL="$(ECO_RTL)" xcheck

# the spare check on the ECO database with a used spare left out of the list and a free one listed
ECO_SPARE_FAULTS := $(ECO_DIR)/spares_used_faults.tsv
eco-spare-check-fails: eco-final
	@grep -v '^spare_[0-9]*_or2_' $(ECO_SPARES) > $(ECO_SPARE_FAULTS)
	@printf 'spare_00_nand2_0\tplanted: a free spare listed as used\n' >> $(ECO_SPARE_FAULTS)
	@test "$$(diff $(ECO_SPARES) $(ECO_SPARE_FAULTS) | grep -c '^[<>]')" = 2
	@! CHECK_DEF=$(ECO_FINAL).def SPARE_USED=$(ECO_SPARE_FAULTS) $(FLOW_OPENROAD) $(FLOW_SOURCE)/check_spares.tcl \
	  > $(ECO_DIR)/check_spares_faults.log 2>&1 \
	  || { cat $(ECO_DIR)/check_spares_faults.log; echo "the spare check passed a wrong list of used spares"; exit 1; }
	@grep -E '^(pass|FAIL)' $(ECO_DIR)/check_spares_faults.log
	@for rule in ties outputs used; do \
	  grep -q "^FAIL $$rule:" $(ECO_DIR)/check_spares_faults.log || { echo "no failure under $$rule"; exit 1; }; \
	done; echo "the spare check failed on the wrong list, as it must"

# release 1.6's hand-off views, and release 1.5's from the flow's own database
eco-handoff: eco-final
	@$(ECO_MAKE) views

handoff-1.5: final
	@$(MAKE) --no-print-directory views

# sign-off's lock, design and bench checks on the patched copies, and the patched bench on the
# frozen RTL, which must fail
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -D src=$(ECO_SRC) --only lock,design,bench --out $(ECO_SIGNOFF)/eco-bench -j $(SIGNOFF_JOBS)

ci-eco-bench: eco-bench eco-bench-frozen

ECO_FROZEN_REPORT := $(ECO_SIGNOFF)/eco-bench-frozen.txt
eco-bench-frozen: $(ECO_FROZEN)/design.json
	@mkdir -p $(ECO_SIGNOFF)
	@echo "the patched bench on the frozen RTL: $(ECO_FROZEN_REPORT)"
	@signoff run $(ECO_CONFIG) -D src=$(ECO_FROZEN) --only design,bench --out $(ECO_SIGNOFF)/eco-bench-frozen \
	  -j $(SIGNOFF_JOBS) -v > $(ECO_FROZEN_REPORT) 2>&1 || true
	@grep -q '^PASS  design' $(ECO_FROZEN_REPORT) || { tail -5 $(ECO_FROZEN_REPORT); echo "the frozen copy did not pass design"; exit 1; }
	@grep -q '^FAIL  bench' $(ECO_FROZEN_REPORT) || { tail -5 $(ECO_FROZEN_REPORT); echo "the patched bench did not fail on the frozen RTL"; exit 1; }
	@grep -q '^        fail run/test=faults: .*EXOKAY' $(ECO_FROZEN_REPORT) \
	  || { echo "the directed EXOKAY case of the faults run did not fail on the frozen RTL"; exit 1; }
	@grep '^FAIL\|^        fail' $(ECO_FROZEN_REPORT)
	@echo "the patched bench fails on the frozen RTL, as it must"

endif
