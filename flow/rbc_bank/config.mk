export PLATFORM = asap7
export DESIGN_NAME = rbc_bank
export DESIGN_NICKNAME = rbc_bank

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(RBC_ROOT)/constraints/rbc_bank_func.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# floorplan: 492 rows of 0.27 um by 2908 sites of 0.054 um
export DIE_AREA = 0 0 157.032 132.84
export CORE_AREA = 0 0 157.032 132.84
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

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RBC_ROOT)/flow/rbc_bank/scan_stitch.tcl
export SCAN_CHAINS = 8
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(RBC_ROOT)/flow/rbc_bank/dont_use.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RBC_ROOT)/flow/rbc_bank/post_cts.tcl
export RBC_SDC = $(SDC_FILE)

# routing: the partition owns M1 to M5, the top routes above it
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
