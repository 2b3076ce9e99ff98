SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := chandalar_rxe
CONFIG := signoff/$(DESIGN).toml
BUILD := build
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include eco/eco.mk

.PHONY: help ci bench ci-bench ci-early signoff checks handoff

help:
	@echo "make ci        what CI runs: bench, flow through global placement, equivalence, early sign-off, floorplan check, release 1.6 bench"
	@echo "make bench     sign-off's lock, design and bench checks (ci-bench adds coverage and mutants)"
	@echo "make place     the flow through detailed placement"
	@echo "make handoff   release 1.6's hand-off views, from the ECO's database, with their list"
	@echo "make handoff-1.5  release 1.5's hand-off views, from the flow's own database"
	@echo "make model     the Murphi models (not in CI)"
	@echo "make signoff   both releases from a clean checkout to GDS, the own checks, and both sign-off runs"
	@echo "make eco-bench-frozen  release 1.6's bench on the frozen RTL, which must fail"

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_JOBS)

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench -j $(SIGNOFF_JOBS)

ci:
	bash .ci/steps

ci-early: $(FLOW_DIR)/5_stitch.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/5_stitch.def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# the project's own checks on release 1.5's routed database: rules, clock budgets, utilization and
# SLVT, the spare cells, scan shift through every chain, and the four-state reset check on the RTL
# and on the routed netlist
checks: final rules-check clock-check design-report spare-check spare-check-fails memory-paths
	@$(MAKE) --no-print-directory SCAN_STAGE=final scan-check
	@$(MAKE) --no-print-directory xcheck xcheck-netlist

# release 1.5, then release 1.6: one sign-off run at a time, since each takes most of the memory
SIGNOFF_RUNS := full:$(CONFIG) eco:$(ECO_CONFIG)

signoff: checks eco-checks
	@mkdir -p $(BUILD)/signoff
	@status=0; for run in $(SIGNOFF_RUNS); do \
	  out=$${run%%:*}; config=$${run#*:}; \
	  echo "sign-off of $$config: $(BUILD)/signoff/$$out.txt"; \
	  signoff run $$config --out $(BUILD)/signoff/$$out -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff/$$out.txt 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/$$out.txt; \
	done; exit $$status

handoff: eco-handoff
