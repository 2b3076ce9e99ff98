PROOF_DIR ?= build/proof_s7
PROOF_SCRIPT = $(TOOLS_DIR)/proof.tcl
PROOF_SYNTH = $(TOOLS_DIR)/proof_synth.tcl
PROOF_THREADS ?= 4
PROOF_BUDGET ?= 1200
PROOF_FAULT_BUDGET ?= 600

# the harness puts the scoreboard behind the reset pipeline and lets through only resets of the
# 16 cycles or more that the specification asks for
PROOF_TOP ?= s7_harness
PROOF_HARNESS ?= proofs/s7_harness.v
PROOF_RESETS ?= reset_request=1
PROOF_RESET_CYCLES ?= 16
PROOF_CONSTANTS = scan_en=0 test_mode=0
PROOF_SOURCE = rtl/rxe_scoreboard.v

.PHONY: s7-proof s7-proof-fails

# the golden from the rtl as it is, the candidate synthesized from a patched copy
define proof_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/out $(1)/rtl
	@patch --quiet --output=- $(PROOF_SOURCE) $(2) > $(1)/rtl/$(notdir $(PROOF_SOURCE)) \
	  || { echo "proof: $(2) does not apply to $(PROOF_SOURCE)"; exit 1; }
	@! cmp -s $(PROOF_SOURCE) $(1)/rtl/$(notdir $(PROOF_SOURCE)) || { echo "proof: $(2) changes nothing"; exit 1; }
	@libraries=$$(tclsh $(EQUIV_SCRIPT) libraries) || exit 1; \
	  $(SYNTH_TOOL) ref --top $(PROOF_TOP) -G WINDOW_BITS=$(WINDOW_BITS) $$(printf -- '--lib %s ' $$libraries) \
	    --threads $(PROOF_THREADS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v \
	    $(RTL_FILES) $(PROOF_HARNESS) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	@$(SYNTH_TOOL) $(PROOF_SYNTH) $(PROOF_TOP) $(WINDOW_BITS) $(PROOF_THREADS) $(1)/in/stages $(1)/in/net.v \
	    $(filter-out $(PROOF_SOURCE),$(RTL_FILES)) $(1)/rtl/$(notdir $(PROOF_SOURCE)) $(PROOF_HARNESS) \
	    > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@tclsh $(PROOF_SCRIPT) job $(1) $(PROOF_TOP) clk_core '$(PROOF_RESETS)' $(PROOF_RESET_CYCLES) \
	  '$(PROOF_CONSTANTS)' $(3) $(PROOF_THREADS)
endef

# the checker refuses a path through a link, so it runs in the physical folder
define proof_run
	@echo "proof: $(1)/eqcheck.out"
	@start=$$(date +%s); status=0; \
	  (cd -P $(1) && exec $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1) || status=$$?; \
	  echo $$status > $(1)/status; \
	  grep -h 'Verdict' $(1)/eqcheck.out; \
	  echo "proof: exit $$status after $$(( $$(date +%s) - start )) s"
endef

# only exit 0 closes the proof. Exit 2, no answer within the budget, fails like a difference.
s7-proof:
	$(call proof_inputs,$(PROOF_DIR)/proof,proofs/s7_enable_stuck.patch,$(PROOF_BUDGET))
	$(call proof_run,$(PROOF_DIR)/proof)
	@status=$$(cat $(PROOF_DIR)/proof/status); if [ "$$status" != 0 ]; then \
	  test ! -s $(PROOF_DIR)/proof/out/report.json || tclsh $(PROOF_SCRIPT) explain $(PROOF_DIR)/proof/out/report.json; \
	  echo "s7-proof FAILED: the enable of u_s7_gate at 1 is not proved equivalent (exit $$status)"; exit 1; fi
	@echo "s7-proof: the enable of u_s7_gate at 1 is proved equivalent"

# the enable held at 0 leaves the S7 registers at their power-up values, which the bypass reads
s7-proof-fails:
	$(call proof_inputs,$(PROOF_DIR)/fault,proofs/s7_enable_low.patch,$(PROOF_FAULT_BUDGET))
	$(call proof_run,$(PROOF_DIR)/fault)
	@status=$$(cat $(PROOF_DIR)/fault/status); if [ "$$status" != 1 ]; then \
	  test ! -s $(PROOF_DIR)/fault/out/report.json || tclsh $(PROOF_SCRIPT) explain $(PROOF_DIR)/fault/out/report.json; \
	  echo "s7-proof-fails FAILED: exit $$status with the enable of u_s7_gate at 0, where a difference must be found"; exit 1; fi
	@tclsh $(PROOF_SCRIPT) differences $(PROOF_DIR)/fault/out/report.json
	@echo "s7-proof-fails: the difference was found"
