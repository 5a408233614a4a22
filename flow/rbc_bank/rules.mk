RBC_BANK := $(BUILD)/rbc_bank
RBC_BANK_FLOW := $(RBC_ROOT)/flow/rbc_bank
RBC_BANK_STAMPS := $(RBC_BANK)/stamps
RBC_BANK_RESULTS := $(RBC_BANK)/orfs/results/asap7/rbc_bank/base
RBC_BANK_LOGS := $(RBC_BANK)/orfs/logs/asap7/rbc_bank/base
RBC_BANK_REPORTS := $(RBC_BANK)/orfs/reports/asap7/rbc_bank/base

# the partition's RTL, packages first
RBC_BANK_SOURCES := $(sort $(wildcard $(RBC_ROOT)/rtl/common/*.sv $(RBC_ROOT)/rtl/bank/*.sv))
RBC_BANK_RTL ?= $(RBC_ROOT)/rtl/common/rbc_pkg.sv \
	$(filter-out %/rbc_pkg.sv,$(filter %_pkg.sv,$(RBC_BANK_SOURCES))) \
	$(filter-out %_pkg.sv,$(RBC_BANK_SOURCES))
RBC_BANK_FUNC_SDC := $(RBC_ROOT)/constraints/rbc_bank_func.sdc
RBC_BANK_SHIFT_SDC := $(RBC_ROOT)/constraints/rbc_bank_shift.sdc

export RBC_ROOT
export RBC_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_64x28
export RBC_FLOORPLAN := $(RBC_BANK)/floorplan

# The layout times functional mode with scan_enable free, so that hold is repaired on the shift paths too.
# Setup from scan_enable counts only in shift mode, at ten times the period, so the layout leaves it out.
export RBC_FLOW_SDC := $(RBC_BANK)/flow.sdc

# fill cells of every threshold, and no decaps, since those placed after routing can break spacing to wires
RBC_BANK_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

ORFS_RBC_BANK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RBC_BANK_FLOW)/config.mk WORK_HOME=$(RBC_BANK)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(RBC_BANK_FILL_CELLS)" $(ORFS_TOOL_VARS)

RBC_BANK_NETLIST := $(RBC_BANK)/synth/rbc_bank.v
RBC_BANK_FLOORPLAN_ODB := $(RBC_BANK_RESULTS)/2_floorplan.odb
RBC_BANK_GLOBAL_ODB := $(RBC_BANK_RESULTS)/3_3_place_gp.odb
RBC_BANK_PLACE_ODB := $(RBC_BANK_RESULTS)/3_place.odb
RBC_BANK_CTS_ODB := $(RBC_BANK_RESULTS)/4_cts.odb
RBC_BANK_ROUTED_ODB := $(RBC_BANK_RESULTS)/5_3_fillcell.odb
RBC_BANK_ROUTE_ODB := $(RBC_BANK_RESULTS)/5_route.odb
RBC_BANK_FINAL ?= $(RBC_BANK)/final
RBC_BANK_GLOBAL_NETLIST := $(RBC_BANK)/global_place/rbc_bank.v
RBC_BANK_VIEWS ?= $(RBC_BANK)/views

.PHONY: rbc_bank-synth rbc_bank-floorplan rbc_bank-global-place rbc_bank-place rbc_bank-cts rbc_bank-route \
	rbc_bank-eco rbc_bank-final rbc_bank-views rbc_bank-picture rbc_bank-equivalence rbc_bank-flow-checks rbc_bank-images ci-flow check-floorplan \
	ci-early-rbc_bank

rbc_bank-synth: $(RBC_BANK_NETLIST)
rbc_bank-floorplan: $(RBC_BANK_FLOORPLAN_ODB)
rbc_bank-global-place: $(RBC_BANK_GLOBAL_ODB)
rbc_bank-place: $(RBC_BANK_PLACE_ODB)
rbc_bank-cts: $(RBC_BANK_CTS_ODB)
rbc_bank-route: $(RBC_BANK_ROUTED_ODB)
rbc_bank-eco: $(RBC_BANK_ROUTE_ODB)
rbc_bank-final: $(RBC_BANK_FINAL)/rbc_bank.def

# synthesis
$(RBC_BANK_STAMPS)/synth: FORCE
	@$(call stamp,$(RBC_BANK_RTL) $(RBC_BANK_FUNC_SDC) $(TOOLS_DIR)/synth_rbc_bank.tcl,$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(THREADS))

$(RBC_BANK_NETLIST): $(RBC_BANK_STAMPS)/synth
	$(call synthesize,rbc_bank,$(RBC_BANK_RTL),$(RBC_BANK_FUNC_SDC),$(RBC_BANK)/synth)
	python3 $(RBC_ROOT)/scripts/cell_counts.py $(RBC_BANK)/synth/reports/cells.txt | tee $(RBC_BANK)/synth/counts.txt

# floorplan: outline, pins, SRAMs, taps, grid, then the scan flops
RBC_BANK_FLOORPLAN_FILES := $(RBC_BANK_FLOW)/config.mk $(RBC_BANK_FLOW)/floorplan.py $(RBC_BANK_FLOW)/tapcell.tcl \
	$(RBC_BANK_FLOW)/pdn.tcl $(RBC_BANK_FLOW)/scan_swap.tcl $(RBC_BANK_FLOW)/dont_use.tcl $(RBC_BANK_FUNC_SDC)

$(RBC_BANK_STAMPS)/floorplan: $(RBC_BANK_NETLIST) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOORPLAN_FILES),$(FLOW_DONT_USE) $(THREADS))

$(RBC_BANK_FLOORPLAN_ODB): $(RBC_BANK_STAMPS)/floorplan
	rm -rf $(RBC_BANK)/orfs $(RBC_FLOORPLAN)
	mkdir -p $(RBC_BANK_RESULTS)
	python3 $(RBC_BANK_FLOW)/floorplan.py --netlist $(RBC_BANK_NETLIST) --out $(RBC_FLOORPLAN) \
		--config $(RBC_BANK_FLOW)/config.mk
	cp $(RBC_BANK_NETLIST) $(RBC_BANK_RESULTS)/1_2_yosys.v
	$(call drop_lines,$(RBC_BANK_FUNC_SDC),$(RBC_FLOW_SDC),1,^set_case_analysis 0 \[get_ports scan_enable\])
	echo 'set_false_path -setup -from [get_ports scan_enable]' >> $(RBC_FLOW_SDC)
	cp $(RBC_FLOW_SDC) $(RBC_BANK_RESULTS)/1_2_yosys.sdc
	$(ORFS_RBC_BANK) do-1_synth do-floorplan
	$(call rbc_bank_def,$@)

# global placement, with the scan chains stitched after a first untimed pass
$(RBC_BANK_STAMPS)/global-place: $(RBC_BANK_FLOORPLAN_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/scan_stitch.tcl $(RBC_BANK_FLOW)/config.mk,$(FLOW_DONT_USE) $(THREADS))

$(RBC_BANK_GLOBAL_ODB): $(RBC_BANK_STAMPS)/global-place
	$(ORFS_RBC_BANK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call rbc_bank_def,$@)

$(RBC_BANK_GLOBAL_NETLIST): $(RBC_BANK_GLOBAL_ODB)
	mkdir -p $(@D)
	RBC_ODB=$< RBC_NETLIST=$@ $(call pnr_script,$(RBC_BANK_FLOW)/write_netlist.tcl,$(@D)/write_netlist.log)

$(RBC_BANK_STAMPS)/place: $(RBC_BANK_GLOBAL_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/config.mk $(RBC_BANK_FLOW)/dont_use.tcl $(RBC_BANK_FLOW)/port_drivers.tcl,$(FLOW_DONT_USE) $(THREADS))

# detailed placement, then setup repair on the legal placement, which the later stages start from
$(RBC_BANK_PLACE_ODB): $(RBC_BANK_STAMPS)/place
	$(ORFS_RBC_BANK) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RBC_BANK_RESULTS)/3_6_place_repair_timing.odb $@
	$(call rbc_bank_def,$@)
	$(call rbc_bank_timing,$(RBC_BANK_RESULTS)/3_5_place_dp.odb,$(RBC_BANK)/reports/place_before_repair)
	$(call rbc_bank_timing,$@,$(RBC_BANK)/reports/place)

# clock tree, from the stock stage with the partition's hook
$(RBC_BANK_STAMPS)/cts: $(RBC_BANK_PLACE_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/config.mk $(RBC_BANK_FLOW)/post_cts.tcl $(RBC_BANK_FLOW)/scan_order.tcl,$(FLOW_DONT_USE) $(THREADS))

$(RBC_BANK_CTS_ODB): $(RBC_BANK_STAMPS)/cts
	$(ORFS_RBC_BANK) do-cts
	$(call rbc_bank_def,$@)
	$(call rbc_bank_timing,$@,$(RBC_BANK)/reports/cts,RBC_TREE=1)

# global and detailed routing, then the fill cells
$(RBC_BANK_STAMPS)/route: $(RBC_BANK_CTS_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/config.mk,$(FLOW_DONT_USE) $(THREADS))

$(RBC_BANK_ROUTED_ODB): $(RBC_BANK_STAMPS)/route
	$(ORFS_RBC_BANK) do-5_1_grt do-5_2_route do-5_3_fillcell
	$(call rbc_bank_def,$@)
	$(call rbc_bank_timing,$@,$(RBC_BANK)/reports/route,RBC_TREE=1 RBC_SPEF=$(RBC_BANK)/reports/route/routed.spef)

# timing repair on the routed database, with the wires of the touched nets routed again. The margins
# (ps) leave room for the rerouted wires of the repair and for the sign-off command's own extraction.
RBC_BANK_ECO_SETUP_MARGIN := 20
RBC_BANK_ECO_HOLD_MARGIN := 8
RBC_BANK_SKEW_CELL := BUFx4f_ASAP7_75t_SL

$(RBC_BANK_STAMPS)/eco: $(RBC_BANK_ROUTED_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/eco.tcl $(RBC_BANK_FLOW)/config.mk,$(FLOW_DONT_USE) $(THREADS) $(RBC_BANK_ECO_SETUP_MARGIN) $(RBC_BANK_ECO_HOLD_MARGIN) $(RBC_BANK_SKEW_CELL) two rounds)

# A second round starts from the first round's result and its extraction, and ends at once where the
# first one met both margins.
$(RBC_BANK_ROUTE_ODB): $(RBC_BANK_STAMPS)/eco
	mkdir -p $(RBC_BANK)/eco
	RBC_ODB=$(RBC_BANK_ROUTED_ODB) RBC_OUT=$(RBC_BANK_RESULTS)/5_4_eco.odb RBC_SDC=$(RBC_FLOW_SDC) \
		RBC_SETUP_MARGIN=$(RBC_BANK_ECO_SETUP_MARGIN) RBC_HOLD_MARGIN=$(RBC_BANK_ECO_HOLD_MARGIN) RBC_SKEW_CELL=$(RBC_BANK_SKEW_CELL) \
		RBC_SPEF=$(RBC_BANK)/reports/route/routed.spef RBC_REPORTS=$(RBC_BANK)/eco \
		RBC_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" RBC_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS)" \
		RBC_DONT_USE="$(FLOW_DONT_USE)" RBC_FILL_CELLS="$(RBC_BANK_FILL_CELLS)" RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/eco.tcl,$(RBC_BANK)/eco/eco.log)
	grep '^eco:' $(RBC_BANK)/eco/eco.log
	$(call rbc_bank_timing,$(RBC_BANK_RESULTS)/5_4_eco.odb,$(RBC_BANK)/reports/eco_first,RBC_TREE=1 RBC_SPEF=$(RBC_BANK)/reports/eco_first/routed.spef)
	RBC_ODB=$(RBC_BANK_RESULTS)/5_4_eco.odb RBC_OUT=$(RBC_BANK_RESULTS)/5_5_eco.odb RBC_SDC=$(RBC_FLOW_SDC) \
		RBC_SETUP_MARGIN=$(RBC_BANK_ECO_SETUP_MARGIN) RBC_HOLD_MARGIN=$(RBC_BANK_ECO_HOLD_MARGIN) RBC_SKEW_CELL=$(RBC_BANK_SKEW_CELL) \
		RBC_SPEF=$(RBC_BANK)/reports/eco_first/routed.spef RBC_REPORTS=$(RBC_BANK)/eco \
		RBC_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" RBC_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS)" \
		RBC_DONT_USE="$(FLOW_DONT_USE)" RBC_FILL_CELLS="$(RBC_BANK_FILL_CELLS)" RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/eco.tcl,$(RBC_BANK)/eco/eco_second.log)
	grep '^eco:' $(RBC_BANK)/eco/eco_second.log
	cp $(RBC_BANK_RESULTS)/5_5_eco.odb $@
	cp $(RBC_BANK_RESULTS)/5_1_grt.sdc $(@:.odb=.sdc)
	$(call rbc_bank_def,$@)
	$(call rbc_bank_timing,$@,$(RBC_BANK)/reports/eco,RBC_TREE=1 RBC_SPEF=$(RBC_BANK)/reports/eco/routed.spef)

# final database, DEF, netlist and GDS, where the sign-off configuration finds them
$(RBC_BANK_STAMPS)/final: $(RBC_BANK_ROUTE_ODB) FORCE
	@$(call stamp,$< $(RBC_BANK_FLOW)/config.mk,$(FLOW_DONT_USE) $(THREADS))

$(RBC_BANK_FINAL)/rbc_bank.def: $(RBC_BANK_STAMPS)/final
	$(ORFS_RBC_BANK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	rm -rf $(RBC_BANK_FINAL) && mkdir -p $(RBC_BANK_FINAL)
	cp $(RBC_BANK_RESULTS)/6_final.odb $(RBC_BANK_FINAL)/rbc_bank.odb
	cp $(RBC_BANK_RESULTS)/6_final.gds $(RBC_BANK_FINAL)/rbc_bank.gds
	cp $(RBC_BANK_RESULTS)/6_final.v $(RBC_BANK_FINAL)/rbc_bank.v
	RBC_ODB=$(RBC_BANK_FINAL)/rbc_bank.odb RBC_DEF=$@ \
		$(call pnr_script,$(RBC_BANK_FLOW)/write_def.tcl,$(RBC_BANK_FINAL)/write_def.log)

# Abstract views for the top, one corner a session (slow, fast and typical), from the final database.
# They are written with scan_enable free, so that they carry its setup and hold arcs for the top's shift
# mode; the top holds it at 0 in functional mode. The driving cell is left out, since the model would
# count it into every arc.
RBC_BANK_VIEW_SOURCE ?= $(RBC_BANK_FINAL)/rbc_bank.odb

$(RBC_BANK_STAMPS)/views: $(RBC_BANK_FINAL)/rbc_bank.def FORCE
	@$(call stamp,$(RBC_BANK_VIEW_SOURCE) $(RBC_BANK_FUNC_SDC) $(RBC_BANK_FLOW)/views.tcl,$(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS) scan_enable free)

rbc_bank-views: $(RBC_BANK_VIEWS)/rbc_bank.lef

$(RBC_BANK_VIEWS)/rbc_bank.lef: $(RBC_BANK_STAMPS)/views
	rm -rf $(RBC_BANK_VIEWS).new && mkdir -p $(RBC_BANK_VIEWS).new
	$(call drop_lines,$(RBC_BANK_FUNC_SDC),$(RBC_BANK_VIEWS).new/rbc_bank_views.sdc,2,^set_driving_cell|^set_case_analysis 0 \[get_ports scan_enable\])
	RBC_ODB=$(RBC_BANK_VIEW_SOURCE) RBC_SDC=$(RBC_BANK_VIEWS).new/rbc_bank_views.sdc RBC_CORNER=fast \
		RBC_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS)" RBC_VIEWS=$(RBC_BANK_VIEWS).new RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/views.tcl,$(RBC_BANK_VIEWS).new/fast.log)
	RBC_ODB=$(RBC_BANK_VIEW_SOURCE) RBC_SDC=$(RBC_BANK_VIEWS).new/rbc_bank_views.sdc RBC_CORNER=slow \
		RBC_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" RBC_VIEWS=$(RBC_BANK_VIEWS).new RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/views.tcl,$(RBC_BANK_VIEWS).new/slow.log)
	RBC_ODB=$(RBC_BANK_VIEW_SOURCE) RBC_SDC=$(RBC_BANK_VIEWS).new/rbc_bank_views.sdc RBC_CORNER=typical \
		RBC_LIBS="$(TYPICAL_CELL_LIBS) $(SRAM_LIBS)" RBC_VIEWS=$(RBC_BANK_VIEWS).new RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/views.tcl,$(RBC_BANK_VIEWS).new/typical.log)
	rm -rf $(RBC_BANK_VIEWS) && mv $(RBC_BANK_VIEWS).new $(RBC_BANK_VIEWS)
	ls -l $(RBC_BANK_VIEWS)

# checks of the flow through global placement
rbc_bank-flow-checks: $(RBC_BANK_GLOBAL_ODB)
	mkdir -p $(RBC_BANK)/checks
	RBC_ODB=$< RBC_SDC=$(RBC_BANK_FUNC_SDC) RBC_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" RBC_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(RBC_BANK_FLOW)/check_flow.tcl,$(RBC_BANK)/checks/flow.log) || \
		{ grep '^check:' $(RBC_BANK)/checks/flow.log; tail -3 $(RBC_BANK)/checks/flow.log; exit 1; }
	grep '^check:' $(RBC_BANK)/checks/flow.log
	! grep -E 'STA-[0-9]+.*(not found|matches nothing|does nothing)' $(RBC_BANK_LOGS)/1_synth.log \
		$(RBC_BANK_LOGS)/2_1_floorplan.log $(RBC_BANK)/checks/flow.log
	! grep -E 'SDC-002' $(RBC_BANK)/synth/synth.log

rbc_bank-equivalence: $(RBC_BANK_GLOBAL_NETLIST)
	$(call prove_equal,rbc_bank,$(RBC_BANK_RTL),$<,$(RBC_BANK)/synth/stages,$(RBC_BANK)/equivalence)

# the floorplan and scan targets, on the legalized placement
check-floorplan: $(RBC_BANK_PLACE_ODB)
	python3 $(RBC_ROOT)/scripts/check_floorplan.py --def $(RBC_BANK_PLACE_ODB:.odb=.def) \
		--plan $(RBC_FLOORPLAN)/floorplan.json --config $(RBC_BANK_FLOW)/config.mk \
		--platform $(PLATFORM_DIR)

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory rbc_bank-flow-checks && \
	$(MAKE) --no-print-directory rbc_bank-equivalence && \
	$(MAKE) --no-print-directory check-floorplan; \
	status=$$?; echo "ci-flow: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# the sign-off's early checks on what the flow placed
ci-early-rbc_bank: $(RBC_BANK_GLOBAL_ODB)
	signoff run signoff/rbc_bank.toml --early $(RBC_BANK_GLOBAL_ODB:.odb=.def)

rbc_bank-images: $(RBC_BANK_FINAL)/rbc_bank.def
	$(call layout_image,$(RBC_BANK_FLOORPLAN_ODB:.odb=.def),$(RBC_BANK)/images/floorplan.png)
	$(call layout_image,$(RBC_BANK_PLACE_ODB:.odb=.def),$(RBC_BANK)/images/place.png)
	$(call layout_image,$(RBC_BANK_FINAL)/rbc_bank.def,$(RBC_BANK)/images/final.png)

# the routed partition for the documents, small enough for the README
rbc_bank-picture: $(RBC_BANK_FINAL)/rbc_bank.def
	mkdir -p $(RBC_ROOT)/doc/images
	RBC_DEF=$< RBC_IMAGE=$(RBC_ROOT)/doc/images/rbc_bank.png RBC_PLATFORM=$(PLATFORM_DIR) \
		RBC_LEFS="$(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(RBC_BANK_FLOW)/picture.tcl > $(RBC_BANK)/picture.log 2>&1

# $(call rbc_bank_def,ODB): a DEF beside each saved stage, for the sign-off's early checks and pictures
rbc_bank_def = RBC_ODB=$(1) RBC_DEF=$(1:.odb=.def) \
	$(call pnr_script,$(RBC_BANK_FLOW)/write_def.tcl,$(1:.odb=.def.log))

# $(call rbc_bank_timing,ODB,FOLDER,SETTINGS): functional mode at both corners; RBC_TREE=1 propagates the
# clock, and RBC_SPEF=FILE extracts the routed wires into FILE
rbc_bank_timing = mkdir -p $(2) && $(3) RBC_ODB=$(1) RBC_SDC=$(RBC_BANK_FUNC_SDC) RBC_REPORTS=$(2) \
	RBC_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" RBC_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS)" \
	RBC_PLATFORM=$(PLATFORM_DIR) $(call pnr_script,$(RBC_BANK_FLOW)/timing.tcl,$(2)/timing.log) && \
	cat $(2)/summary.txt
