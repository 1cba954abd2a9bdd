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

# the change's paths by group: into each flag, the clear crossing east, the
# flag crossing west into the read data, the flags' scan inputs, and the
# paths that the change's taps load
proc cells_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    check_error "no cell matches $pattern"
  }
  return $found
}
proc pin {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    check_error "no pin $name"
  }
  return $found
}
lassign [split [string trim [exec cat $::env(FLAGS_REGISTERS)]] "\n"] dropped_line suppressed_line
set dropped [lindex $dropped_line 0]
set suppressed [lindex $suppressed_line 0]
set groups [list \
  "into dropped" [list -to [pin $dropped/D]] \
  "into suppressed" [list -to [pin $suppressed/D]] \
  "clear crossing east" [list -through [get_nets flags_clear_east_4] -to [pin $suppressed/D]] \
  "flag crossing west" [list -from [pin $suppressed/CLK] -through [get_nets flags_suppressed_west_4]] \
  "STATUS read data" [list -through [get_nets {flags_read_data_2 flags_read_data_3}]] \
  "scan into the flags" [list -to [get_pins [list $dropped/SCD $suppressed/SCD]]] \
  "scan out of the flags" [list -from [get_pins [list $dropped/CLK $suppressed/CLK]] \
    -through [get_pins -of_objects [get_nets [list flags_dropped flags_suppressed]] -filter "direction == input && name == SCD"]] \
  "egress taps" [list -through [get_nets {_00719_ net15951 u_track_egress.held_valid}]] \
  "register file taps" [list -through [get_nets {_00749_ net9691 _02078_ net5163 eco_minhits_net_perform}]]]

puts [format "%-22s %-6s %10s  %s" group check slack path]
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]
  if {![llength $paths]} {
    check_error "no path for $name"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-22s %-6s %+10.3f  %s to %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] $start $end]
}
