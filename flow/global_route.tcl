set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/fences.tcl
source flow/channels.tcl

# Capacity is cut most on the crowded lower layers, which keeps the detailed
# router from spending its time on Metal2. The route must converge: overflow
# stops the flow here, with the congestion report left behind.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/7_global_route_congestion.rpt

# repair on the routes' wires, with the routes kept up to date
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
pull_into_fences [clock_cells_kept]
settle_fences
detailed_placement
global_route -end_incremental

# Legalization leaves the timer with placement estimates, so slew and hold
# are repaired once more on the updated routes. Hold cells at the memory
# inputs can drive long wires there.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
settle_fences
detailed_placement
global_route -end_incremental

# Diodes and jumpers where the routes break the antenna rules, with a margin
# below the ratios, because detailed routing moves wires between layers.
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/7_global_route_antennas.rpt

estimate_parasitics -global_routing
report_scenes global_route
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/7_global_route_paths.txt
report_wire_length -summary -global_route
report_design_area

write_db $::env(RESULTS_DIR)/7_global_route.odb
write_def $::env(RESULTS_DIR)/7_global_route.def
