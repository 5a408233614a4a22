source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# functional mode
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_enable]
# the top holds test_mode low outside scan
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# bank link, spine to bank
set write_lane [get_ports {spine_write_*}]
set_input_delay {*}$outside -max 480 $write_lane
set_input_delay {*}$outside -min -10 $write_lane

set command_lane [get_ports {spine_command_*}]
set_input_delay {*}$outside -max 480 $command_lane
set_input_delay {*}$outside -min -10 $command_lane

set return_control [get_ports {spine_return_credit spine_writeback_grant spine_writeback_sent}]
set_input_delay {*}$outside -max 480 $return_control
set_input_delay {*}$outside -min -10 $return_control

set error_control [get_ports {spine_inject_* spine_error_clear}]
set_input_delay {*}$outside -max 480 $error_control
set_input_delay {*}$outside -min -10 $error_control

set_input_delay {*}$outside -max 480 [get_ports reset]
set_input_delay {*}$outside -min -10 [get_ports reset]

# bank link, bank to spine
# The spine's link registers are clocked at the end of a 500 ps tree, whose
# late derate puts their hold requirement up to 44 ps after this partition's
# mean arrival at SS, so the outputs must hold for 60 ps.
set credits [get_ports {bank_write_credit bank_read_credit bank_release_credit}]
set_output_delay {*}$outside -max 440 $credits
set_output_delay {*}$outside -min -60 $credits

set return_lane [get_ports {bank_return_* bank_writeback_pending}]
set_output_delay {*}$outside -max 440 $return_lane
set_output_delay {*}$outside -min -60 $return_lane

set_output_delay {*}$outside -max 440 [get_ports bank_event*]
set_output_delay {*}$outside -min -60 [get_ports bank_event*]

# test ports
# A chain runs from one partition straight into the next, across the spine
# between the inner pair, so the link's wire counts against both budgets.
set test_inputs [get_ports {scan_enable test_mode scan_in*}]
set_input_delay {*}$outside -max 480 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
