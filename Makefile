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

.PHONY: help ci bench ci-bench ci-early signoff checks handoff

help:
	@echo "make ci        what CI runs: bench, flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     sign-off's lock, design and bench checks (ci-bench adds coverage and mutants)"
	@echo "make place     the flow through detailed placement"
	@echo "make handoff   the hand-off views, from the flow's routed database, with their list"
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

# the project's own checks on the routed database: rules, clock budgets, utilization and
# SLVT, the spare cells, scan shift through every chain, and the four-state reset check on the RTL
# and on the routed netlist
checks: final rules-check clock-check design-report spare-check spare-check-fails memory-paths
	@$(MAKE) --no-print-directory SCAN_STAGE=final scan-check
	@$(MAKE) --no-print-directory xcheck xcheck-netlist

signoff: checks
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of $(CONFIG): $(BUILD)/signoff/full.txt"
	@status=0; signoff run $(CONFIG) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/full.txt 2>&1 || status=1; \
	tail -1 $(BUILD)/signoff/full.txt; exit $$status

handoff: final
	@$(MAKE) --no-print-directory views
