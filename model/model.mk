MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16 -pthread

MODEL_RUNS := messages messages_drain pipeline_head pipeline_signals

.PHONY: model model-planted model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

# the message model runs once with opens to the end and once draining without
# them, and the pipeline model once for the head word and once for the pending signal
$(MODEL_BUILD)/messages.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  DRAIN_WITHOUT_OPENS: .*;/  DRAIN_WITHOUT_OPENS: false;/' $< > $@
	grep -q '^  DRAIN_WITHOUT_OPENS: false;' $@

$(MODEL_BUILD)/messages_drain.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  DRAIN_WITHOUT_OPENS: .*;/  DRAIN_WITHOUT_OPENS: true;/' $< > $@
	grep -q '^  DRAIN_WITHOUT_OPENS: true;' $@

$(MODEL_BUILD)/pipeline_head.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  SIGNAL_PATH: .*;/  SIGNAL_PATH: false;/' $< > $@
	grep -q '^  SIGNAL_PATH: false;' $@

$(MODEL_BUILD)/pipeline_signals.m: model/pipeline.m
	mkdir -p $(@D)
	sed 's/^  SIGNAL_PATH: .*;/  SIGNAL_PATH: true;/' $< > $@
	grep -q '^  SIGNAL_PATH: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a run that reports an error, crashes or passes the time limit fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { tail -60 $@.part; echo "model $*: failed"; exit 1; }
	grep -q 'No error found' $@.part || { tail -20 $@.part; echo "model $*: no verdict"; exit 1; }
	mv $@.part $@

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@for run in $(MODEL_RUNS); do \
	  printf '%-18s %s\n' $$run "$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -s ' \t' ' ')"; \
	done

# each planted fault turns off one rule, and its run must end in a counterexample
MODEL_PLANTED := second_open pair_check error_clear release_order duplicate \
  spare_entry bypass_depth head_mask pending_read pending_valid

planted_second_open_base := messages
planted_second_open_edit := s/^  SECOND_OPEN_HOLD: true;/  SECOND_OPEN_HOLD: false;/
planted_pair_check_base := messages
planted_pair_check_edit := s/^  PAIR_WAITING_BIT: true;/  PAIR_WAITING_BIT: false;/
planted_error_clear_base := messages
planted_error_clear_edit := s/^  ERROR_CLEARED_AT_OPEN_DONE: true;/  ERROR_CLEARED_AT_OPEN_DONE: false;/
planted_release_order_base := messages
planted_release_order_edit := s/^  RELEASE_LOWEST_FIRST: true;/  RELEASE_LOWEST_FIRST: false;/
planted_duplicate_base := messages
planted_duplicate_edit := s/^  DUPLICATE_DISCARD: true;/  DUPLICATE_DISCARD: false;/
planted_spare_entry_base := messages_drain
planted_spare_entry_edit := s/^  SPARE_ENTRY: true;/  SPARE_ENTRY: false;/
planted_bypass_depth_base := pipeline_head
planted_bypass_depth_edit := s/^  BYPASS_DEPTH: 2;/  BYPASS_DEPTH: 1;/
planted_head_mask_base := pipeline_head
planted_head_mask_edit := s/^  MASKED_HEAD_WRITE: true;/  MASKED_HEAD_WRITE: false;/
planted_pending_read_base := pipeline_signals
planted_pending_read_edit := s/^  PENDING_BYPASS: true;/  PENDING_BYPASS: false;/
planted_pending_valid_base := pipeline_signals
planted_pending_valid_edit := s/^  PENDING_BYPASS: true;/  PENDING_BYPASS: false;/;s/^  PENDING_VALID_AT_UPDATE: false;/  PENDING_VALID_AT_UPDATE: true;/

define planted_source
$(MODEL_BUILD)/planted/$(1).m: $(MODEL_BUILD)/$(planted_$(1)_base).m
	mkdir -p $$(@D)
	sed '$(planted_$(1)_edit)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach name,$(MODEL_PLANTED),$(eval $(call planted_source,$(name))))

$(MODEL_BUILD)/planted/%.found: $(MODEL_BUILD)/planted/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1; test $$? -eq 1 || { tail -20 $@.part; echo "planted $*: no counterexample"; exit 1; }
	grep -q 'error(s) found' $@.part || { tail -20 $@.part; echo "planted $*: no verdict"; exit 1; }
	mv $@.part $@

model-planted: $(foreach name,$(MODEL_PLANTED),$(MODEL_BUILD)/planted/$(name).found)
	@for name in $(MODEL_PLANTED); do \
	  found=$(MODEL_BUILD)/planted/$$name.found; \
	  printf '%-16s %s\n' $$name "$$( { grep -A2 'error trace for the error' $$found | tail -1; \
	    grep -o 'liveness property .* violated' $$found; } | sed 's/^[[:space:]]*//')"; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
