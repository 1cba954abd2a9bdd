set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_trees.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/fences.tcl

# Buffers for slew, load and fanout, then setup. The scan_en and reset trees
# are held, so that the repairs leave them as built.
estimate_parasitics -placement
repair_design
settle_fences
estimate_parasitics -placement
repair_timing -setup
settle_fences

# legal rows, then repairs of what legalization stretched, and legal rows again
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
settle_fences
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# timing in the functional mode, from the placement's wires
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/5_detail_place_paths.txt
report_logic_depth_histogram -exclude_buffers > $::env(REPORTS_DIR)/5_detail_place_depth.txt
report_design_area

write_db $::env(RESULTS_DIR)/5_detail_place.odb
write_def $::env(RESULTS_DIR)/5_detail_place.def
write_verilog $::env(RESULTS_DIR)/5_detail_place.v

# congestion estimate from a global route of the placed cells
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_detail_place_congestion.rpt
report_wire_length -summary -global_route
