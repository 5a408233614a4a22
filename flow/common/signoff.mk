include $(TOOLS_DIR)/simulate.mk

CHECKS := $(BUILD)/checks
CHECKS_THREADS := 3
CHECK_TARGETS := $(RBC_ROOT)/scripts/targets
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# the specification's targets that the sign-off command does not judge
CHECK_UTILIZATION_PCT := 54
CHECK_CHANNEL_UM := 10
CHECK_SLVT_PCT := 32
CHECK_IR_PCT := 3
CHECK_LATENCY_CYCLES := 13

# Sign-off reads the final layouts and the sign-off command's own reports. CHECK_STAGE names a saved
# stage of the flow instead (3_place, say) while the levels are not routed.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),final)
CHECK_BANK_DEF := $(BUILD)/rbc_bank/final/rbc_bank.def
CHECK_TOP_DEF := $(BUILD)/crieff_rbc/final/crieff_rbc.def
else
CHECK_BANK_DEF := $(RBC_BANK_RESULTS)/$(CHECK_STAGE).def
CHECK_TOP_DEF := $(TOP_RESULTS)/$(CHECK_STAGE).def
endif

# each level's sign-off output, where the sign-off command leaves its report, final netlist and extraction
CHECK_BANK_SIGNOFF ?= $(BUILD)/rbc_bank/signoff
CHECK_TOP_SIGNOFF ?= $(BUILD)/crieff_rbc/signoff
CHECK_LATENCY_LOGS ?= $(CHECK_TOP_SIGNOFF)/bench/run.test=latency.log
CHECK_BANK_NETLIST ?= $(CHECK_BANK_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_BANK_SPEF ?= $(CHECK_BANK_SIGNOFF)/parasitics/CORNER.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/CORNER.spef

CHECK_NAMES := utilization channels slvt ir latency cells
CHECK_RULES := $(addprefix check-,$(CHECK_NAMES)) check-targets check-latency-bench check-placed-levels check-flat check-flat-placed \
	check-scan check-scan-placed check-xprop check-workload check-workload-cases
.PHONY: $(CHECK_RULES)

$(CHECK_RULES): THREADS := $(CHECKS_THREADS)

# utilization as the outline is fixed: the scan-inserted netlist at the floorplan
check_utilization = python3 $(CHECK_TARGETS)/utilization.py --level partition --def $(RBC_BANK_RESULTS)/2_floorplan.def \
		--lef $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) --target $(CHECK_UTILIZATION_PCT); first=$$?; \
	python3 $(CHECK_TARGETS)/utilization.py --level top --def $(TOP_RESULTS)/2_floorplan.def \
		--lef $(CHECK_CELL_LEFS) --target $(CHECK_UTILIZATION_PCT) && [ $$first = 0 ]

check_channels = python3 $(CHECK_TARGETS)/channels.py --def $(CHECK_TOP_DEF) --lef $(TOP_BANK_LEF) $(CHECK_CELL_LEFS) \
	--limit $(CHECK_CHANNEL_UM)

check_slvt = python3 $(CHECK_TARGETS)/slvt.py --partition-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) \
	--limit $(CHECK_SLVT_PCT)

check_ir = python3 $(CHECK_TARGETS)/ir_drop.py --partition-report $(CHECK_BANK_SIGNOFF)/report.json \
	--top-report $(CHECK_TOP_SIGNOFF)/report.json --limit $(CHECK_IR_PCT)

check_latency = python3 $(CHECK_TARGETS)/latency.py $(CHECK_LATENCY_LOGS) --limit $(CHECK_LATENCY_CYCLES)

check_cells = python3 $(CHECK_TARGETS)/cells.py --partition-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) \
	--partition-limits $(RBC_ROOT)/signoff/rbc_bank.limits.toml --top-limits $(RBC_ROOT)/signoff/crieff_rbc.limits.toml

$(foreach name,$(CHECK_NAMES),$(eval check-$(name): ; @$$(check_$(name))))

# the top testbench's latency run on the RTL, for the latency check while no sign-off run has one
CHECK_BENCH := $(CHECKS)/latency

check-latency-bench:
	@mkdir -p $(CHECK_BENCH); \
	python3 -c "import json; design = json.load(open('$(RBC_ROOT)/design.json')); \
		print('\n'.join('$(RBC_ROOT)/' + f for f in design['files'] + design['bench']['files']))" > $(CHECK_BENCH)/files.f; \
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v >> $(CHECK_BENCH)/files.f; \
	cd $(CHECK_BENCH) && $(call four_state_sim,files.f,crieff_rbc_tb,latency.log,+test=latency) || \
		{ echo "FAIL latency: the testbench's latency run failed, see $(CHECK_BENCH)/latency.log"; exit 1; }; \
	python3 $(CHECK_TARGETS)/latency.py $(CHECK_BENCH)/latency.log --limit $(CHECK_LATENCY_CYCLES)

# every target script runs, and the group fails if any of them fails
check-targets:
	@status=0; $(foreach name,$(CHECK_NAMES),( $(check_$(name)) ) || status=1;) exit $$status

# netlists and estimated parasitics of both placed levels, for the flat timing and the scan shift
# before the levels are routed
CHECK_PLACED := $(CHECKS)/placed

check-placed-levels:
	mkdir -p $(CHECK_PLACED)
	CHECK_ODB=$(RBC_BANK_PLACE_ODB) CHECK_NETLIST=$(CHECK_PLACED)/rbc_bank.v CHECK_SPEF=$(CHECK_PLACED)/rbc_bank.spef \
		CHECK_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" CHECK_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_ROOT)/scripts/placed_level.tcl,$(CHECK_PLACED)/rbc_bank.log)
	CHECK_ODB=$(TOP_PLACE_ODB) CHECK_NETLIST=$(CHECK_PLACED)/crieff_rbc.v CHECK_SPEF=$(CHECK_PLACED)/crieff_rbc.spef \
		CHECK_LIBS="$(SLOW_CELL_LIBS) $(TOP_BANK_SLOW_LIB)" CHECK_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_ROOT)/scripts/placed_level.tcl,$(CHECK_PLACED)/crieff_rbc.log)
	ls -l $(CHECK_PLACED)

# Flat timing of the top with every partition read from its own netlist and parasitics, one session for
# each mode and corner. Sign-off reads the sign-off command's final netlists and extracted parasitics,
# which the CHECK_*_NETLIST and CHECK_*_SPEF settings can replace by other routed and extracted ones.
CHECK_FLAT_MODES := func shift

# $(call flat_timing,FOLDER,TOP_NETLIST,BANK_NETLIST,TOP_SPEF,BANK_SPEF,PARASITICS,CLOCKS,SIGNOFF), where a
# SPEF path may hold CORNER for the corner's name
flat_timing = status=0; for mode in $(CHECK_FLAT_MODES); do for corner in SS FF; do \
	folder=$(1)/$$mode/$$corner; mkdir -p $$folder; \
	libs="$(SLOW_CELL_LIBS) $(SRAM_LIBS)"; [ $$corner = FF ] && libs="$(FAST_CELL_LIBS) $(SRAM_LIBS)"; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$folder FLAT_LIBS="$$libs" \
	FLAT_SDC=$(RBC_ROOT)/constraints/crieff_rbc_$$mode.sdc FLAT_BANK_SDC=$(RBC_ROOT)/constraints/rbc_bank_$$mode.sdc \
	FLAT_TOP_NETLIST=$(2) FLAT_BANK_NETLIST=$(3) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(4)) \
	FLAT_BANK_SPEF=$(subst CORNER,$$corner,$(5)) FLAT_PARASITICS=$(6) FLAT_CLOCKS=$(7) FLAT_SIGNOFF=$(8) \
	$(call pnr_script,$(RBC_ROOT)/scripts/flat_timing.tcl,$$folder/flat.log) || status=1; \
	grep -E '^(PASS|FAIL) flat' $$folder/flat.log || { echo "FAIL flat $$mode $$corner: no verdict, see $$folder/flat.log"; status=1; }; \
	done; done; exit $$status

check-flat:
	@$(call flat_timing,$(CHECKS)/flat,$(CHECK_TOP_NETLIST),$(CHECK_BANK_NETLIST),$(CHECK_TOP_SPEF),$(CHECK_BANK_SPEF),extracted,propagated,1)

# the placed levels with estimated wires and ideal clocks, an estimate that sign-off does not accept
check-flat-placed:
	@$(call flat_timing,$(CHECKS)/flat_placed,$(CHECK_PLACED)/crieff_rbc.v,$(CHECK_PLACED)/rbc_bank.v,$(CHECK_PLACED)/crieff_rbc.spef,$(CHECK_PLACED)/rbc_bank.spef,estimated,ideal,0)

# Scan shift through every chain, on the partition alone and on the top with its four partitions. The
# cell models come from the slow Liberty files, and the clock gates and physical cells, which have no
# function there, get models from the chain script. CHECK_SCAN_CUT ties one chain's middle flop low.
CHECK_CELLS := $(CHECKS)/cells/cells.v
CHECK_SRAM_MODELS := $(foreach sram,$(RBC_SRAMS),$(RBC_ROOT)/models/$(sram).v)
CHECK_SCAN_CUT ?=

$(CHECK_CELLS): $(RBC_ROOT)/flow/common/asap7.mk
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SLOW_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(@D)/cells.log 2>&1

# $(call scan_shift,FOLDER,PARTITION_NETLIST,TOP_NETLIST)
scan_shift = rm -rf $(1) && mkdir -p $(1) && \
	python3 $(RBC_ROOT)/scripts/scan_shift/chains.py --partition $(2) $(if $(3),--top $(3)) --cells $(CHECK_CELLS) \
		--out $(1) $(if $(CHECK_SCAN_CUT),--cut $(CHECK_SCAN_CUT)) && \
	{ env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -j $(THREADS) --top-module scan_shift_tb $(if $(3),-DTOP_LEVEL) \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique -I$(1) -Mdir $(1)/obj -o shift \
		$(CHECK_CELLS) $(1)/extra_cells.v $(CHECK_SRAM_MODELS) $$(cat $(1)/netlists.f) \
		$(RBC_ROOT)/scripts/scan_shift/shift_tb.sv > $(1)/build.log 2>&1 || \
		{ echo "FAIL scan $(notdir $(1)): the simulation does not build, see $(1)/build.log"; false; }; } && \
	{ $(1)/obj/shift +verilator+rand+reset+2 > $(1)/shift.log 2>&1; status=$$?; \
	grep -E '^chain|^scan shift' $(1)/shift.log; \
	if [ $$status = 0 ] && grep -q '^scan shift: every chain' $(1)/shift.log; then echo "PASS scan $(notdir $(1))"; \
	else echo "FAIL scan $(notdir $(1)): see $(1)/shift.log"; false; fi; }

check-scan: $(CHECK_CELLS)
	@status=0; \
	$(call scan_shift,$(CHECKS)/scan/rbc_bank,$(CHECK_BANK_NETLIST),) || status=1; \
	$(call scan_shift,$(CHECKS)/scan/crieff_rbc,$(CHECK_BANK_NETLIST),$(CHECK_TOP_NETLIST)) || status=1; \
	exit $$status

check-scan-placed: $(CHECK_CELLS)
	@status=0; \
	$(call scan_shift,$(CHECKS)/scan_placed/rbc_bank,$(CHECK_PLACED)/rbc_bank.v,) || status=1; \
	$(call scan_shift,$(CHECKS)/scan_placed/crieff_rbc,$(CHECK_PLACED)/rbc_bank.v,$(CHECK_PLACED)/crieff_rbc.v) || status=1; \
	exit $$status

# Four-state run from an unknown start: no valid, ready, restart or status output of the top may be unknown
# once the reset has reached it. The RTL runs with the project's SRAM and clock gate models, the
# synthesized netlists with the kit's cell models, copied for each threshold.
CHECK_XPROP := $(CHECKS)/xprop
CHECK_KIT_MODELS := $(CHECK_XPROP)/kit_cells.v
CHECK_XPROP_TB := $(RBC_ROOT)/scripts/xprop/xprop_tb.sv

$(CHECK_KIT_MODELS): $(RBC_ROOT)/flow/common/asap7.mk
	mkdir -p $(@D)
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > $@.new
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v >> $@.new; done
	mv $@.new $@

# $(call xprop_verdict,NAME,LOG)
xprop_verdict = grep -E ' unknown in |^first read|^xprop:' $(2); \
	if [ $$status = 0 ] && grep -q '^xprop: .* 0 unknown' $(2); then echo "PASS xprop $(1)"; \
	else echo "FAIL xprop $(1): see $(2)"; fi

check-xprop: $(CHECK_KIT_MODELS)
	@mkdir -p $(CHECK_XPROP)/rtl $(CHECK_XPROP)/netlist; result=0; \
	python3 -c "import json; print('\n'.join('$(RBC_ROOT)/' + f for f in json.load(open('$(RBC_ROOT)/design.json'))['files']))" \
		> $(CHECK_XPROP)/rtl/files.f; \
	printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v $(CHECK_XPROP_TB) >> $(CHECK_XPROP)/rtl/files.f; \
	cd $(CHECK_XPROP)/rtl && { $(call four_state_sim,files.f,xprop_tb,sim.log); status=$$?; \
		$(call xprop_verdict,rtl,sim.log); } | tee verdict.txt; grep -q '^PASS' verdict.txt || result=1; \
	printf '%s\n' $(BUILD)/rbc_bank/synth/rbc_bank.v $(TOP_NETLIST) $(CHECK_KIT_MODELS) $(CHECK_SRAM_MODELS) \
		$(CHECK_XPROP_TB) > $(CHECK_XPROP)/netlist/files.f; \
	cd $(CHECK_XPROP)/netlist && { $(call four_state_gate_sim,files.f,xprop_tb,sim.log); status=$$?; \
		$(call xprop_verdict,netlist,sim.log); } | tee verdict.txt; grep -q '^PASS' verdict.txt || result=1; \
	exit $$result

# the sustained workload at the smallest and largest accepted write-queue depths, seeds 1 to
# WORKLOAD_SEED_COUNT each, six one-thread runs at a time, and the eviction regime, on the RTL (review
# findings R5 and R6); the depth is the package's WRITE_QUEUE_DEPTH. summary.txt gives each goal's worst
# figure per depth and the number of runs that miss it, runs.txt every run.
CHECK_WORKLOAD := $(CHECKS)/workload
WORKLOAD_DEPTHS := 2 4
WORKLOAD_SEED_COUNT := 1000
WORKLOAD_SEEDS := $(shell seq 1 $(WORKLOAD_SEED_COUNT))

# WORKLOAD_TRACE=1 wraps the testbench in the loss trace, which charges every lost ingress and
# response cycle of the window to the stall that caused it
WORKLOAD_TRACE ?=
WORKLOAD_TOP := $(if $(WORKLOAD_TRACE),rbc_workload_trace,crieff_rbc_tb)
WORKLOAD_TRACE_FILES := $(RBC_ROOT)/tb/rbc_bank_probe.sv $(RBC_ROOT)/tb/rbc_workload_trace.sv

check-workload: THREADS := 6
check-workload:
	@rm -rf $(CHECK_WORKLOAD); status=0; \
	for depth in $(WORKLOAD_DEPTHS); do \
		folder=$(CHECK_WORKLOAD)/depth$$depth; mkdir -p $$folder; \
		sed 's/WRITE_QUEUE_DEPTH = [0-9]*;/WRITE_QUEUE_DEPTH = '$$depth';/' $(RBC_ROOT)/rtl/common/rbc_pkg.sv > $$folder/rbc_pkg.sv; \
		grep -q "WRITE_QUEUE_DEPTH = $$depth;" $$folder/rbc_pkg.sv || { echo "FAIL workload: depth $$depth not set"; exit 1; }; \
		python3 -c "import json; design = json.load(open('$(RBC_ROOT)/design.json')); \
			print('\n'.join('$(RBC_ROOT)/' + f for f in design['files'] + design['bench']['files']))" | \
			sed "s|^$(RBC_ROOT)/rtl/common/rbc_pkg.sv$$|$$folder/rbc_pkg.sv|" > $$folder/files.f; \
		printf '%s\n' $(CHECK_SRAM_MODELS) $(RBC_ROOT)/models/ICGx2_ASAP7_75t_R.v >> $$folder/files.f; \
		$(if $(WORKLOAD_TRACE),printf '%s\n' $(WORKLOAD_TRACE_FILES) >> $$folder/files.f;) \
		for seed in $(WORKLOAD_SEEDS); do \
			echo "cd $$folder && $(call four_state_sim_job,files.f,$(WORKLOAD_TOP),workload.seed$$seed.log,+test=workload +seed=$$seed)"; \
		done >> $(CHECK_WORKLOAD)/jobs.txt; \
		echo "cd $$folder && $(call four_state_sim_job,files.f,$(WORKLOAD_TOP),evict_regime.seed1.log,+test=evict_regime +seed=1)" \
			>> $(CHECK_WORKLOAD)/jobs.txt; \
	done; \
	tr '\n' '\0' < $(CHECK_WORKLOAD)/jobs.txt | xargs -0 -n 1 -P $(THREADS) sh -c || status=1; \
	python3 $(RBC_ROOT)/scripts/workload/summary.py $(CHECK_WORKLOAD) --runs $(CHECK_WORKLOAD)/runs.txt \
		> $(CHECK_WORKLOAD)/summary.txt || status=1; \
	cat $(CHECK_WORKLOAD)/summary.txt; exit $$status

# the summary on a made-up log that misses every goal with a passing bench, which must fail, and on one
# that meets them
WORKLOAD_CASES := $(RBC_ROOT)/tests/cases/workload

check-workload-cases:
	@mkdir -p $(CHECKS); python3 $(RBC_ROOT)/scripts/workload/summary.py $(WORKLOAD_CASES)/missed > $(CHECKS)/workload_missed.txt; \
	missed=$$?; tail -1 $(CHECKS)/workload_missed.txt; \
	python3 $(RBC_ROOT)/scripts/workload/summary.py $(WORKLOAD_CASES)/met > $(CHECKS)/workload_met.txt; \
	met=$$?; tail -1 $(CHECKS)/workload_met.txt; \
	[ $$missed = 1 ] && [ $$met = 0 ] && echo "workload cases: the missed goals fail and the met ones pass" || \
		{ echo "FAIL workload cases: exit $$missed on missed goals, $$met on met goals"; exit 1; }
