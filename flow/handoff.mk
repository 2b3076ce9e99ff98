# hand-off views of one run of the flow, gathered in one folder with a list of its files
HANDOFF_DIR := $(FLOW_DIR)/handoff
MODE_SDC := constraints/func.sdc constraints/shift.sdc
COMPARE_CORNERS := slow typical fast
TECH_LEF = $$(echo 'source $(FLOW_SOURCE)/settings.tcl; puts $$tech_lef' | tclsh)
ABSTRACT := $(FINAL)_abstract.lef
ABSTRACT_CHECK = python3 $(FLOW_SOURCE)/check_abstract.py

.PHONY: views abstract-check abstract-check-fails model-compare model-compare-fails

$(ABSTRACT): $(FINAL).def $(FLOW_SOURCE)/abstract_lef.tcl
	@echo "abstract: $(FLOW_DIR)/12_final_abstract.log"
	@ABSTRACT_ODB=$(FINAL).odb ABSTRACT_LEF=$@.partial $(PNR_RUN) $(FLOW_SOURCE)/abstract_lef.tcl \
	  > $(FLOW_DIR)/12_final_abstract.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_final_abstract.log; exit 1; }
	@mv $@.partial $@

# pins, supply pins and reserved tracks of the abstract against the routed DEF
abstract-check: $(ABSTRACT)
	@$(ABSTRACT_CHECK) $(ABSTRACT) $(FINAL).def $(TECH_LEF) > $(FLOW_DIR)/check_abstract.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/check_abstract.log; exit $$status

# a copy with a narrower outline, a pin left out, VSS moved to M8, no M3 obstruction and an M7
# obstruction across reserved tracks
ABSTRACT_FAULTS := $(FLOW_DIR)/abstract_faults.lef
ABSTRACT_RULES := size pins supply_pins reserved_tracks obstructions
abstract-check-fails: $(ABSTRACT)
	@sed -e 's/^  SIZE [0-9.]* BY/  SIZE 248.000 BY/' \
	  -e '/^  PIN ing_data\[5\]$$/,/^  END ing_data\[5\]$$/d' \
	  -e '/^  PIN VSS$$/,/^  END VSS$$/s/LAYER M9 ;/LAYER M8 ;/' \
	  -e '/^    LAYER M3 /,+1d' \
	  -e '/^    LAYER M7 /a\        RECT 100.000 0.000 100.500 125.280 ;' $(ABSTRACT) > $(ABSTRACT_FAULTS)
	@test "$$(diff $(ABSTRACT) $(ABSTRACT_FAULTS) | grep -c '^[<>]')" -ge 14
	@! $(ABSTRACT_CHECK) $(ABSTRACT_FAULTS) $(FINAL).def $(TECH_LEF) > $(FLOW_DIR)/check_abstract_faults.log 2>&1 \
	  || { cat $(FLOW_DIR)/check_abstract_faults.log; echo "the abstract check passed a LEF with planted faults"; exit 1; }
	@cat $(FLOW_DIR)/check_abstract_faults.log
	@for rule in $(ABSTRACT_RULES); do \
	  grep -q "^FAIL $$rule:" $(FLOW_DIR)/check_abstract_faults.log || { echo "no failure under $$rule"; exit 1; }; \
	done; echo "the abstract check failed on every planted fault, as it must"
	@GOOD_ODB=$(FINAL).odb BAD_ODB=$(FLOW_DIR)/abstract_faults.odb $(PNR_RUN) tests/cases/abstract_faults.tcl \
	  > $(FLOW_DIR)/abstract_faults.log 2>&1 || { tail -5 $(FLOW_DIR)/abstract_faults.log; exit 1; }
	@! ABSTRACT_ODB=$(FLOW_DIR)/abstract_faults.odb ABSTRACT_LEF=$(FLOW_DIR)/abstract_faults_written.lef \
	  $(PNR_RUN) $(FLOW_SOURCE)/abstract_lef.tcl > $(FLOW_DIR)/abstract_faults_written.log 2>&1 \
	  || { echo "the abstract was written over a wire beside a reserved track"; exit 1; }
	@grep 'too near a reserved track' $(FLOW_DIR)/abstract_faults_written.log
	@grep -q 'abstract_fault M7' $(FLOW_DIR)/abstract_faults_written.log
	@echo "the abstract refused the wire beside a reserved track, as it must"

# the models' port arcs against the routed design's own timing, both corners side by side on one
# thread each
COMPARISON := $(FLOW_DIR)/model_comparison.txt

$(COMPARISON): $(foreach corner,$(COMPARE_CORNERS),$(FINAL)_$(corner).lib $(FINAL)_$(corner).spef) \
    $(FLOW_SOURCE)/compare_model.tcl $(FLOW_SOURCE)/compare_model.py $(FUNC_SDC)
	@pids=""; for corner in $(COMPARE_CORNERS); do \
	  echo "model comparison $$corner: $(FLOW_DIR)/compare_$$corner.log"; \
	  COMPARE_CORNER=$$corner COMPARE_TABLE=$(FLOW_DIR)/compare_$$corner.tsv $(FLOW_OPENROAD) -threads 1 \
	    $(FLOW_SOURCE)/compare_model.tcl > $(FLOW_DIR)/compare_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(FLOW_DIR)/compare_*.log; exit 1; fi
	python3 $(FLOW_SOURCE)/compare_model.py $@ $(FLOW_DIR)/model_comparison_ports.tsv $(FUNC_SDC) \
	  $(foreach corner,$(COMPARE_CORNERS),$(corner) $(FINAL)_$(corner).lib $(FLOW_DIR)/compare_$(corner).tsv)

model-compare: $(COMPARISON)

# a copy of the slow model whose axi_awid[3] leaves the clock 5 ps early, which the comparison must
# find optimistic
MODEL_FAULT := $(FLOW_DIR)/model_fault_slow.lib
model-compare-fails: $(COMPARISON)
	@python3 $(FLOW_SOURCE)/plant_model_fault.py $(FINAL)_slow.lib $(MODEL_FAULT) 'axi_awid[3]'
	@! python3 $(FLOW_SOURCE)/compare_model.py $(FLOW_DIR)/model_fault.txt $(FLOW_DIR)/model_fault_ports.tsv \
	  $(FUNC_SDC) slow $(MODEL_FAULT) $(FLOW_DIR)/compare_slow.tsv > $(FLOW_DIR)/model_fault.log 2>&1 \
	  || { echo "the comparison passed a model with axi_awid[3] 5 ps early"; exit 1; }
	@grep 'optimistic on output late of axi_awid\[3\]' $(FLOW_DIR)/model_fault.log
	@echo "the comparison found the planted optimism, as it must"

# every spare cell with its place and its tie net, for metal-only ECOs
SPARE_LIST := $(FINAL_DIR)/spare_cells.tsv

$(SPARE_LIST): $(FINAL).def $(FLOW_SOURCE)/list_spares.tcl $(SPARE_USED)
	@echo "spare list: $(FLOW_DIR)/12_final_spares.log"
	@SPARE_DEF=$(FINAL).def SPARE_LIST=$@ $(FLOW_OPENROAD) $(FLOW_SOURCE)/list_spares.tcl \
	  > $(FLOW_DIR)/12_final_spares.log 2>&1 || { tail -5 $(FLOW_DIR)/12_final_spares.log; exit 1; }

views: final rules-check spare-check abstract-check model-compare model-compare-fails $(SPARE_LIST)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds $(FINAL).sdc $(SPARE_LIST) $(HANDOFF_DIR)/
	cp $(foreach corner,$(VIEW_CORNERS),$(FINAL)_$(corner).spef $(FINAL)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(ABSTRACT) $(HANDOFF_DIR)/$(TOP).lef
	cp $(MODE_SDC) $(HANDOFF_DIR)/
	cp $(FLOW_DIR)/check_rules.log $(FLOW_DIR)/check_abstract.log $(COMPARISON) $(FLOW_DIR)/model_comparison_ports.tsv \
	  $(HANDOFF_DIR)/
	python3 $(FLOW_SOURCE)/list_handoff.py $(HANDOFF_DIR) $(TOP)
