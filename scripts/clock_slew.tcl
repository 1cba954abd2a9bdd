source [file join [file dirname [info script]] read_design.tcl]

set mode $::env(SLEW_MODE)
set sdc_files $::env(SLEW_SDC)

# Each set_max_transition that the constraints run is recorded on its way to
# the timer, sourced files and loops included, so that the limits are those
# the timer holds and not those a text search finds.
set clock_limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  lassign $values limit objects
  if {"-data_path" ni $flags || "-clock_path" in $flags} {
    set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      lappend ::clock_limits [list [get_name $clock] $limit $edges]
    }
  }
  uplevel 1 [list timer_set_max_transition {*}$args]
}

# clocks propagate as on a built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  require_file $sdc
  read_sdc $sdc
}
if {[llength [all_clocks]] == 0} {
  check_error "the $mode constraints define no clock"
}
if {![llength $clock_limits]} {
  puts "LIMITS $mode none"
  exit 0
}
foreach item $clock_limits {
  lassign $item clock limit edges
  puts "LIMITS $mode $clock [format %.0f [expr {$limit * 1000}]] ps ($edges)"
}

# parasitics: extracted, else estimated from the placement
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  require_file $::env(SLEW_SPEF)
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc loads_of {pin} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_top_level_port]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

# The clock tree of one clock: every pin from its source to the clock pins of
# flops and memories, through buffers, inverters, gates and muxes.
proc clock_tree_pins {clock} {
  set tree {}
  set ends {}
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue $source
  }
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $tree $name]} continue
    dict set tree $name $pin
    foreach load [loads_of $pin] {
      set load_name [get_full_name $load]
      if {[dict exists $tree $load_name]} continue
      dict set tree $load_name $load
      set inst [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $load is_register_clock] || [get_property $cell is_memory]} {
        dict set ends $load_name 1
        continue
      }
      if {[dict exists $::registers [get_full_name $inst]]} continue
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        lappend queue $output
      }
    }
  }
  list [dict values $tree] $ends
}

set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  set cell [get_lib_cells -of_objects $inst]
  if {![string match *gcp* [get_name $cell]]} {
    dict set registers [get_full_name $inst] 1
  }
}

set corner $::env(CHECK_CORNER)
set worst 0.0
set over 0
foreach item $clock_limits {
  lassign $item clock limit edges
  lassign [clock_tree_pins $clock] pins ends
  if {![llength $pins] || ![dict size $ends]} {
    check_error "no clock tree found for $clock"
  }
  set clock_worst 0.0
  set worst_pin ""
  set end_worst 0.0
  foreach pin $pins {
    set slew 0.0
    foreach edge $edges {
      set edge_slew [get_property $pin slew_max_$edge]
      if {$edge_slew eq "" || ![string is double $edge_slew]} {
        check_error "no slew at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $edge_slew)}]
    }
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[dict exists $ends [get_full_name $pin]]} {
      set end_worst [expr {max($end_worst, $slew)}]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "OVER %s %s %s %s %.0f ps > %.0f ps" $mode $corner $clock [get_full_name $pin] [expr {$slew * 1000}] [expr {$limit * 1000}]]
      }
    }
  }
  puts [format "SLEW %s %s %s %d pins, worst %.0f ps at %s; %d clock pins, worst %.0f ps; limit %.0f ps (%s)" \
    $mode $corner $clock [llength $pins] [expr {$clock_worst * 1000}] $worst_pin [dict size $ends] \
    [expr {$end_worst * 1000}] [expr {$limit * 1000}] $parasitics]
  if {$clock_worst > $worst} {
    set worst $clock_worst
  }
}
puts [format "WORST %s %s %.1f" $mode $corner [expr {$worst * 1000}]]
puts "OVERCOUNT $mode $corner $over"
exit [expr {$over > 0}]
