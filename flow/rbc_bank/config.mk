export PLATFORM = asap7
export DESIGN_NAME = rbc_bank
export DESIGN_NICKNAME = rbc_bank

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(RBC_FLOW_SDC)
export ADDITIONAL_LEFS = $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# floorplan: 546 rows of 0.27 um by 2676 sites of 0.054 um, 54% utilization of the scan-inserted netlist at
# RTL freeze, at the height that gives the die about 5:1 (flow/common/outline.py)
export DIE_AREA = 0 0 144.504 147.42
export CORE_AREA = 0 0 144.504 147.42
# highest cell density, in percent, in the bands above and below the second pair and the check column
export RBC_BAND_DENSITY = 45
export PRE_FLOORPLAN_TCL = $(RBC_ROOT)/flow/rbc_bank/dont_use.tcl
export FOOTPRINT_TCL = $(RBC_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RBC_FLOORPLAN)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export TAPCELL_TCL = $(RBC_ROOT)/flow/rbc_bank/tapcell.tcl
export PDN_TCL = $(RBC_ROOT)/flow/rbc_bank/pdn.tcl
export POST_FLOORPLAN_TCL = $(RBC_ROOT)/flow/rbc_bank/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# every step after synthesis times and repairs both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RBC_ROOT)/flow/rbc_bank/scan_stitch.tcl
export SCAN_CHAINS = 8
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(RBC_ROOT)/flow/rbc_bank/dont_use.tcl
# strong drivers at the outputs, ahead of the first repair
export PRE_RESIZE_TCL = $(RBC_ROOT)/flow/rbc_bank/port_drivers.tcl

# clock tree
# Each SRAM input needs about 50 ps of hold at every corner, and sign-off extracts its own wires, so hold
# is repaired with a margin.
export HOLD_SLACK_MARGIN = 5
# SLVT buffers cut the insertion delay from about 390 to 280 ps at the slow corner, and with it the
# derates' share of skew on setup and hold paths.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RBC_ROOT)/flow/rbc_bank/post_cts.tcl
export RBC_SDC = $(SDC_FILE)

# routing: the partition owns M1 to M5, the top routes above it
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# final: the SRAMs have no layout in the kit, so they stay empty cells in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
