# clk at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way. They
# are seen here only when the partitions are read flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# A partition view that holds one corner's data stands for every corner, so
# it gets 10% either way. Set bank_view_corners to 1 when reading such views.
if {[info exists bank_view_corners] && $bank_view_corners < 2} {
  set_timing_derate -early 0.90 -cell_delay [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}]
  set_timing_derate -late 1.10 -cell_delay [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}]
}

# rst_n drives the resets straight, past the synchronizer, while testing
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, 40% of the period; scan_enable is timed with the rest
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# In test mode the resets take rst_n past the synchronizer, whose first flop
# still samples it. That flop's value is not used then, so its hold check is
# dropped as in functional mode.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage1*/D}]
