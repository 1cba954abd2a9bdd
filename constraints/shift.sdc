set period 20.0
set budget [expr {0.4 * $period}]

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_clk -period $period [get_ports apb_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode: the reset pins drive the clears. scan_en stays free, so that its
# tree is timed to every SE pin and clock-gate test enable from the port's
# budget, and the capture cycle at shift speed is timed with the shift.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {trk_valid trk_data[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# core domain ports and chains 0 to 6
set core_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] hit_valid hit_data[*] trk_ready byp_in_valid byp_in_data[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] hit_ready trk_valid trk_data[*] byp_out_valid byp_out_data[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB ports and chain 7
set apb_inputs [get_ports {apb_rst_n scan_in[7] apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {scan_out[7] apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# memories
# The read outputs carry a capacitance limit of 6.4e-14 in the memories'
# Liberty, a value in farads written where picofarads are read, which no load
# meets. The intended limit of 64 fF is set on them here.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# No chain mixes the two clocks, so the paths between them are the register
# handshake and, with the synchronizers bypassed, the core reset into the APB
# side. Both are asynchronous and are bounded to one shift period.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
