# directed runs of the specification review and the bench runs under the review's assertions, which
# read the banks' internals and therefore stay outside the sign-off bench
CHECK_REVIEW := $(CHECKS)/review
REVIEW_TOP := rbc_review_checks
REVIEW_RUNS := review review_merge ordering evict errors config reset backpressure evict_regime credit_latency \
	workload latency random:1 random:2

review_files = python3 -c "import json; design = json.load(open('$(RBC_ROOT)/design.json')); \
	print('\n'.join('$(RBC_ROOT)/' + f for f in design['files'] + design['bench']['files']))" > $(1); \
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v $(RBC_ROOT)/tb/rbc_review_checks.sv >> $(1)

.PHONY: check-review check-review-bad

check-review:
	@rm -rf $(CHECK_REVIEW)/runs && mkdir -p $(CHECK_REVIEW)/runs && cd $(CHECK_REVIEW)/runs && \
	$(call review_files,files.f); status=0; passed=0; failed=0; \
	for run in $(REVIEW_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		if $(call four_state_sim,files.f,$(REVIEW_TOP),$$test.seed$$seed.log,+test=$$test +seed=$$seed) && \
			grep -q "BENCH PASS" $$test.seed$$seed.log; then passed=$$((passed + 1)); \
		else echo "FAIL review: $$test seed $$seed, see $(CHECK_REVIEW)/runs/$$test.seed$$seed.log"; \
			failed=$$((failed + 1)); status=1; fi; \
	done; \
	grep -h "^review bank\|^review lane" review.seed1.log; \
	grep -h "^review: the read of bank 0\|^review merge" review_merge.seed1.log; \
	echo "$$passed passed, $$failed failed"; exit $$status

# each bad input is the RTL with one fault that an assertion must report
REVIEW_BAD := two_credits credit_dropped grant_without_line replay_again grant_starved through_without_credit \
	buffer_unread buffer_error_dropped checked_tags_unread long_updates_four release_order_ignored \
	copy_from_other_entry merge_without_age return_credit_extra eviction_past_read

REVIEW_BAD_two_credits_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_two_credits_EDIT := s/refill_pending <= write_go & (write_kind == OP_EVICT);/refill_pending <= (write_go \& (write_kind == OP_EVICT)) | (k_kind == OP_REPLAY);/
REVIEW_BAD_two_credits_REPORT := sent two write credits

REVIEW_BAD_credit_dropped_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_credit_dropped_EDIT := s/assign write_credit = refill_pending | /assign write_credit = /
REVIEW_BAD_credit_dropped_REPORT := freed a write-queue entry without its credit

REVIEW_BAD_grant_without_line_FILE := rtl/spine/rbc_writeback.sv
REVIEW_BAD_grant_without_line_EDIT := s/assign request\[BANKS-1:0\] = evicted_pending & ~second_expected;/assign request[BANKS-1:0] = ~second_expected;/
REVIEW_BAD_grant_without_line_REPORT := writeback grant with no line

REVIEW_BAD_replay_again_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_replay_again_EDIT := s/assign duplicate = (|copy_duplicate) & ~head_force;/assign duplicate = (|copy_duplicate);/
REVIEW_BAD_replay_again_REPORT := replayed a write whose replay had missed

REVIEW_BAD_grant_starved_FILE := rtl/bank/rbc_bank_return.sv
REVIEW_BAD_grant_starved_EDIT := s/(buffer_wait == WAIT_BITS.(WRITEBACK_WAIT_LIMIT))/(buffer_wait == 0) \& (buffer_wait != 0)/;s/\& ~response_waiting \& ~response_next);/\& ~response_waiting \& ~response_next \& (credits == 2));/
REVIEW_BAD_grant_starved_REPORT := held a granted writeback off

REVIEW_BAD_through_without_credit_FILE := rtl/spine/rbc_write_lane.sv
REVIEW_BAD_through_without_credit_EDIT := s/assign through_request = head_ready && pool_through\[head\];/assign through_request = !second_beat \&\& head_valid \&\& entry_ready[head] \&\& link_active \&\& pool_through[head];/
REVIEW_BAD_through_without_credit_REPORT := granted without launching

REVIEW_BAD_buffer_unread_FILE := rtl/bank/rbc_bank_writeback_buffer.sv
REVIEW_BAD_buffer_unread_EDIT := s/readable & ((state == BUFFER_FULL) | /readable \& (/
REVIEW_BAD_buffer_unread_REPORT := returned status 1, expected 0

REVIEW_BAD_buffer_error_dropped_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_buffer_error_dropped_EDIT := s/d_status <= buffer_error ? STATUS_ERROR : STATUS_HIT;/d_status <= STATUS_HIT;/
REVIEW_BAD_buffer_error_dropped_REPORT := returned status 0, expected 2

REVIEW_BAD_checked_tags_unread_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_checked_tags_unread_EDIT := s/s_checked = other_ways;/s_checked = 0;/
REVIEW_BAD_checked_tags_unread_REPORT := left its lost twin valid

REVIEW_BAD_long_updates_four_FILE := rtl/spine/rbc_release_engine.sv
REVIEW_BAD_long_updates_four_EDIT := s/localparam int LONG_ENTRIES = 3;/localparam int LONG_ENTRIES = 4;/
REVIEW_BAD_long_updates_four_REPORT := update 3 of 33 lines taken 1 cycles

REVIEW_BAD_release_order_ignored_FILE := rtl/bank/rbc_bank_release_queue.sv
REVIEW_BAD_release_order_ignored_EDIT := s/write_head_older_releases\[i\] & (address\[i\] == write_head_address)/write_head_older_releases[i] \& 0/
REVIEW_BAD_release_order_ignored_REPORT := returned status 1, expected 0

REVIEW_BAD_copy_from_other_entry_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_copy_from_other_entry_EDIT := s/assign capture_index = s_queue_index;/assign capture_index = s_queue_index + 1;/
REVIEW_BAD_copy_from_other_entry_REPORT := no longer held the read's line
REVIEW_BAD_copy_from_other_entry_TEST := ordering

# $(call review_bad_run,NAME): one bad input, counted in the shell's passed and failed, on the review run
# unless the input names another
review_bad_run = folder=$(CHECK_REVIEW)/bad/$(1); file=$(REVIEW_BAD_$(1)_FILE); copy=$$folder/$$(basename $$file); \
	rm -rf $$folder; mkdir -p $$folder; sed '$(REVIEW_BAD_$(1)_EDIT)' $(RBC_ROOT)/$$file > $$copy; \
	if cmp -s $(RBC_ROOT)/$$file $$copy; then echo "FAIL review bad input $(1): the edit did not apply"; \
		failed=$$((failed + 1)); \
	else ( cd $$folder && $(call review_files,files.f) && sed -i "s|^$(RBC_ROOT)/$$file$$|$$copy|" files.f && \
			$(call four_state_sim,files.f,$(REVIEW_TOP),review.log,+test=$(or $(REVIEW_BAD_$(1)_TEST),review) +seed=1) ); \
		if grep -q "$(REVIEW_BAD_$(1)_REPORT)" $$folder/review.log && ! grep -q "BENCH PASS" $$folder/review.log; then \
			echo "bad input $(1): $$(grep -m1 "$(REVIEW_BAD_$(1)_REPORT)" $$folder/review.log)"; passed=$$((passed + 1)); \
		else echo "FAIL review bad input $(1): no report \"$(REVIEW_BAD_$(1)_REPORT)\", see $$folder/review.log"; \
			failed=$$((failed + 1)); fi; \
	fi;

check-review-bad:
	@passed=0; failed=0; $(foreach bad,$(REVIEW_BAD),$(call review_bad_run,$(bad))) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

REVIEW_BAD_merge_without_age_FILE := rtl/spine/rbc_response_merge.sv
REVIEW_BAD_merge_without_age_EDIT := s/assign eligible = |overdue ? overdue : owed_order;/assign eligible = owed_order;/
REVIEW_BAD_merge_without_age_REPORT := merge passed overdue responses
REVIEW_BAD_merge_without_age_TEST := review_merge

REVIEW_BAD_return_credit_extra_FILE := rtl/bank/rbc_bank_return.sv
REVIEW_BAD_return_credit_extra_EDIT := s/credits <= 3.(RETURN_CREDITS);/credits <= RETURN_CREDITS + 1;/
REVIEW_BAD_return_credit_extra_REPORT := landed in a full slot

REVIEW_BAD_eviction_past_read_FILE := rtl/bank/rbc_bank_pipeline.sv
REVIEW_BAD_eviction_past_read_EDIT := s/                     \& ~(set_lookup_busy \& ~any_free);/                     ;/
REVIEW_BAD_eviction_past_read_REPORT := issued an eviction or replay with a read or release of its set in flight
