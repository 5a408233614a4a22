HANDOFF := $(BUILD)/handoff
HANDOFF_FLOW := $(RBC_ROOT)/flow/handoff
HANDOFF_CHECKS := $(RBC_ROOT)/scripts/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS := 3

HANDOFF_BANK_ODB := $(RBC_BANK_FINAL)/rbc_bank.odb
HANDOFF_BANK_LEF := $(RBC_BANK_VIEWS)/rbc_bank.lef
HANDOFF_TOP_DEF := $(TOP_FINAL)/crieff_rbc.def
HANDOFF_INPUTS := $(HANDOFF_BANK_ODB) $(RBC_BANK_FINAL)/rbc_bank.gds $(RBC_BANK_FINAL)/rbc_bank.v \
	$(HANDOFF_BANK_LEF) $(foreach corner,slow fast typical,$(RBC_BANK_VIEWS)/rbc_bank_$(corner).lib) \
	$(HANDOFF_TOP_DEF) $(TOP_FINAL)/crieff_rbc.gds $(TOP_FINAL)/crieff_rbc.v

# the top as routed: the kit's technology and cells, and the partition as a block
HANDOFF_CELL_LEFS := $(TOP_TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_TOP_LAYOUT := HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_BANK_LEF)" HANDOFF_DEF=$(HANDOFF_TOP_DEF)

# $(call handoff_check,COMMAND,OUTPUT): a check's lines kept beside the views, and its exit status
handoff_check = $(1) > $(2); result=$$?; cat $(2); [ $$result = 0 ]

HANDOFF_TARGETS := handoff handoff-inputs handoff-gds handoff-spef handoff-lef handoff-liberty handoff-netlists \
	handoff-sdc handoff-manifest integration-figures handoff-checks-bad
.PHONY: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS): THREADS := $(HANDOFF_THREADS)

# The folder is emptied on a line of its own, since make -n runs every line that calls make.
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j1 handoff-inputs handoff-gds handoff-spef handoff-lef \
		handoff-liberty handoff-netlists handoff-sdc handoff-manifest; \
	status=$$?; echo "handoff: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The final layouts of make signoff are read here, never rebuilt, so a missing one stops the target.
handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		[ -s $$file ] || { echo "FAIL handoff: $$file is missing; make signoff writes it"; missing=1; }; \
	done; exit $$missing

# GDS of the partition and of the top with the partitions merged, as the flow streamed them
handoff-gds:
	mkdir -p $(HANDOFF_LOGS)
	cp $(RBC_BANK_FINAL)/rbc_bank.gds $(TOP_FINAL)/crieff_rbc.gds $(HANDOFF)/
	@$(call handoff_check,python3 $(HANDOFF_CHECKS)/check_gds.py --top $(HANDOFF)/crieff_rbc.gds \
		--partition $(HANDOFF)/rbc_bank.gds --def $(HANDOFF_TOP_DEF),$(HANDOFF_LOGS)/check_gds.txt)

# Parasitics of each level at each corner, from the sign-off command's extraction in the level's whole
# run. A missing corner stops the target, since no other extraction is the one that sign-off timed.
# $(call handoff_spef,LEVEL,SIGNOFF,COMMAND): COMMAND is the make target of the level's whole run
handoff_spef = missing=0; for corner in SS FF TT; do \
		[ -s $(2)/parasitics/$$corner.spef ] || { missing=1; \
			echo "FAIL handoff-spef: $(2)/parasitics/$$corner.spef is missing; the whole sign-off run of $(1) writes it ($(3))"; }; \
	done; [ $$missing = 0 ] && \
	for corner in SS FF TT; do cp $(2)/parasitics/$$corner.spef $(HANDOFF)/$(1)_$$corner.spef || exit 1; done && \
	echo "$(1): sign-off extraction from $(2)/parasitics" >> $(HANDOFF)/spef_source.txt

handoff-spef:
	mkdir -p $(HANDOFF_LOGS) && rm -f $(HANDOFF)/spef_source.txt
	@$(call handoff_spef,rbc_bank,$(CHECK_BANK_SIGNOFF),make signoff-rbc_bank)
	@$(call handoff_spef,crieff_rbc,$(CHECK_TOP_SIGNOFF),make top-signoff)
	cat $(HANDOFF)/spef_source.txt

# abstract of the top: outline, signal pins, obstructions on M1 to M7, supply pins on M8 and M9
handoff-lef:
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TOP_LAYOUT) HANDOFF_LEF=$(HANDOFF)/crieff_rbc.lef \
		$(call pnr_script,$(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	@$(call handoff_check,python3 $(HANDOFF_CHECKS)/check_lef.py --lef $(HANDOFF)/crieff_rbc.lef --def $(HANDOFF_TOP_DEF) \
		--obstructions M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9,$(HANDOFF_LOGS)/check_lef.txt)

# Timing models of the top, one corner a session, from the functional constraints without the input
# drivers, which the model would otherwise count into every arc. The model writer leaves out paths
# through an arc from one output of a cell to another (a full adder's CON to SN), so every port of the
# routed top is timed at each input transition of the model's tables, with the port delays and the
# uncertainty taken out, and each point of the model that is more lenient than the routed top by more
# than HANDOFF_SHIFT_PS is shifted to it (liberty_shifts_CORNER.txt). The corrected model is checked
# against the routed top at the table origin and at two transitions between the table's points.
# rst_n keeps the writer's arcs: the constraints time it by a maximum delay and drop its hold check.
HANDOFF_VIEWS_SDC := $(HANDOFF_LOGS)/crieff_rbc_views.sdc
HANDOFF_PORTS_SDC := $(HANDOFF_LOGS)/crieff_rbc_ports.sdc
HANDOFF_TABLE_SLEWS := 0 5 10 20 40 80 160 320
HANDOFF_CHECK_SLEWS := 30 120
HANDOFF_UNCHECKED_PORTS := rst_n
HANDOFF_SHIFT_PS := 0.5
HANDOFF_TOLERANCE_PS := 2

# $(call handoff_port_timing,CORNER,CLOCK SLEW,PORT SLEWS,REPORT PATTERN,LOG)
handoff_port_timing = $(HANDOFF_TOP_LAYOUT) HANDOFF_LIBS="$$libs" HANDOFF_SDC=$(HANDOFF_PORTS_SDC) \
	HANDOFF_SPEF=$(HANDOFF)/crieff_rbc_$$spef.spef HANDOFF_PLATFORM=$(PLATFORM_DIR) HANDOFF_CHECK_PORTS=all \
	HANDOFF_CLOCK_SLEW=$(2) HANDOFF_PORT_SLEWS="$(3)" HANDOFF_PORT_REPORT=$(4) \
	$(call pnr_script,$(HANDOFF_FLOW)/port_timing.tcl,$(5))

handoff-liberty:
	mkdir -p $(HANDOFF_LOGS)
	grep -v '^set_driving_cell' $(TOP_FUNC_SDC) > $(HANDOFF_VIEWS_SDC)
	grep -v -E '^(set_driving_cell|set_clock_uncertainty|set_input_delay|set_output_delay|set outside|source /opt/signoff)' \
		$(TOP_FUNC_SDC) > $(HANDOFF_PORTS_SDC)
	@status=0; for corner in slow fast typical; do \
		case $$corner in slow) libs="$(SLOW_CELL_LIBS)"; spef=SS;; fast) libs="$(FAST_CELL_LIBS)"; spef=FF;; \
			*) libs="$(TYPICAL_CELL_LIBS)"; spef=TT;; esac; \
		libs="$$libs $(RBC_BANK_VIEWS)/rbc_bank_$$corner.lib"; \
		echo "liberty $$corner"; \
		$(HANDOFF_TOP_LAYOUT) HANDOFF_LIBS="$$libs" HANDOFF_SDC=$(HANDOFF_VIEWS_SDC) HANDOFF_CORNER=$$corner \
			HANDOFF_SPEF=$(HANDOFF)/crieff_rbc_$$spef.spef HANDOFF_PLATFORM=$(PLATFORM_DIR) \
			HANDOFF_LIB=$(HANDOFF_LOGS)/crieff_rbc_$$corner.model.lib HANDOFF_CLOCK_REPORT=$(HANDOFF_LOGS)/clock_$$corner.txt \
			$(call pnr_script,$(HANDOFF_FLOW)/liberty.tcl,$(HANDOFF_LOGS)/liberty_$$corner.log) || \
			{ echo "FAIL liberty $$corner: see $(HANDOFF_LOGS)/liberty_$$corner.log"; status=1; continue; }; \
		rm -f $(HANDOFF_LOGS)/ports_$${corner}_*.txt; \
		$(call handoff_port_timing,$$corner,0,$(HANDOFF_TABLE_SLEWS),$(HANDOFF_LOGS)/ports_$${corner}_%s.txt,$(HANDOFF_LOGS)/ports_$$corner.log) && \
		$(call handoff_port_timing,$$corner,same,$(HANDOFF_CHECK_SLEWS),$(HANDOFF_LOGS)/ports_$${corner}_check_%s.txt,$(HANDOFF_LOGS)/ports_check_$$corner.log) || \
			{ echo "FAIL liberty $$corner: the routed top was not timed, see $(HANDOFF_LOGS)/ports_$$corner.log and ports_check_$$corner.log"; status=1; continue; }; \
		python3 $(HANDOFF_CHECKS)/correct_liberty.py --lib $(HANDOFF_LOGS)/crieff_rbc_$$corner.model.lib \
			$(foreach slew,$(HANDOFF_TABLE_SLEWS),--report $(slew)=$(HANDOFF_LOGS)/ports_$${corner}_$(slew).txt) \
			--sdc $(HANDOFF_PORTS_SDC) --load 10 --threshold $(HANDOFF_SHIFT_PS) --skip $(HANDOFF_UNCHECKED_PORTS) \
			--out $(HANDOFF)/crieff_rbc_$$corner.lib --list $(HANDOFF)/liberty_shifts_$$corner.txt || { status=1; continue; }; \
		for slew in 0 $(HANDOFF_CHECK_SLEWS); do \
			case $$slew in 0) report=$(HANDOFF_LOGS)/ports_$${corner}_0.txt;; *) report=$(HANDOFF_LOGS)/ports_$${corner}_check_$$slew.txt;; esac; \
			{ $(call handoff_check,python3 $(HANDOFF_CHECKS)/check_liberty.py --lib $(HANDOFF)/crieff_rbc_$$corner.lib \
				--report $$report --sdc $(HANDOFF_PORTS_SDC) --load 10 --slew $$slew --tolerance $(HANDOFF_TOLERANCE_PS) \
				--skip $(HANDOFF_UNCHECKED_PORTS) --summary,$(HANDOFF_LOGS)/check_liberty_$${corner}_$$slew.txt); } || status=1; \
		done; \
	done; exit $$status

# the top's netlist with the partition's, and the whole block flat
handoff-netlists:
	mkdir -p $(HANDOFF_LOGS)
	cat $(RBC_BANK_FINAL)/rbc_bank.v $(TOP_FINAL)/crieff_rbc.v > $(HANDOFF)/crieff_rbc_hier.v
	HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)" \
		HANDOFF_HIER_NETLIST=$(HANDOFF)/crieff_rbc_hier.v HANDOFF_FLAT_NETLIST=$(HANDOFF)/crieff_rbc_flat.v \
		$(call pnr_script,$(HANDOFF_FLOW)/flat_netlist.tcl,$(HANDOFF_LOGS)/flat_netlist.log)
	@$(call handoff_check,python3 $(HANDOFF_CHECKS)/check_netlists.py --top $(TOP_FINAL)/crieff_rbc.v \
		--partition $(RBC_BANK_FINAL)/rbc_bank.v --hier $(HANDOFF)/crieff_rbc_hier.v --flat $(HANDOFF)/crieff_rbc_flat.v,$(HANDOFF_LOGS)/check_netlists.txt)

# The constraints of both modes with the reference pin of their port budgets written out, so that they
# no longer need the sign-off command's SDC procedures. The pin is the one that at_mean_arrival picks on
# the routed top with the sign-off extraction at SS. Each mode is timed with the committed and with the
# written SDC, and the worst port slacks must agree.
HANDOFF_SDC_SPEF := $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
HANDOFF_SDC_TOLERANCE_PS := 0.1

# These sessions run in OpenROAD, as sign-off's timing does. The layout tool lacks OpenSTA's inner
# commands and its clock arrivals differ slightly, and on the routed top of the present outline its
# at_mean_arrival picked u_config.g_ring[12].base[16]$$_DFF_P_/CLK, 0.4 ps from OpenROAD's pick.
# $(call handoff_sdc_session,SCRIPT,LOG)
handoff_sdc_session = $(HANDOFF_TOP_LAYOUT) HANDOFF_LIBS="$(SLOW_CELL_LIBS) $(RBC_BANK_VIEWS)/rbc_bank_slow.lib" \
	HANDOFF_SPEF=$(HANDOFF_SDC_SPEF) HANDOFF_PLATFORM=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_FLOW)/$(1) > $(2) 2>&1

handoff-sdc:
	mkdir -p $(HANDOFF_LOGS)
	@[ -s $(HANDOFF_SDC_SPEF) ] || { echo "FAIL handoff-sdc: $(HANDOFF_SDC_SPEF) is missing; make top-signoff writes it"; exit 1; }; \
	status=0; for mode in func shift; do \
		committed=$(RBC_ROOT)/constraints/crieff_rbc_$$mode.sdc; resolved=$(HANDOFF)/crieff_rbc_$$mode.sdc; \
		rm -f $$resolved $(HANDOFF_LOGS)/sdc_$${mode}_*.txt; \
		HANDOFF_SDC=$$committed HANDOFF_RESOLVED_SDC=$$resolved HANDOFF_SLACK_REPORT=$(HANDOFF_LOGS)/sdc_$${mode}_committed.txt \
			$(call handoff_sdc_session,resolve_sdc.tcl,$(HANDOFF_LOGS)/resolve_sdc_$$mode.log) || \
			{ echo "FAIL sdc $$mode: no reference pin written, see $(HANDOFF_LOGS)/resolve_sdc_$$mode.log"; status=1; continue; }; \
		HANDOFF_SDC=$$resolved HANDOFF_SLACK_REPORT=$(HANDOFF_LOGS)/sdc_$${mode}_resolved.txt \
			$(call handoff_sdc_session,sdc_ports.tcl,$(HANDOFF_LOGS)/sdc_ports_$$mode.log) || \
			{ echo "FAIL sdc $$mode: the written SDC was not timed, see $(HANDOFF_LOGS)/sdc_ports_$$mode.log"; status=1; continue; }; \
		{ $(call handoff_check,python3 $(HANDOFF_CHECKS)/check_sdc.py --mode $$mode --committed $$committed --resolved $$resolved \
			--committed-report $(HANDOFF_LOGS)/sdc_$${mode}_committed.txt --resolved-report $(HANDOFF_LOGS)/sdc_$${mode}_resolved.txt \
			--tolerance $(HANDOFF_SDC_TOLERANCE_PS),$(HANDOFF_LOGS)/check_sdc_$$mode.txt); } || status=1; \
	done; exit $$status

handoff-manifest:
	cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name manifest.txt -printf '%s %f\n' | sort -k2 > manifest.txt
	cat $(HANDOFF)/manifest.txt

# the integration notes' tables of the current layout, from the hand-off views and the floorplan script's
# output; the tables are committed with the notes
integration-figures:
	python3 $(HANDOFF_CHECKS)/integration_figures.py --root $(RBC_ROOT) --build $(BUILD) --out $(RBC_ROOT)/doc/integration

# Bad inputs that a check must fail on, from the committed small layout and small GDS files written here.
# The doubled GDS is the small partition merged into the small top by the reader's default rule, as the
# stock merge does it.
HANDOFF_BAD := $(CHECKS)/handoff_bad
HANDOFF_CASES := $(RBC_ROOT)/tests/cases/handoff
HANDOFF_SMALL_GDS_CHECK = python3 $(HANDOFF_CHECKS)/check_gds.py --partition $(HANDOFF_BAD)/small_partition.gds \
	--def $(HANDOFF_CASES)/small.def --top

HANDOFF_SMALL_LIBERTY_CHECK = python3 $(HANDOFF_CHECKS)/check_liberty.py --sdc $(HANDOFF_CASES)/small_ports.sdc --load 10 \
	--tolerance 2

# $(call handoff_bad,NAME,COMMAND,REPORT): one bad input, counted in the shell's passed and failed
handoff_bad = if $(2) > $(HANDOFF_BAD)/$(1).txt 2>&1; then echo "FAIL handoff bad input $(1): passed, see $(HANDOFF_BAD)/$(1).txt"; \
		failed=$$((failed + 1)); \
	elif grep -q "$(3)" $(HANDOFF_BAD)/$(1).txt; then echo "bad input $(1): $$(grep -m1 "$(3)" $(HANDOFF_BAD)/$(1).txt)"; \
		passed=$$((passed + 1)); \
	else echo "FAIL handoff bad input $(1): no report \"$(3)\", see $(HANDOFF_BAD)/$(1).txt"; failed=$$((failed + 1)); fi;

handoff-checks-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && passed=0; failed=0; \
	python3 $(HANDOFF_CASES)/small_gds.py --out $(HANDOFF_BAD) > $(HANDOFF_BAD)/small_gds.txt || exit 1; \
	$(call handoff_bad,gds_doubled,$(HANDOFF_SMALL_GDS_CHECK) $(HANDOFF_BAD)/small_doubled.gds,with each of those shapes twice) \
	$(call handoff_bad,merge_other_cell,python3 $(TOP_MERGE_GDS) --top $(HANDOFF_BAD)/small_doubled.gds \
		--partition $(HANDOFF_BAD)/small_partition_other.gds --out $(HANDOFF_BAD)/small_other.gds,cells differ) \
	$(call handoff_bad,lef_open_m7,python3 $(HANDOFF_CHECKS)/check_lef.py --lef $(HANDOFF_CASES)/small_open_m7.lef \
		--def $(HANDOFF_CASES)/small.def --obstructions M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9,FAIL lef obstruction M7) \
	$(call handoff_bad,liberty_lenient,$(HANDOFF_SMALL_LIBERTY_CHECK) --lib $(HANDOFF_CASES)/small_model.lib \
		--report $(HANDOFF_CASES)/small_ports_0.txt,FAIL liberty small_model.lib data_in setup) \
	if python3 $(HANDOFF_CHECKS)/correct_liberty.py --lib $(HANDOFF_CASES)/small_model.lib \
		--report 0=$(HANDOFF_CASES)/small_ports_0.txt --report 40=$(HANDOFF_CASES)/small_ports_40.txt \
		--sdc $(HANDOFF_CASES)/small_ports.sdc --load 10 --threshold 0.5 --out $(HANDOFF_BAD)/small_shifted.lib \
		--list $(HANDOFF_BAD)/small_shifts.txt > $(HANDOFF_BAD)/liberty_shifted.txt 2>&1 && \
		grep -q '^data_in setup 40 ' $(HANDOFF_BAD)/small_shifts.txt && grep -q '^data_in hold 0 ' $(HANDOFF_BAD)/small_shifts.txt && \
		grep -q '^data_out late 0 ' $(HANDOFF_BAD)/small_shifts.txt && \
		$(HANDOFF_SMALL_LIBERTY_CHECK) --lib $(HANDOFF_BAD)/small_shifted.lib --report $(HANDOFF_CASES)/small_ports_0.txt \
			>> $(HANDOFF_BAD)/liberty_shifted.txt 2>&1 && \
		$(HANDOFF_SMALL_LIBERTY_CHECK) --lib $(HANDOFF_BAD)/small_shifted.lib --report $(HANDOFF_CASES)/small_ports_check_20.txt \
			--slew 20 >> $(HANDOFF_BAD)/liberty_shifted.txt 2>&1; then \
		echo "good input liberty_shifted: $$(grep -c '^data_' $(HANDOFF_BAD)/small_shifts.txt) points shifted, $$(grep -c '^PASS' $(HANDOFF_BAD)/liberty_shifted.txt) lines pass"; \
		passed=$$((passed + 1)); \
	else echo "FAIL handoff good input liberty_shifted, see $(HANDOFF_BAD)/liberty_shifted.txt"; failed=$$((failed + 1)); fi; \
	if python3 $(TOP_MERGE_GDS) --top $(HANDOFF_BAD)/small_doubled.gds --partition $(HANDOFF_BAD)/small_partition.gds \
		--out $(HANDOFF_BAD)/small_merged.gds > $(HANDOFF_BAD)/gds_merged.txt 2>&1 && \
		$(HANDOFF_SMALL_GDS_CHECK) $(HANDOFF_BAD)/small_merged.gds >> $(HANDOFF_BAD)/gds_merged.txt 2>&1; then \
		echo "good input gds_merged: $$(grep -m1 '^PASS gds cells below' $(HANDOFF_BAD)/gds_merged.txt)"; passed=$$((passed + 1)); \
	else echo "FAIL handoff good input gds_merged, see $(HANDOFF_BAD)/gds_merged.txt"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
