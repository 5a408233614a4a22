MODEL_DIR := murphi
MODEL_BUILD := build/murphi
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

# each run: the model, constants changed from the file, and "pass" or the error the checker must report
MODEL_RUNS := messages messages_write_through messages_restart \
  pipeline pipeline_bursts_of_three \
  messages_buffer_freed_on_grant messages_line_waits_for_any_update messages_restart_too_short \
  pipeline_eviction_ignores_rule_2 pipeline_entry_freed_on_issue pipeline_buffer_freed_on_grant \
  pipeline_queue_misses_fill_in_s pipeline_read_meets_overwrite pipeline_replay_counts_on_hit \
  pipeline_duplicate_kept pipeline_writeback_not_overdue

MODEL_SOURCE_messages := messages
MODEL_SET_messages :=
MODEL_EXPECT_messages := pass

MODEL_SOURCE_messages_write_through := messages
MODEL_SET_messages_write_through := WRITE_THROUGH_RING=true
MODEL_EXPECT_messages_write_through := pass

MODEL_SOURCE_messages_restart := messages
MODEL_SET_messages_restart := RESET_ONCE=true HOST_UPDATES=false DEVICE_ENTRIES=2
MODEL_EXPECT_messages_restart := pass

MODEL_SOURCE_pipeline := pipeline
MODEL_SET_pipeline := WRITEBACK_WAIT_LIMIT=1
MODEL_EXPECT_pipeline := pass

MODEL_SOURCE_pipeline_bursts_of_three := pipeline
MODEL_SET_pipeline_bursts_of_three := BURST_LENGTH=3 CHECK_DRAIN=false
MODEL_EXPECT_pipeline_bursts_of_three := pass

MODEL_SOURCE_messages_buffer_freed_on_grant := messages
MODEL_SET_messages_buffer_freed_on_grant := FREE_BUFFER_ON_SENT=false
MODEL_EXPECT_messages_buffer_freed_on_grant := read missed a line that the block still holds

MODEL_SOURCE_messages_line_waits_for_any_update := messages
MODEL_SET_messages_line_waits_for_any_update := LINE_WAITS_FOR_OLDER_UPDATES_ONLY=false
MODEL_EXPECT_messages_line_waits_for_any_update := deadlock

MODEL_SOURCE_messages_restart_too_short := messages
MODEL_SET_messages_restart_too_short := RESET_ONCE=true HOST_UPDATES=false DEVICE_ENTRIES=2 RESTART_OUTLASTS_CREDIT_LOOP=false
MODEL_EXPECT_messages_restart_too_short := writeback credit beyond the receiver's entries

MODEL_SOURCE_pipeline_eviction_ignores_rule_2 := pipeline
MODEL_SET_pipeline_eviction_ignores_rule_2 := EVICTION_WAITS_FOR_SET=false
MODEL_EXPECT_pipeline_eviction_ignores_rule_2 := one owner of the newest copy

MODEL_SOURCE_pipeline_entry_freed_on_issue := pipeline
MODEL_SET_pipeline_entry_freed_on_issue := ENTRY_FREES_ON_LAST_PASS=false
MODEL_EXPECT_pipeline_entry_freed_on_issue := one owner of the newest copy

MODEL_SOURCE_pipeline_buffer_freed_on_grant := pipeline
MODEL_SET_pipeline_buffer_freed_on_grant := FREE_BUFFER_ON_SENT=false
MODEL_EXPECT_pipeline_buffer_freed_on_grant := read missed a line that the bank still holds

MODEL_SOURCE_pipeline_queue_misses_fill_in_s := pipeline
MODEL_SET_pipeline_queue_misses_fill_in_s := QUEUE_SEES_WAY_FILLED_IN_S=false
MODEL_EXPECT_pipeline_queue_misses_fill_in_s := write reached T with no way to allocate

MODEL_SOURCE_pipeline_read_meets_overwrite := pipeline
MODEL_SET_pipeline_read_meets_overwrite := READ_AVOIDS_OVERWRITE_CYCLE=false
MODEL_EXPECT_pipeline_read_meets_overwrite := data SRAM port used twice in one cycle

MODEL_SOURCE_pipeline_replay_counts_on_hit := pipeline
MODEL_SET_pipeline_replay_counts_on_hit := WRITE_WAITS_FOR_REPLAY_IN_S=false BURST_LENGTH=3 CHECK_DRAIN=false
MODEL_EXPECT_pipeline_replay_counts_on_hit := no line in two ways

MODEL_SOURCE_pipeline_duplicate_kept := pipeline
MODEL_SET_pipeline_duplicate_kept := DUPLICATE_INVALIDATED_IN_S=false
MODEL_EXPECT_pipeline_duplicate_kept := no line in two ways

MODEL_SOURCE_pipeline_writeback_not_overdue := pipeline
MODEL_SET_pipeline_writeback_not_overdue := WRITEBACK_OVERDUE_FIRST=false BURST_LENGTH=3 CHECK_DRAIN=false
MODEL_EXPECT_pipeline_writeback_not_overdue := granted writeback line waits at most WRITEBACK_WAIT_LIMIT + 1 cycles for the lane

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

# the runs go one after another, because each checker takes MODEL_THREADS cores
model: model-$(lastword $(MODEL_RUNS))

define MODEL_RUN
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	source=$(MODEL_BUILD)/$(1).m; \
	cp $(MODEL_DIR)/$(MODEL_SOURCE_$(1)).m $$$$source; \
	for setting in $(MODEL_SET_$(1)); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$$$source || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $$$$source; \
	done
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@set -e; \
	log=$(MODEL_BUILD)/$(1).log; \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $$$$log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): past the $(MODEL_TIME_LIMIT) s limit"; exit 1; fi; \
	if [ "$(MODEL_EXPECT_$(1))" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q "No error found" $$$$log; then echo "model $(1): failed, see $$$$log"; exit 1; fi; \
	  echo "model $(1): passed"; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF "$(MODEL_EXPECT_$(1))" $$$$log; then echo "model $(1): did not fail with \"$(MODEL_EXPECT_$(1))\", see $$$$log"; exit 1; fi; \
	  echo "model $(1): failed as expected with \"$(MODEL_EXPECT_$(1))\""; \
	fi; \
	grep -E "states, [0-9]+ rules fired" $$$$log | tail -1
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN,$(run))))

# chain the runs so that make -j still takes them in turn
MODEL_PREVIOUS :=
$(foreach run,$(MODEL_RUNS),$(if $(MODEL_PREVIOUS),$(eval model-$(run): | model-$(MODEL_PREVIOUS)))$(eval MODEL_PREVIOUS := $(run)))
