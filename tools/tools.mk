TOOLS_DIR := $(RBC_ROOT)/tools

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck

# the layout flow runs the router's own binary under OpenROAD's command line
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)

# $(call pnr_script,SCRIPT,LOG): one batch session of the layout tool
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call synthesize,TOP,RTL,SDC,FOLDER)
synthesize = mkdir -p $(4)/reports && rm -rf $(4)/stages && \
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4)/reports SYNTH_NETLIST=$(4)/$(1).v \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth_$(1).tcl > $(4)/synth.log 2>&1

# $(call prove_equal,TOP,RTL,NETLIST,STAGES,FOLDER): the netlist against the RTL with scan held off
# The checker refuses paths through links and inputs beside its job, so it runs in the real folder with
# the inputs one level below.
prove_equal = rm -rf $(5) && mkdir -p $(5)/in && \
	$(SYNTH_EXE) ref --top $(1) --threads $(THREADS) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 && \
	python3 $(TOOLS_DIR)/drop_ports.py scan_out < $(3) > $(5)/in/net.v && \
	rm -rf $(5)/in/stages && cp -rL $(4) $(5)/in/stages && \
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SLOW_CELL_LIBS) $(SRAM_LIBS))|' \
		-e 's|@THREADS@|$(THREADS)|' $(TOOLS_DIR)/equivalence.yaml > $(5)/job.yaml && \
	cd "$$(realpath $(5))" && { $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -5 equivalence.log; exit $$status; }

space := $(empty) $(empty)
comma := ,

# The layout tool's own option and hooks, which the flows reach through these variables: the tree
# builder's bound on skew, a net's routing layers and the repair rounds on extracted wires.
export PNR_CTS_SKEW_OPTION := -max_skew
export PNR_NET_LAYERS_TCL := $(TOOLS_DIR)/net_layers.tcl
export PNR_ROUTED_REPAIR_TCL := $(TOOLS_DIR)/routed_repair.tcl
