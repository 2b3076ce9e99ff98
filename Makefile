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

.PHONY: help ci bench ci-bench ci-early signoff

help:
	@echo "make ci        what CI runs: bench, flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     sign-off's lock, design and bench checks (ci-bench adds coverage and mutants)"
	@echo "make place     the flow through detailed placement"
	@echo "make handoff   the hand-off views of the current build in $(FLOW_DIR)/handoff, with their list"
	@echo "make model     the Murphi models (not in CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the full sign-off run"

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_JOBS)

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench -j $(SIGNOFF_JOBS)

ci:
	bash .ci/steps

ci-early: $(FLOW_DIR)/5_stitch.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/5_stitch.def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

signoff: final rules-check clock-check design-report
	signoff run $(CONFIG) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
