TOP_BUILD := $(BUILD)/crieff_rbc
TOP_FLOW := $(RBC_ROOT)/flow/crieff_rbc
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/crieff_rbc/base
TOP_LOGS := $(TOP_BUILD)/orfs/logs/asap7/crieff_rbc/base
TOP_THREADS := 4
# The spine's width as the 54% target fixed it at the RTL freeze (121.068 um, die 739.044 x 147.42 um).
# The floorplan script sizes the spine from the synthesized netlist when this is empty; release 1.1
# holds the released outline, so the width is given here.
TOP_SPINE_WIDTH ?= 121.068

# the spine's RTL, packages first; rbc_bank enters by its view
TOP_SOURCES := $(sort $(wildcard $(RBC_ROOT)/rtl/common/*.sv $(RBC_ROOT)/rtl/spine/*.sv))
TOP_RTL ?= $(RBC_ROOT)/rtl/common/rbc_pkg.sv \
	$(filter-out %/rbc_pkg.sv,$(filter %_pkg.sv,$(TOP_SOURCES))) \
	$(filter-out %_pkg.sv,$(TOP_SOURCES)) $(RBC_ROOT)/rtl/crieff_rbc.sv
TOP_FUNC_SDC := $(RBC_ROOT)/constraints/crieff_rbc_func.sdc
TOP_SHIFT_SDC := $(RBC_ROOT)/constraints/crieff_rbc_shift.sdc

# The partition's own views once it has written them, else a stand-in of its
# outline and ports. The top works on a copy, so that a rebuild of the
# partition neither changes the views under a run nor, while its views are
# gone for a while, sends the top back to the stand-in.
TOP_STANDIN := $(TOP_BUILD)/standin
TOP_BANK_COPY := $(wildcard $(TOP_BUILD)/bank_views/rbc_bank.lef $(TOP_BUILD)/bank_views/rbc_bank_slow.lib \
	$(TOP_BUILD)/bank_views/rbc_bank_fast.lib)
ifneq ($(wildcard $(RBC_BANK_VIEWS)/rbc_bank.lef),)
TOP_BANK_SOURCES := $(RBC_BANK_VIEWS)/rbc_bank.lef $(RBC_BANK_VIEWS)/rbc_bank_slow.lib $(RBC_BANK_VIEWS)/rbc_bank_fast.lib
else ifneq ($(words $(TOP_BANK_COPY)),3)
TOP_BANK_SOURCES := $(TOP_STANDIN)/rbc_bank.lef $(TOP_STANDIN)/rbc_bank_slow.lib $(TOP_STANDIN)/rbc_bank_fast.lib
else
TOP_BANK_SOURCES := $(TOP_BANK_COPY)
endif
TOP_BANK_VIEWS := $(TOP_BUILD)/bank_views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/rbc_bank.lef
TOP_BANK_SLOW_LIB := $(TOP_BANK_VIEWS)/rbc_bank_slow.lib
TOP_BANK_FAST_LIB := $(TOP_BANK_VIEWS)/rbc_bank_fast.lib
export TOP_BANK_CLOCK := $(TOP_BANK_VIEWS)/rbc_bank_clock.txt

TOP_NETLIST := $(TOP_BUILD)/synth/crieff_rbc.v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_GLOBAL_ODB := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACE_ODB := $(TOP_RESULTS)/3_place.odb
TOP_CTS_ODB := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_ODB := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED_ODB := $(TOP_RESULTS)/5_3_fillcell.odb
TOP_ROUTE_ODB := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_BUILD)/final
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL)/crieff_rbc.,def gds v)
TOP_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_BANK_LEF)

# From the clock tree on, the layout times functional mode with scan_enable
# free and rst_n timed for hold as in shift mode, so that hold is repaired on
# the shift paths too. Setup from scan_enable counts only in shift mode, at
# ten times the period, so the layout leaves it out: timed at the functional
# period it missed by 2.1 ns in crieff_rbc-09, the repair strung its net into
# a chain of 20 buffers, and the hold of its shift paths went unrepaired.
export TOP_FLOW_SDC := $(TOP_BUILD)/flow.sdc

# The partition's GDS is merged once it exists. Until then the partition is an
# empty cell of the top's GDS.
TOP_BANK_GDS := $(wildcard $(RBC_BANK)/final/rbc_bank.gds)
export TOP_BANK_GDS
export TOP_GDS_ALLOW_EMPTY := $(if $(TOP_BANK_GDS),fakeram.*,rbc_bank|fakeram.*)

export TOP_ROOT := $(RBC_ROOT)
export TOP_FLOORPLAN TOP_BANK_LEF TOP_BANK_SLOW_LIB TOP_BANK_FAST_LIB TOP_CELL_LEFS
export TOP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Fill cells of every threshold alone, since decaps placed after routing can
# break spacing to wires. Like the bars, they go on make's command line,
# because the platform adds its decaps to any list that the design gives.
TOP_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(TOP_FILL_CELLS)" $(ORFS_TOOL_VARS)

TOP_TARGETS := top-standin top-synth top-floorplan top-global-place top-place top-cts top-global-route \
	top-route top-eco top-final top-signoff top-picture top-images top-early ci-early-crieff_rbc \
	supply-sources top-grid-drop
.PHONY: $(TOP_TARGETS)

# every run of the top keeps to four threads
$(TOP_TARGETS) $(TOP_BANK_CLOCK) $(TOP_NETLIST) $(TOP_FLOORPLAN_ODB) $(TOP_GLOBAL_ODB) $(TOP_PLACE_ODB) $(TOP_CTS_ODB) \
	$(TOP_GRT_ODB) $(TOP_ROUTED_ODB) $(TOP_ROUTE_ODB) $(TOP_FINAL_FILES): THREADS := $(TOP_THREADS)

top-standin: $(TOP_STANDIN)/rbc_bank.lef
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-global-place: $(TOP_GLOBAL_ODB)
top-place: $(TOP_PLACE_ODB)
top-cts: $(TOP_CTS_ODB)
top-global-route: $(TOP_GRT_ODB)
top-route: $(TOP_ROUTED_ODB)
top-eco: $(TOP_ROUTE_ODB)
top-final: $(TOP_FINAL_FILES)

$(TOP_STANDIN)/rbc_bank.lef $(TOP_STANDIN)/rbc_bank_slow.lib $(TOP_STANDIN)/rbc_bank_fast.lib &: \
		$(TOP_FLOW)/standin.py $(TOP_FLOW)/ports.py $(RBC_ROOT)/rtl/bank/rbc_bank.sv
	python3 $(TOP_FLOW)/standin.py --out $(TOP_STANDIN)

$(TOP_STAMPS)/bank-views: $(filter $(TOP_STANDIN)/%,$(TOP_BANK_SOURCES)) FORCE
	@$(call stamp,$(TOP_BANK_SOURCES),)

$(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) &: $(TOP_STAMPS)/bank-views
	mkdir -p $(TOP_BANK_VIEWS)
	$(if $(filter $(TOP_BANK_VIEWS)/%,$(TOP_BANK_SOURCES)),touch $(TOP_BANK_SOURCES),cp $(TOP_BANK_SOURCES) $(TOP_BANK_VIEWS)/)

# Hold repair counts each partition output as changing as early as its budget
# allows (bank_budget.tcl): the link outputs 60 ps and the scan outputs 0 ps
# after the partition's mean clock arrival, plus the 8 ps of hold uncertainty
# with which the partition's own constraints check them. The mean is the
# clock's arrival at the partition's clk pin plus the registers' mean arrival
# after that pin, which is measured at each corner and for a range of slews at
# the pin on the layout that the views were written from. The stand-in's arcs
# count from its clk pin, so its registers' mean arrival there is 0.
export TOP_BANK_OUTPUT_HOLD := bank_* 60 scan_out* 0
export TOP_BANK_HOLD_UNCERTAINTY := 8
TOP_BUDGET_FILES := $(TOP_FLOW)/bank_budget.tcl $(TOP_BANK_CLOCK)
TOP_BUDGET_SETTINGS := $(TOP_BANK_OUTPUT_HOLD) $(TOP_BANK_HOLD_UNCERTAINTY)

$(TOP_BANK_CLOCK): $(TOP_STAMPS)/bank-views $(TOP_FLOW)/bank_clock.tcl
	mkdir -p $(TOP_BANK_VIEWS)
	$(if $(filter $(RBC_BANK_VIEWS)/%,$(TOP_BANK_SOURCES)),$(call top_bank_clock,$@), \
		$(if $(findstring $(TOP_STANDIN),$(TOP_BANK_SOURCES)),printf '%s 0 0\n%s 80 0\n' slow slow fast fast > $@,touch $@))
	cat $@

# synthesis
$(TOP_STAMPS)/synth: $(TOP_BANK_SLOW_LIB) FORCE
	@$(call stamp,$(TOP_RTL) $(TOP_FUNC_SDC) $(TOOLS_DIR)/synth_crieff_rbc.tcl $(TOP_BANK_SLOW_LIB),$(SLOW_CELL_LIBS) $(SYNTH_DONT_USE) $(TOP_THREADS))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	$(call synthesize,crieff_rbc,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_BUILD)/synth)
	python3 $(RBC_ROOT)/scripts/cell_counts.py $(TOP_BUILD)/synth/reports/cells.txt | tee $(TOP_BUILD)/synth/counts.txt

# floorplan: partitions, spine rows, channels, pins and grid, then the scan flops
TOP_FLOORPLAN_FILES := $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/ports.py \
	$(TOP_FLOW)/post_floorplan.tcl $(RBC_BANK_FLOW)/scan_swap.tcl $(TOP_FUNC_SDC) $(TOP_BANK_LEF) \
	$(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB)

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) FORCE
	@$(call stamp,$< $(TOP_FLOORPLAN_FILES),$(FLOW_DONT_USE) $(TOP_SPINE_WIDTH) $(TOP_THREADS))

$(TOP_FLOORPLAN_ODB): $(TOP_STAMPS)/floorplan
	rm -rf $(TOP_BUILD)/orfs $(TOP_FLOORPLAN) $(TOP_STAMPS)/global-place $(TOP_STAMPS)/place
	mkdir -p $(TOP_RESULTS)
	python3 $(TOP_FLOW)/floorplan.py --lef $(TOP_BANK_LEF) --netlist $(TOP_NETLIST) \
		--cell-lefs $(filter-out $(TOP_BANK_LEF),$(TOP_CELL_LEFS)) --out $(TOP_FLOORPLAN) \
		$(if $(TOP_SPINE_WIDTH),--spine-width $(TOP_SPINE_WIDTH))
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_def,$@)

# global placement, with the scan chains stitched after a first untimed pass
$(TOP_STAMPS)/global-place: $(TOP_FLOORPLAN_ODB) FORCE
	@$(call stamp,$< $(<:.odb=.sdc) $(TOP_FLOW)/post_global_place_skip_io.tcl $(RBC_BANK_FLOW)/scan_stitch.tcl $(TOP_FLOW)/config.mk,$(FLOW_DONT_USE) $(TOP_THREADS))

$(TOP_GLOBAL_ODB): $(TOP_STAMPS)/global-place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call top_def,$@)

# detailed placement
$(TOP_STAMPS)/place: $(TOP_GLOBAL_ODB) FORCE
	@$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_detail_place.tcl,$(FLOW_DONT_USE) $(TOP_THREADS))

$(TOP_PLACE_ODB): $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call top_def,$@)
	$(call top_timing,$@,$(TOP_BUILD)/reports/place)

# clock tree, then setup and hold repair on both corners
$(TOP_FLOW_SDC): $(TOP_FUNC_SDC)
	$(call drop_lines,$<,$@,2,^set_case_analysis 0 \[get_ports scan_enable\]|^set_false_path -hold -from \[get_ports rst_n\])
	echo 'set_input_delay {*}$$outside -min 0 [get_ports rst_n]' >> $@
	echo 'set_false_path -setup -from [get_ports scan_enable]' >> $@

$(TOP_STAMPS)/cts: $(TOP_PLACE_ODB) $(TOP_FLOW_SDC) $(TOP_BANK_CLOCK) FORCE
	@$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/scan_order.tcl $(PNR_NET_LAYERS_TCL) \
		$(TOP_BUDGET_FILES),$(FLOW_DONT_USE) $(TOP_THREADS) $(TOP_BUDGET_SETTINGS))

$(TOP_CTS_ODB): $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-cts
	$(call top_def,$@)
	$(call top_timing,$@,$(TOP_BUILD)/reports/cts,placement)

# global routing with repair on its wires; judged here before detailed routing
$(TOP_STAMPS)/global-route: $(TOP_CTS_ODB) $(TOP_BANK_CLOCK) FORCE
	@$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/pre_global_route.tcl $(TOP_FLOW)/post_global_route.tcl \
		$(TOP_BUDGET_FILES),$(FLOW_DONT_USE) $(TOP_THREADS) $(TOP_BUDGET_SETTINGS))

$(TOP_GRT_ODB): $(TOP_STAMPS)/global-route
	$(TOP_ORFS) do-5_1_grt
	$(call top_timing,$@,$(TOP_BUILD)/reports/global_route,global)
	grep -h 'GRT-9038\|GRT-9010\|GRT-0018' $(TOP_LOGS)/5_1_grt.log | tail -4

# detailed routing and fill cells
$(TOP_STAMPS)/route: $(TOP_GRT_ODB) $(TOP_BANK_CLOCK) FORCE
	@$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_route.tcl $(TOP_FLOW)/clock_balance.tcl $(PNR_ROUTED_REPAIR_TCL) \
		$(TOP_BUDGET_FILES),$(FLOW_DONT_USE) $(TOP_FILL_CELLS) $(TOP_THREADS) $(TOP_BUDGET_SETTINGS))

$(TOP_ROUTED_ODB): $(TOP_STAMPS)/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell
	$(call top_timing,$@,$(TOP_BUILD)/reports/route,extracted)

# Hold ends left on the routed database are repaired by ECO, with the wires of
# the touched nets routed again. The margins (ps) leave room for the rerouted
# wires and for the sign-off command's own extraction, and cover the scan
# enable's shift-mode hold, whose port budget counts from another register in
# sign-off (crieff_rbc-09: -3.9 ps at FF where the routed repair kept 18 ps).
TOP_ECO_SETUP_MARGIN := 10
TOP_ECO_HOLD_MARGIN := 12
TOP_HOLD_CELL := BUFx2_ASAP7_75t_R

# The partitions' functional input budgets, by port pattern, for the ECO's setup repair. The scan
# and test inputs are left out: in functional mode no path from them reaches a register, and the
# shift clock leaves them far more than their budget.
export TOP_BANK_INPUT_SETUP := spine_* 480 reset 480

$(TOP_STAMPS)/eco: $(TOP_ROUTED_ODB) $(TOP_BANK_CLOCK) FORCE
	@$(call stamp,$< $(TOP_FLOW_SDC) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/bank_input_budget.tcl $(TOP_BUDGET_FILES),$(FLOW_DONT_USE) \
		$(TOP_FILL_CELLS) $(TOP_THREADS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_HOLD_CELL) $(TOP_BUDGET_SETTINGS) \
		$(TOP_BANK_INPUT_SETUP))

$(TOP_ROUTE_ODB): $(TOP_STAMPS)/eco
	mkdir -p $(TOP_BUILD)/eco
	TOP_ODB=$(TOP_ROUTED_ODB) TOP_OUT=$(TOP_RESULTS)/5_4_eco.odb TOP_SDC=$(TOP_FLOW_SDC) \
		TOP_SPEF=$(TOP_BUILD)/reports/route/crieff_rbc.spef TOP_REPORTS=$(TOP_BUILD)/eco \
		TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_HOLD_CELL=$(TOP_HOLD_CELL) \
		TOP_SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_BANK_SLOW_LIB)" TOP_FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_BANK_FAST_LIB)" \
		TOP_DONT_USE="$(FLOW_DONT_USE)" TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_PLATFORM=$(PLATFORM_DIR) \
		$(call pnr_script,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco/eco.log)
	grep '^eco:' $(TOP_BUILD)/eco/eco.log
	cp $(TOP_RESULTS)/5_4_eco.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(@:.odb=.sdc)
	$(call top_timing,$@,$(TOP_BUILD)/reports/eco,extracted)
	awk '$$1 ~ /^(wns|hold|hold_budget)$$/ && $$2 < 0 {bad = 1} END {exit bad}' $(TOP_BUILD)/reports/eco/summary.txt || \
		{ echo "top-eco: negative slack after the repair, see $(TOP_BUILD)/reports/eco"; rm -f $@; exit 1; }

# final database, DEF, netlist and the GDS with the partitions' layout merged
TOP_MERGE_GDS := $(RBC_ROOT)/scripts/merge_gds.py

$(TOP_STAMPS)/final: $(TOP_ROUTE_ODB) FORCE
	@$(call stamp,$< $(TOP_FLOW)/config.mk $(TOP_BANK_GDS) $(TOP_MERGE_GDS),$(TOP_THREADS))

# The stock merge adds the partition's copy of every standard cell and via to
# the top's own, so those cells hold each shape twice. The partition's GDS is
# therefore read once more with its cells replacing the top's.
$(TOP_FINAL_FILES) &: $(TOP_STAMPS)/final
	$(if $(TOP_BANK_GDS),,@echo "top-final: the partition's GDS is missing, so the top would hold empty partitions"; exit 1)
	$(if $(findstring $(TOP_STANDIN),$(TOP_BANK_SOURCES)),@echo "top-final: the top was laid out on the partition's stand-in views"; exit 1)
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/crieff_rbc.def
	$(if $(TOP_BANK_GDS),python3 $(TOP_MERGE_GDS) --top $(TOP_RESULTS)/6_final.gds --partition $(TOP_BANK_GDS) \
		--out $(TOP_FINAL)/crieff_rbc.gds, \
		cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/crieff_rbc.gds)
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/crieff_rbc.v

# whole sign-off, once the partition has had its own
top-signoff: $(TOP_FINAL_FILES)
	signoff run signoff/crieff_rbc.toml -j 8 $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff

# the routed top with its partitions, SRAMs and pin bands, for the README
top-picture: $(TOP_FINAL_FILES)
	$(call top_picture,$(TOP_FINAL)/crieff_rbc.gds,$(RBC_ROOT)/doc/images/crieff_rbc.png)

# sign-off's early checks and pictures of what the flow has saved, without
# running it again
TOP_EARLY_STAGE ?= 3_place

top-early:
	signoff run signoff/crieff_rbc.toml --early $(TOP_RESULTS)/$(TOP_EARLY_STAGE).def

ci-early-crieff_rbc: $(TOP_NETLIST)
	signoff run signoff/crieff_rbc.toml --early $(TOP_NETLIST)

top-images:
	$(call top_image,$(TOP_FLOORPLAN_ODB:.odb=.def),$(TOP_BUILD)/images/floorplan.png)
	$(call top_image,$(TOP_PLACE_ODB:.odb=.def),$(TOP_BUILD)/images/place.png)

# supply sources: the chip's bumps over the top, and the top's via stacks on
# the partition, both from the floorplans' grids
TOP_SUPPLY := $(TOP_BUILD)/supply

supply-sources: $(TOP_FLOORPLAN_ODB) $(RBC_BANK_FLOORPLAN_ODB)
	python3 $(TOP_FLOW)/supply.py --top-def $(TOP_FLOORPLAN_ODB:.odb=.def) \
		--partition-def $(RBC_BANK_FLOORPLAN_ODB:.odb=.def) --vsrc $(TOP_SUPPLY) \
		--top-toml $(RBC_ROOT)/signoff/crieff_rbc_sources.toml \
		--partition-toml $(RBC_ROOT)/signoff/rbc_bank_sources.toml

# Static drop of the placed top from the bumps, with each partition at the
# power of its own sign-off run (rbc_bank-10, TT, workload) and the spine's
# cells at a uniform activity. The layout tool joins no partition to the grid
# in its drop analysis (the partitions' M5 pins read as unconnected), so the
# open tool reads the layout as DEF.
TOP_BANK_WATTS := 0.0607
TOP_ACTIVITY := 0.1
TOP_GRID_STAGE ?= 3_place

top-grid-drop: $(TOP_RESULTS)/$(TOP_GRID_STAGE).def
	mkdir -p $(TOP_BUILD)/reports/grid_drop
	python3 $(TOP_FLOW)/supply.py --top-def $< --vsrc $(TOP_SUPPLY)
	TOP_DEF=$< TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" TOP_REPORTS=$(TOP_BUILD)/reports/grid_drop \
		TOP_SDC=$(TOP_FUNC_SDC) TOP_SOURCES=$(TOP_SUPPLY) \
		TOP_LIBS="$(TYPICAL_CELL_LIBS) $(RBC_BANK_VIEWS)/rbc_bank_typical.lib" TOP_BANK_WATTS=$(TOP_BANK_WATTS) \
		TOP_ACTIVITY=$(TOP_ACTIVITY) openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/grid_drop.tcl \
		> $(TOP_BUILD)/reports/grid_drop/drop.log 2>&1
	grep -E '^Net|Worstcase IR|Percentage' $(TOP_BUILD)/reports/grid_drop/drop.log

# $(call top_bank_clock,FILE): the partition's mean clock arrival at each corner
top_bank_clock = TOP_BANK_ODB=$(RBC_BANK_VIEW_SOURCE) TOP_BANK_SDC=$(RBC_BANK_VIEWS)/rbc_bank_views.sdc \
	TOP_BANK_SPEF=$(RBC_BANK_VIEWS)/rbc_bank.spef TOP_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" \
	TOP_FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIBS)" TOP_BANK_CLOCK=$(1) \
	$(call pnr_script,$(TOP_FLOW)/bank_clock.tcl,$(1:.txt=.log))

# $(call top_def,ODB): a DEF beside each saved stage
top_def = TOP_ODB=$(1) TOP_DEF=$(1:.odb=.def) $(call pnr_script,$(TOP_FLOW)/write_def.tcl,$(1:.odb=.def.log))

# $(call top_timing,ODB,FOLDER[,PARASITICS]): with parasitics given, the clock tree is built and both
# corners are timed
top_timing = mkdir -p $(2) && TOP_ODB=$(1) TOP_REPORTS=$(2) TOP_LIBS="$(SLOW_CELL_LIBS) $(TOP_BANK_SLOW_LIB)" \
	TOP_SDC=$(TOP_FUNC_SDC) TOP_PLATFORM=$(PLATFORM_DIR) \
	$(if $(3),TOP_TREE=1 TOP_PARASITICS=$(3) TOP_FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_BANK_FAST_LIB)") \
	$(call pnr_script,$(TOP_FLOW)/timing.tcl,$(2)/timing.log) && cat $(2)/summary.txt $(if $(3),$(2)/clock.txt)

# $(call top_image,DEF,PNG)
top_image = mkdir -p $(dir $(2)) && TOP_DEF=$(1) TOP_IMAGE=$(2) TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/image.tcl \
	> $(2:.png=.log) 2>&1

# $(call top_picture,GDS,PNG)
top_picture = mkdir -p $(dir $(2)) && klayout -zz -rd gds=$(1) -rd image=$(2) -rd width=1600 \
	-rd lefs="$(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)" -r $(TOP_FLOW)/picture.py \
	> $(TOP_BUILD)/picture.log 2>&1 && ls -l $(2)
