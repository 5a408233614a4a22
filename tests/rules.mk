# the tags bench's runs on the RTL, or on another file list such as a copy of the RTL with one fault;
# SEQUENCE_START=random starts the block in two states, as the sign-off runs see it, and SEQUENCE_DEPTH sets
# the write-queue depth in a copy of the package
CHECK_SEQUENCES := $(CHECKS)/sequences
SEQUENCE_RUNS ?= test=backpressure test=random:3 test=review sequence=replacement sequence=injections \
	sequence=stale_updates sequence=read_stream sequence=withheld_credits sequence=release_stream \
	sequence=evict_under_reads sequence=through_turn sequence=partial_updates
SEQUENCE_NAME ?= rtl
SEQUENCE_FILES ?=
SEQUENCE_START ?= unknown
SEQUENCE_SEED ?= 3
SEQUENCE_DEPTH ?=
SEQUENCE_TOP := crieff_rbc_tags_tb

sequence_files = python3 -c "import json; design = json.load(open('$(RBC_ROOT)/design.json')); \
	print('\n'.join('$(RBC_ROOT)/' + f for f in design['files'] + design['bench']['files']))" > $(1); \
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v \
		$(RBC_ROOT)/tests/crieff_rbc_tags_tb.sv >> $(1)

# $(call sequence_depth,DEPTH): the package in the run's folder with that depth, in place of the RTL's
sequence_depth = sed 's/WRITE_QUEUE_DEPTH = [0-9]*;/WRITE_QUEUE_DEPTH = $(1);/' $(RBC_ROOT)/rtl/common/rbc_pkg.sv > rbc_pkg.sv; \
	grep -q "WRITE_QUEUE_DEPTH = $(1);" rbc_pkg.sv && grep -q "^$(RBC_ROOT)/rtl/common/rbc_pkg.sv$$" files.f || \
		{ echo "FAIL sequences: depth $(1) not set"; exit 1; }; \
	sed -i "s|^$(RBC_ROOT)/rtl/common/rbc_pkg.sv$$|$$PWD/rbc_pkg.sv|" files.f;

# $(call sequence_run,LOG,PLUSARGS)
sequence_run = $(if $(filter random,$(SEQUENCE_START)), \
	$(call two_state_sim,files.f,$(SEQUENCE_TOP),$(1),$(2),$(SEQUENCE_SEED)), \
	$(call four_state_sim,files.f,$(SEQUENCE_TOP),$(1),$(2)))

.PHONY: check-sequences

check-sequences:
	@folder=$(CHECK_SEQUENCES)/$(SEQUENCE_NAME); rm -rf $$folder && mkdir -p $$folder && cd $$folder && \
	$(if $(SEQUENCE_FILES),cp $(abspath $(SEQUENCE_FILES)) files.f,$(call sequence_files,files.f)); \
	$(if $(SEQUENCE_DEPTH),$(call sequence_depth,$(SEQUENCE_DEPTH))) \
	passed=0; failed=0; \
	for run in $(SEQUENCE_RUNS); do \
		kind=$${run%%=*}; rest=$${run#*=}; name=$${rest%%:*}; seed=$${rest#*:}; [ "$$seed" = "$$rest" ] && seed=1; \
		log=$$name.seed$$seed.log; \
		if $(call sequence_run,$$log,+$$kind=$$name +seed=$$seed) && grep -q "BENCH PASS" $$log; then \
			passed=$$((passed + 1)); echo "pass $$run"; \
		else failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $$log | cut -c1-160)"; fi; \
	done; \
	echo "$(SEQUENCE_NAME): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# each bad input is the RTL with one fault that a sequence must report, at write-queue depths 2 and 4
SEQUENCE_BAD := reads_hold_eviction banks_pass_through
SEQUENCE_BAD_DEPTHS := 2 4

SEQUENCE_BAD_reads_hold_eviction_FILE := rtl/bank/rbc_bank_pipeline.sv
SEQUENCE_BAD_reads_hold_eviction_EDIT := s/ \& ~write_port_wait \& read_valid / \& read_valid /
SEQUENCE_BAD_reads_hold_eviction_RUN := evict_under_reads
SEQUENCE_BAD_reads_hold_eviction_REPORT := evict under reads: no victim

SEQUENCE_BAD_banks_pass_through_FILE := rtl/spine/rbc_writeback.sv
SEQUENCE_BAD_banks_pass_through_EDIT := s/= evicted_pending \& ~second_expected;/= bank_allowed ? evicted_pending \& ~second_expected : '"'"'0;/; \
	s/= through_request;/= through_allowed ? through_request : '"'"'0;/
SEQUENCE_BAD_banks_pass_through_RUN := through_turn
SEQUENCE_BAD_banks_pass_through_REPORT := through turn: write-through copy

# $(call sequence_bad_run,NAME,DEPTH): one bad input, counted in the shell's passed and failed
sequence_bad_run = folder=$(CHECK_SEQUENCES)/bad/$(1).depth$(2); file=$(SEQUENCE_BAD_$(1)_FILE); \
	copy=$$folder/$$(basename $$file); rm -rf $$folder; mkdir -p $$folder; \
	sed '$(SEQUENCE_BAD_$(1)_EDIT)' $(RBC_ROOT)/$$file > $$copy; \
	if cmp -s $(RBC_ROOT)/$$file $$copy; then echo "FAIL sequence bad input $(1): the edit did not apply"; \
		failed=$$((failed + 1)); \
	else ( cd $$folder && $(call sequence_files,files.f) && sed -i "s|^$(RBC_ROOT)/$$file$$|$$copy|" files.f && \
			$(call sequence_depth,$(2)) $(call four_state_sim,files.f,$(SEQUENCE_TOP),run.log,+sequence=$(SEQUENCE_BAD_$(1)_RUN) +seed=1) ); \
		if grep -q "$(SEQUENCE_BAD_$(1)_REPORT)" $$folder/run.log && ! grep -q "BENCH PASS" $$folder/run.log; then \
			echo "bad input $(1) depth $(2): $$(grep -m1 "$(SEQUENCE_BAD_$(1)_REPORT)" $$folder/run.log)"; \
			passed=$$((passed + 1)); \
		else echo "FAIL sequence bad input $(1) depth $(2): no report \"$(SEQUENCE_BAD_$(1)_REPORT)\", see $$folder/run.log"; \
			failed=$$((failed + 1)); fi; \
	fi;

.PHONY: check-sequences-bad

check-sequences-bad:
	@passed=0; failed=0; \
	$(foreach bad,$(SEQUENCE_BAD),$(foreach depth,$(SEQUENCE_BAD_DEPTHS),$(call sequence_bad_run,$(bad),$(depth)))) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
