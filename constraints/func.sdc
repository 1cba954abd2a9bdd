# The core period is the grade's: 7.27 ns in the standard grade, or
# CORE_PERIOD_NS where a faster grade's settings and sign-off configuration
# give it. The crossing bounds, the reset wire bound and the scan-port budgets
# below follow it; the other port budgets stay in nanoseconds.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.27
}
set apb_period 20.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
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

# functional mode: scan shift off and reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {trk_valid trk_data[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# hit input
set_input_delay {*}$core -max 2.9 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports hit_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit_ready]

# track output
set_input_delay {*}$core -max 3.6 [get_ports trk_ready]
set_input_delay {*}$core -min 0.0 [get_ports trk_ready]
set_output_delay {*}$core -max 3.6 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_valid trk_data[*]}]

# bypass bus
set_input_delay {*}$core -max 3.3 [get_ports {byp_in_valid byp_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {byp_in_valid byp_in_data[*]}]
set_output_delay {*}$core -max 3.3 [get_ports {byp_out_valid byp_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {byp_out_valid byp_out_data[*]}]

# scan ports: chains 0 to 6 shift on clk, chain 7 on apb_clk
set core_scan [expr {0.4 * $core_period}]
set apb_scan [expr {0.4 * $apb_period}]
set_input_delay {*}$core -max $core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max $apb_scan [get_ports scan_in[7]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$apb -max $apb_scan [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[7]]

# APB
set_input_delay {*}$apb -max 10.0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb -max 10.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# The reset pins are asynchronous and reach only the first stage of their
# synchronizers in this mode. The input delays only anchor the bound, which
# keeps the wire within half a core period so that both stages of the
# synchronizer keep their full settling time.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# memories
# The read outputs carry a capacitance limit of 6.4e-14 in the memories'
# Liberty, a value in farads written where picofarads are read, which no load
# meets. The intended limit of 64 fF is set on them here.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# The register handshake crosses between clk and apb_clk through two-flop
# synchronizers, and the address, data and response words are held while the
# handshake is up. Each crossing is bounded to one core period, so held words
# settle before their synchronized strobe is seen on the other side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
