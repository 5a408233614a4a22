RBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(RBC_ROOT)/build
THREADS := 6

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.PHONY: ci

include $(RBC_ROOT)/flow/common/stamps.mk
include $(RBC_ROOT)/flow/common/asap7.mk
include $(RBC_ROOT)/tools/tools.mk
include $(RBC_ROOT)/flow/rbc_bank/rules.mk
-include $(RBC_ROOT)/flow/crieff_rbc/rules.mk
-include $(RBC_ROOT)/murphi/rules.mk
include $(RBC_ROOT)/flow/common/signoff.mk
include $(RBC_ROOT)/flow/common/review.mk
include $(RBC_ROOT)/tests/rules.mk
include $(RBC_ROOT)/flow/handoff/rules.mk

ci:
	python3 $(RBC_ROOT)/scripts/ci.py

# every level from its RTL to GDS, its whole sign-off run, then the project's own checks; the
# partition's sign-off runs in the background beside the top's layout, with fewer jobs so that the two
# together stay within the machine (make -j would reach the layout flow's own make), and the top's
# sign-off starts once the partition's report exists, since the top's power and drop read it
.PHONY: signoff signoff-rbc_bank
BANK_SIGNOFF_JOBS := 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs
SIGNOFF_FLAGS ?=
signoff-rbc_bank: rbc_bank-final rbc_bank-views
	signoff run signoff/rbc_bank.toml -j $(BANK_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/rbc_bank/signoff

signoff:
	$(MAKE) rbc_bank-final rbc_bank-views
	$(MAKE) signoff-rbc_bank BANK_SIGNOFF_JOBS=6 & bank=$$!; \
		$(MAKE) top-final; top=$$?; wait $$bank; bank=$$?; [ $$top = 0 ] && [ $$bank = 0 ]
	$(MAKE) top-signoff
	$(MAKE) -k check-targets check-flat check-scan check-xprop check-workload
