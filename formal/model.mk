# protocol models, run with rumur outside CI

MODEL_DIR := $(BUILD)/model
MODELS := check_messages channel_pipeline channel_deadlock channel_row channel_fills channel_swap
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# the message model ends in a drained state with no successor but its own rule,
# the pipeline model restarts from idle, so a repeated state there is a deadlock
deadlock_check_messages := stuck
deadlock_channel_pipeline := stuttering
deadlock_channel_deadlock := stuttering
deadlock_channel_row := stuttering
deadlock_channel_fills := stuttering
deadlock_channel_swap := stuttering

# the merge-hold sequence, the shared-row batches, the overlapping fills and the waiting slots
# are the pipeline model in its other configurations
CONFIGURED_MODELS := channel_deadlock channel_row channel_fills channel_swap
configuration_channel_deadlock := 1
configuration_channel_row := 2
configuration_channel_fills := 3
configuration_channel_swap := 4

# each planted bug turns one switch off and must be caught
MODEL_PLANTS := \
  check_messages:WAIT_ON_ANY_BEAT \
  check_messages:STALL_LINE_IN_USE \
  channel_pipeline:TAG_BYPASS \
  channel_pipeline:STALL_SET_BUSY \
  channel_pipeline:STALL_HOLD_FULL \
  channel_pipeline:STALL_READ_IN_FLIGHT \
  channel_pipeline:KEEP_HELD_QUARTERS \
  channel_pipeline:HOLD_ONLY_CACHED_LINES \
  channel_pipeline:BYPASS_MERGE_ENTRIES \
  channel_pipeline:START_ROW_ONCE \
  channel_pipeline:STALL_MISS_ON_UNISSUED_READ \
  channel_pipeline:HOLD_MERGES_UNTIL_SAVED \
  channel_pipeline:KEEP_WRITTEN_QUARTERS \
  channel_row:WRITE_BLOCKED_WHILE_LOADING \
  channel_swap:MARK_READ_QUARTERS \
  channel_swap:RELEASE_WAITING_BYTES \
  channel_swap:STALL_ON_RELEASE \
  channel_swap:JOIN_NEWEST_SLOT \
  channel_swap:AGE_WAITING_SLOTS \
  channel_swap:BYPASS_PENDING_QUARTERS \
  channel_swap:HIDE_WAITING_BYTES \
  channel_swap:WRITE_PENDING_QUARTERS \
  channel_swap:KEEP_PENDING_QUARTERS \
  channel_deadlock:RESERVE_CHECK_READS

.PHONY: model model-planted $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c

model: $(MODELS:%=model-%)

$(MODEL_DIR) $(MODEL_DIR)/planted:
	mkdir -p $@

$(MODEL_DIR)/%.m: formal/%.m | $(MODEL_DIR)
	cp $< $@

$(CONFIGURED_MODELS:%=$(MODEL_DIR)/%.m): $(MODEL_DIR)/%.m: formal/channel_pipeline.m | $(MODEL_DIR)
	sed 's/CONFIGURATION: 0;/CONFIGURATION: $(configuration_$*);/' $< > $@
	grep -q 'CONFIGURATION: $(configuration_$*);' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(deadlock_$*) --colour off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or a missing summary fails like an error
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.bin
	@echo "== model $*"
	@status=0; /usr/bin/time -f "%e s, %M KiB" -o $(MODEL_DIR)/$*.time \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	tail -1 $(MODEL_DIR)/$*.time; \
	if [ $$status -eq 124 ]; then echo "model $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_DIR)/$*.log | tail -1; \
	  echo "model $* failed, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi

# every planted bug must give an error, not a pass or a time-out
model-planted: $(MODELS:%=$(MODEL_DIR)/%.m) | $(MODEL_DIR)/planted
	@failed=0; \
	for plant in $(MODEL_PLANTS); do \
	  name=$${plant%%:*}; switch=$${plant#*:}; \
	  base=$(MODEL_DIR)/planted/$$name-$$switch; \
	  sed "s/$$switch: true/$$switch: false/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$base.m; then echo "$$switch not found in $$name"; failed=1; continue; fi; \
	  mode=stuttering; [ $$name = check_messages ] && mode=stuck; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$mode --colour off --output $$base.c $$base.m \
	    && $(CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { failed=1; continue; }; \
	  status=0; /usr/bin/time -f "%e" -o $$base.time timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1 || status=$$?; \
	  found=$$(grep -A2 "error trace for" $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  states=$$(grep -E "states, .* rules fired" $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "caught $$name $$switch: $$found ($$states)"; \
	  else \
	    echo "missed $$name $$switch (exit $$status, $$states)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
