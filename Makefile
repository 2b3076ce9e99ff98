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

.PHONY: help ci bench ci-bench ci-early signoff checks handoff bench-before-repair

help:
	@echo "make ci        what CI runs: bench, flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench     sign-off's lock, design and bench checks (ci-bench adds coverage and mutants)"
	@echo "make place     the flow through detailed placement"
	@echo "make handoff   the hand-off views, from the flow's routed database, with their list"
	@echo "make model     the Murphi models (not in CI)"
	@echo "make signoff   a clean checkout to GDS, the own checks, and the sign-off run"
	@echo "make bench-before-repair  the bench on release 1.8's RTL, where the repair's case must fail"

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

# The bench on release 1.8's RTL, a copy of rtl/ with the repair taken out, where the repair's case
# must fail its run: the spare overflow entry reserved for the other connection of a marked pair.
BEFORE_DIR := $(BUILD)/repairs/before
BEFORE_PATCH ?= tests/repairs/release_1.8_rtl.patch
BEFORE_REPORT := $(BUILD)/signoff/bench-before-repair.txt
BEFORE_CASES := signals:spare.partner:

bench-before-repair:
	@rm -rf $(BEFORE_DIR) && mkdir -p $(BEFORE_DIR) $(BUILD)/signoff
	@cp -r rtl tb $(BEFORE_DIR)/
	@patch -s -p1 -d $(BEFORE_DIR) --no-backup-if-mismatch -r - < $(BEFORE_PATCH) \
	  || { echo "$(BEFORE_PATCH) does not apply"; exit 1; }
	@python3 tests/repairs/design_json.py design.json $(BEFORE_DIR) $(BEFORE_DIR)/design.json
	@echo "the bench on release 1.8's RTL: $(BEFORE_REPORT)"
	@signoff run $(CONFIG) -D src=$(BEFORE_DIR) --only design,bench --out $(BUILD)/signoff/bench-before-repair \
	  -j $(SIGNOFF_JOBS) -v > $(BEFORE_REPORT) 2>&1 || true
	@grep -q '^PASS  design' $(BEFORE_REPORT) || { tail -5 $(BEFORE_REPORT); echo "the copy did not pass design"; exit 1; }
	@grep -q '^FAIL  bench' $(BEFORE_REPORT) || { tail -5 $(BEFORE_REPORT); echo "the bench did not fail on release 1.8's RTL"; exit 1; }
	@for case in $(BEFORE_CASES); do \
	  grep -q "^        fail run/test=$${case%%:*}: .*$${case#*:}" $(BEFORE_REPORT) \
	    || { echo "run $${case%%:*} did not fail with its case ($${case#*:})"; exit 1; }; \
	done
	@grep '^FAIL\|^        fail' $(BEFORE_REPORT)
	@echo "the repair's case fails on release 1.8's RTL, as it must"
