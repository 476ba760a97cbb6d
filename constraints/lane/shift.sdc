create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# shift budgets as at the slice ports
set input_budget 4000
set output_budget 4000

# one rebudget from the first flat run with extracted parasitics (flat-2), as in functional mode
set scan_in_budget 4310
set scan_out_budget 4290
set command_hold 40
set fill_hold 40
set hit_hold 80

# core and test
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# command link
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_valid cmd_op[*] cmd_data[*]}]
set_input_delay {*}$outside -min -$command_hold [get_ports {cmd_valid cmd_op[*] cmd_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# fill link
set_input_delay {*}$outside -max $input_budget [get_ports {fill_valid fill_window fill_data[*]}]
set_input_delay {*}$outside -min -$fill_hold [get_ports {fill_valid fill_window fill_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# hit link
set_input_delay {*}$outside -max $input_budget [get_ports hit_ready]
set_input_delay {*}$outside -min 0 [get_ports hit_ready]
set_output_delay {*}$outside -max $output_budget [get_ports {hit_valid hit_end hit_data[*]}]
set_output_delay {*}$outside -min -$hit_hold [get_ports {hit_valid hit_end hit_data[*]}]

# status
set_output_delay {*}$outside -max $output_budget [get_ports {stat_idle stat_error stat_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_idle stat_error stat_code[*]}]
