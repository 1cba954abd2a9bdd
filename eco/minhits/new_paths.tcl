source scripts/read_design.tcl

if {!$design_is_layout} {
  check_error "the new paths need the layout (CHECK_DEF), not a netlist"
}
require_file $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

set delay [expr {$check_corner eq "fast" ? "min" : "max"}]

# the ECO's paths by group: its register file side, the crossing to the
# egress, and the mask into the egress
proc cells_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    check_error "no cell matches $pattern"
  }
  return $found
}
set min_hits [cells_named {u_reg_file.cfg_min_hits*}]
set groups [list \
  "into MINHITS" [list -to [get_pins -of_objects $min_hits -filter "name == D"]] \
  "read data and error" [list -through [get_pins -of_objects [cells_named {eco_minhits_read_data_*}] -filter "direction == output"]] \
  "MINHITS to the egress" [list -from $min_hits -through [get_pins eco_minhits_kept/Y]] \
  "result to the egress" [list -from [cells_named {u_eigen_solver.eg_*}] -through [get_pins eco_minhits_kept/Y]]]

puts [format "%-24s %-8s %10s  %s" group check slack path]
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]
  if {![llength $paths]} {
    check_error "no path for $name"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-24s %-8s %+10.3f  %s to %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] $start $end]
}
