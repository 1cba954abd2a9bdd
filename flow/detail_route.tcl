set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/7_global_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/8_detail_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/8_detail_route_antennas.rpt

# Plain fill cells only: the kit's decap cells break M1.b beside some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/8_detail_route.odb
write_def $::env(RESULTS_DIR)/8_detail_route.def
write_verilog $::env(RESULTS_DIR)/8_detail_route.v

# timing on the extracted wires, after the database is saved, since the
# extraction drops the router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/extracted.spef
read_spef $::env(REPORTS_DIR)/extracted.spef
report_scenes detail_route
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/8_detail_route_paths.txt
report_wire_length -summary -detailed_route
report_design_area
