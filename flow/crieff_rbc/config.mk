export PLATFORM = asap7
export DESIGN_NAME = crieff_rbc
export DESIGN_NICKNAME = crieff_rbc

# the flow starts from the synthesized netlist
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(TOP_ROOT)/constraints/crieff_rbc_func.sdc
export TOP_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB)

# floorplan: die, partitions, spine rows, pins and grid come from the floorplan scripts
include $(TOP_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOORPLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_floorplan.tcl
export PDN_TCL = $(TOP_FLOORPLAN)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0
export SCAN_CHAINS = 8
export TOP_SCAN_EXCLUDE = *reset_sync*

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_global_place_skip_io.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_detail_place.tcl

# top-level signals up to M7, M8 and M9 for supplies
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree: the builder balances the spine's registers against the
# partitions' insertion delay from their views, and bounds skew, which it
# would otherwise spend on timing
export TOP_CLOCK_SKEW = 30
export CTS_ARGS = $(PNR_CTS_SKEW_OPTION) $(TOP_CLOCK_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_cts.tcl
export TOP_OUTER_BANKS = u_bank0 u_bank3
export HOLD_SLACK_MARGIN = 3

# global routing: hold repair on its wires counts the partitions' outputs
# from their budgets, as the repairs after the tree and after routing do
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/crieff_rbc/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_global_route.tcl

# routing: the outer partitions' clk pins are balanced, then the tree, setup
# and hold are repaired once more, on extracted wires
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/crieff_rbc/post_route.tcl
export TOP_INNER_BANKS = u_bank1 u_bank2
export TOP_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_R
export TOP_RCX_RULES = $(RCX_RULES)
export TOP_CLOCK_SPEF = $(WORK_HOME)/clock.spef
export ROUTED_CLOCK_SKEW = $(TOP_CLOCK_SKEW)
# Sign-off reads the hold of the scan enable's paths up to 14 ps worse than
# the router does (crieff_rbc-08: -3.8 ps at FF in shift mode after a 10 ps
# margin), so this repair keeps 18 ps in hand; the hold ECO stage after it
# (top-eco in rules.mk) repairs what is left, with 12 ps.
export ROUTED_HOLD_MARGIN = 18
export ROUTED_RCX_RULES = $(RCX_RULES)

# final: the partitions' own layout goes into the GDS; the supply drop is
# left to sign-off, since the platform gives M8 and M9 no resistance
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = $(TOP_GDS_ALLOW_EMPTY)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
