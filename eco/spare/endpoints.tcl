source [file join [file dirname [info script]] .. .. scripts read_design.tcl]

if {!$design_is_layout} {
  check_error "the endpoint list needs the layout (CHECK_DEF), not a netlist"
}
foreach name {REPORT_MODE REPORT_SDC REPORT_SPEF ENDPOINTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set mode $::env(REPORT_MODE)
if {$mode ni {func shift}} {
  check_error "unknown mode '$mode', not func or shift"
}
set limit [expr {[info exists ::env(ENDPOINT_SLACK)] ? $::env(ENDPOINT_SLACK) : 1.0}]
set dbu [$block getDbUnitsPerMicron]

# Recovery is switched on before the constraints, as for the path reports.
# The routed layout's parasitics go in first, and the constraints then
# propagate its clocks.
set ::sta_recovery_removal_checks_enabled 1
require_file $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

# worst max-delay path of every endpoint under the limit
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set rows {}
set seen [dict create]
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    check_error "no slack at $name"
  }
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [get_ports $name]]
    if {$bterm eq "NULL" || $bterm eq ""} {
      check_error "port $name is not in the layout"
    }
    lassign [box_centre [$bterm getBBox]] x y
    set kind port
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      check_error "pin $name is not in the layout"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
    } else {
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      set kind memory
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      set kind register
    } else {
      set kind other
    }
  }
  set role [string map {" " _} [$path_end check_role]]
  lappend rows [format "%-5s %-9s %-13s %+8.3f %9.2f %9.2f  %s" $mode $kind $role $slack $x $y $name]
}

set out [open $::env(ENDPOINTS_OUT) w]
puts $out "# endpoints under $limit ns of max-delay slack, $mode mode, $check_corner corner, [file tail $design_source]"
puts $out [format "%-5s %-9s %-13s %8s %9s %9s  %s" mode kind check slack x y endpoint]
foreach row $rows {
  puts $out $row
}
puts $out "# end: [llength $rows] endpoints"
close $out
puts "endpoints: [llength $rows] under $limit ns in $mode mode at the $check_corner corner"
