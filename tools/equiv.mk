# this file is read ahead of the flow, so the flow's folder is set here as well
FLOW_DIR ?= build/flow
EQUIV_DIR ?= build/equiv
EQUIV_SCRIPT = $(TOOLS_DIR)/equiv.tcl
EQUIV_NETLIST = $(FLOW_DIR)/5_stitch.v
EQUIV_BUDGET ?= 600

# scan is held off, and the scan outputs, which the rtl ties low until stitching, are left out
EQUIV_CLOCKS = clk_core
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED = scan_out

.PHONY: ci-equiv ci-equiv-fails

# the job, with the reference, the netlist copy and the stages one folder below it
define equiv_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/out
	@test -f $(SYNTH_STAGES)/hints.lec || { echo "equivalence: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	@cp -r $(SYNTH_STAGES) $(1)/in/stages
	@libraries=$$(tclsh $(EQUIV_SCRIPT) libraries) || exit 1; \
	  $(SYNTH_TOOL) ref --top $(TOP) -G WINDOW_BITS=$(WINDOW_BITS) $$(printf -- '--lib %s ' $$libraries) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(TOOL_THREADS) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	@tclsh $(EQUIV_SCRIPT) $(2) $(EQUIV_NETLIST) $(1)/in/net.v '$(EQUIV_REMOVED)'
	@tclsh $(EQUIV_SCRIPT) job $(1) $(TOP) '$(EQUIV_CLOCKS)' '$(EQUIV_CONSTANTS)' $(EQUIV_BUDGET) $(TOOL_THREADS)
endef

# the checker refuses a path through a link, so it runs in the physical folder
define equiv_run
	@echo "equivalence: $(1)/eqcheck.out"
	@start=$$(date +%s); status=0; \
	  (cd -P $(1) && exec $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1) || status=$$?; \
	  echo $$status > $(1)/status; \
	  grep -h 'Verdict' $(1)/eqcheck.out; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"
endef

# only exit 0 passes. Exit 2 is no answer within the budget, which can hide a real difference.
ci-equiv: $(FLOW_DIR)/5_stitch.odb
	$(call equiv_inputs,$(EQUIV_DIR)/proof,netlist)
	$(call equiv_run,$(EQUIV_DIR)/proof)
	@status=$$(cat $(EQUIV_DIR)/proof/status); if [ "$$status" != 0 ]; then \
	  grep -hE 'Found difference|diagnosis' $(EQUIV_DIR)/proof/eqcheck.out | cut -c1-300 | head -20; \
	  echo "equivalence FAILED: the stitched netlist is not proved equal to the rtl"; exit 1; fi

# an output inverted in a copy of the netlist must come out as a difference at that output
ci-equiv-fails: $(FLOW_DIR)/5_stitch.odb
	$(call equiv_inputs,$(EQUIV_DIR)/fault,fault)
	$(call equiv_run,$(EQUIV_DIR)/fault)
	@status=$$(cat $(EQUIV_DIR)/fault/status); if [ "$$status" != 1 ]; then \
	  echo "equivalence FAILED: exit $$status on a netlist with a planted fault"; exit 1; fi
	@tclsh $(EQUIV_SCRIPT) difference $(EQUIV_DIR)/fault/out/report.json $(EQUIV_DIR)/fault/in/net.v
