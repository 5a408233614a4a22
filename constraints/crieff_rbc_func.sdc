# clk
create_clock -name clk -period 888 [get_ports clk]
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

# scan is idle in functional mode
set_case_analysis 0 [get_ports scan_enable]
# the reset synchronizer is in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# south: ingress
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_sideband[*]}]
set_input_delay {*}$outside -max 360 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# south: configuration responses
set config_outputs [get_ports {config_response_valid config_response_data[*]}]
set_output_delay {*}$outside -max 360 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs
set_input_delay {*}$outside -max 400 [get_ports config_response_ready]
set_input_delay {*}$outside -min 0 [get_ports config_response_ready]

# north: read requests
set request_inputs [get_ports {read_request_valid read_request_data[*]}]
set_input_delay {*}$outside -max 400 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 400 [get_ports read_request_ready]
set_output_delay {*}$outside -min 0 [get_ports read_request_ready]

# north: read responses
set response_outputs [get_ports {read_response_valid read_response_data[*] read_response_tag[*] read_response_status[*]}]
set_output_delay {*}$outside -max 360 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 400 [get_ports read_response_ready]
set_input_delay {*}$outside -min 0 [get_ports read_response_ready]

# north: consumer updates
set update_inputs [get_ports {consumer_update_valid consumer_update_data[*]}]
set_input_delay {*}$outside -max 440 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 400 [get_ports consumer_update_ready]
set_output_delay {*}$outside -min 0 [get_ports consumer_update_ready]

# north: writeback
set writeback_outputs [get_ports {writeback_valid writeback_data[*] writeback_address[*] writeback_error writeback_restart}]
set_output_delay {*}$outside -max 400 $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs
set_input_delay {*}$outside -max 400 [get_ports writeback_credit]
set_input_delay {*}$outside -min 0 [get_ports writeback_credit]

# test ports, 40% of the period
set test_inputs [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$outside -max 356 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and meets the clock only at the first flop of the
# two-flop synchronizer. Bound its wire to one period so that reset reaches
# that flop in the cycle it is sampled, and drop the hold check, which a
# signal without a clock cannot meet.
set reset_capture [get_pins {u_reset_sync.stage1*/D}]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to $reset_capture
set_false_path -hold -from [get_ports rst_n] -to $reset_capture
