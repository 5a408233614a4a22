# the tags bench's runs on the RTL, or on another file list such as a copy of the RTL with one fault;
# SEQUENCE_START=random starts the block in two states, as the sign-off runs see it
CHECK_SEQUENCES := $(CHECKS)/sequences
SEQUENCE_RUNS ?= test=backpressure test=random:3 test=review sequence=replacement sequence=injections \
	sequence=stale_updates sequence=read_stream sequence=withheld_credits sequence=release_stream
SEQUENCE_NAME ?= rtl
SEQUENCE_FILES ?=
SEQUENCE_START ?= unknown
SEQUENCE_SEED ?= 3
SEQUENCE_TOP := crieff_rbc_tags_tb

sequence_files = python3 -c "import json; design = json.load(open('$(RBC_ROOT)/design.json')); \
	print('\n'.join('$(RBC_ROOT)/' + f for f in design['files'] + design['bench']['files']))" > $(1); \
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v \
		$(RBC_ROOT)/tests/crieff_rbc_tags_tb.sv >> $(1)

# $(call sequence_run,LOG,PLUSARGS)
sequence_run = $(if $(filter random,$(SEQUENCE_START)), \
	$(call two_state_sim,files.f,$(SEQUENCE_TOP),$(1),$(2),$(SEQUENCE_SEED)), \
	$(call four_state_sim,files.f,$(SEQUENCE_TOP),$(1),$(2)))

.PHONY: check-sequences

check-sequences:
	@folder=$(CHECK_SEQUENCES)/$(SEQUENCE_NAME); rm -rf $$folder && mkdir -p $$folder && cd $$folder && \
	$(if $(SEQUENCE_FILES),cp $(abspath $(SEQUENCE_FILES)) files.f,$(call sequence_files,files.f)); \
	passed=0; failed=0; \
	for run in $(SEQUENCE_RUNS); do \
		kind=$${run%%=*}; rest=$${run#*=}; name=$${rest%%:*}; seed=$${rest#*:}; [ "$$seed" = "$$rest" ] && seed=1; \
		log=$$name.seed$$seed.log; \
		if $(call sequence_run,$$log,+$$kind=$$name +seed=$$seed) && grep -q "BENCH PASS" $$log; then \
			passed=$$((passed + 1)); echo "pass $$run"; \
		else failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $$log | cut -c1-160)"; fi; \
	done; \
	echo "$(SEQUENCE_NAME): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
