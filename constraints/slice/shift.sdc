create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# clk and pclk are asynchronous: every crossing goes through a synchronizer, and its bound keeps the skew
# between the bits of a handshake below one core clock period
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
# the synchronizers take any hold time at a crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# both resets are asserted asynchronously and released through a synchronizer in their own domain
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n apb_presetn}]
# the synchronizers take any hold time of a reset edge
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# resets: each is timed from its own clock, and the bound above takes the place of the clocked check
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports apb_presetn]
set_input_delay {*}$apb -min 0 [get_ports apb_presetn]

# ingress
set_input_delay {*}$core -max 4000 [get_ports {in_tdata[*] in_tlast in_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {in_tdata[*] in_tlast in_tvalid}]
set_output_delay {*}$core -max 4000 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# fetch requests
set_input_delay {*}$core -max 4000 [get_ports req_tready]
set_input_delay {*}$core -min 0 [get_ports req_tready]
set_output_delay {*}$core -max 4000 [get_ports {req_tdata[*] req_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {req_tdata[*] req_tvalid}]

# hit stream
set_input_delay {*}$core -max 4000 [get_ports hit_tready]
set_input_delay {*}$core -min 0 [get_ports hit_tready]
set_output_delay {*}$core -max 4000 [get_ports {hit_tdata[*] hit_tlast hit_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {hit_tdata[*] hit_tlast hit_tvalid}]

# test on the core clock, chains 0 to 34
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# apb, and chain 35 of the pclk flops
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[35]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[35]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
