set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/5_detail_place.odb
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/fences.tcl
source flow/channels.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer on every port, so that the outside sees one known pin load and drive
buffer_ports -inputs -outputs

source flow/clock_gates.tcl
if {![info exists ::env(CLOCK_TRUNK)]} {
  place_unit_gates
}
settle_fences
detailed_placement

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. The tool's own options bound slew and skew at the slow
# corner and copy no gate, so the two levels of gating stay as the RTL has
# them. No buffer distance is given: the builder buffers the trunk
# from the west pin to the root by itself, and a distance of 160 um stretched
# the tree to 19 levels and 2.6 ns of latency.
#
# The memories' clock pins stay balanced with the registers. With a balanced
# tree their read paths keep about 0.6 ns of setup slack at the slow corner,
# more than the worst register paths have, so an earlier memory clock would
# buy the read paths nothing. It would only move slack from the address and
# write paths to the hold of the memory inputs, which repair pads instead.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
report_clock_latency
report_clock_skew

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_modes

# setup and hold after the tree at both corners and in both modes
pull_into_fences [clock_cells_kept]
settle_fences
detailed_placement
# A capture tree's clock cells are pulled into its channel one level at a
# time, since a cell joins the fence only once its loads have. They are
# pulled until none moves, so that no clock net crosses the memory column,
# and then balanced and left where they stand.
if {[info exists ::env(CAPTURE_BALANCE)]} {
  while {[pull_into_fences {} [clock_cells] channel_*]} {
    settle_fences
  }
  detailed_placement
  source flow/capture_clocks.tcl
  balance_capture_clocks
  settle_fences
  detailed_placement
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
pull_into_fences [clock_cells_kept]
settle_fences
detailed_placement

# hold again after legalization, which moved the cells that joined a fence
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
settle_fences

# Ties are shared only now, since the repairs above move many cells. Each
# shared tie moves to the pin that kept it and is made legal with the rest.
source flow/ties.tcl
share_ties
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes cts
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/6_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/6_cts_hold_paths.txt
report_design_area

write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
