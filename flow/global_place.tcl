set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/distribution.tcl
hold_distribution

# first placement, then the chains by location, then placement again with them
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
global_placement -incremental {*}$timing_driven -density $::env(PLACE_DENSITY)

source flow/ties.tcl
hold_ties

global_connect

# the flow stops on an unconstrained endpoint or an unconnected supply
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "global placement: unconstrained endpoints"
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "global placement: [$inst getName] has an unconnected supply pin"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# timing in the functional mode, before the trees and repairs
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/4_global_place_paths.txt

write_db $::env(RESULTS_DIR)/4_global_place.odb
write_def $::env(RESULTS_DIR)/4_global_place.def
write_verilog $::env(RESULTS_DIR)/4_global_place.v
