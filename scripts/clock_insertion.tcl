source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "clock insertion needs the layout (CHECK_DEF), not a netlist"
}
foreach name {REPORT_SDC REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set corner $check_corner
set out $::env(REPORT_OUT)
file mkdir $out
set clock_names [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : "clk apb_clk"}]
set gate_cells [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELLS)] ? $::env(SYNTH_CLOCK_GATE_CELLS) : "sg13g2_slgcp_1"}]

# The parasitics go in before the constraints, because the port budgets pick
# their reference register from the clock arrivals when the SDC is read.
require_file $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

# the capture flops that a memory output drives, directly or through the
# buffers and inverter pairs that repair put in
proc is_capture {inst} {
  set pin [get_pins -quiet -of_objects $inst -filter "name == D"]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_memory]} {
      return 1
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

# sinks: flop clock pins (memory capture flops apart), clock gate clock pins,
# memory clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} continue
  if {[get_property $inst ref_name] in $gate_cells} continue
  lappend sinks [expr {[is_capture $inst] ? "capture" : "other"}] $pin
}
foreach inst [get_cells -quiet -filter "is_memory"] {
  set pin [get_pins -quiet -of_objects $inst -filter "name == A_CLK"]
  if {$pin eq ""} {
    check_error "memory [get_full_name $inst] has no A_CLK pin"
  }
  lappend sinks memories $pin
}
foreach cell $gate_cells {
  foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
    set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {$pin eq ""} {
      check_error "clock gate [get_full_name $inst] has no CLK pin"
    }
    lappend sinks gates $pin
  }
}

# Each sink takes the rising edge midway between its early and late arrival,
# so that the derates cancel as they do in the budget reference. A rising
# arrival later than the falling one means that the clock reaches the pin
# inverted, where no rising insertion delay can be read.
set arrivals {}
set unclocked {}
foreach {group pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    check_error "[get_full_name $pin] is reached by [join $clocks { and }], whose arrivals cannot be told apart"
  }
  set values {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      check_error "unread arrival ($property) at [get_full_name $pin]"
    }
    lappend values $value
  }
  lassign $values early late early_fall late_fall
  if {$late > $early_fall} {
    check_error "[lindex $clocks 0] reaches [get_full_name $pin] inverted"
  }
  dict lappend arrivals [lindex $clocks 0] [list $group [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
}

set listing [open $out/sinks_$corner.txt w]
dict for {clock items} $arrivals {
  foreach item $items {
    puts $listing [format "%s %s %s %.4f %.4f %.4f" $clock {*}$item]
  }
}
close $listing

proc summary {items} {
  set times [lmap item $items {lindex $item 4}]
  set lowest [tcl::mathfunc::min {*}$times]
  set highest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $lowest $mean $highest [expr {$highest - $lowest}]
}

set table [open $out/clocks_$corner.txt w]
set title [format "%-7s %-7s %-8s %6s %7s %7s %7s %7s" clock corner group sinks min mean max skew]
puts $title
puts $table $title
foreach clock $clock_names {
  if {[get_clocks -quiet $clock] eq ""} {
    check_error "the constraints define no clock $clock"
  }
  if {![dict exists $arrivals $clock]} {
    check_error "$clock reaches no sink"
  }
  set items [dict get $arrivals $clock]
  set flops [concat [lsearch -all -inline -exact -index 0 $items capture] [lsearch -all -inline -exact -index 0 $items other]]
  if {![llength $flops]} {
    check_error "$clock reaches no flop"
  }
  foreach group {all flops capture other gates memories} {
    switch $group {
      all {set members $items}
      flops {set members $flops}
      default {set members [lsearch -all -inline -exact -index 0 $items $group]}
    }
    if {![llength $members]} {
      set line [format "%-7s %-7s %-8s %6d %7s %7s %7s %7s" $clock $corner $group 0 - - - -]
    } else {
      set line [format "%-7s %-7s %-8s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $group {*}[summary $members]]
    }
    puts $line
    puts $table $line
  }

  # with the derates: earliest early arrival against latest late arrival
  set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
  set line [format "%-7s %-7s derated  early min %.3f, late max %.3f, spread %.3f ns" $clock $corner \
    $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  puts $table $line

  set ranked [lsort -real -index 4 $flops]
  set line [format "%-7s %-7s flops    earliest %s at %.3f, latest %s at %.3f ns" $clock $corner \
    [lindex $ranked 0 1] [lindex $ranked 0 4] [lindex $ranked end 1] [lindex $ranked end 4]]
  puts $line
  puts $table $line

  # the port budgets' reference, as the constraints chose it
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    check_error "the constraints found no budget reference for $clock"
  }
  set reference_name [get_full_name [dict get $words -reference_pin]]
  set found [lsearch -inline -exact -index 1 $ranked $reference_name]
  if {$found eq ""} {
    check_error "the budget reference $reference_name of $clock is none of its flops"
  }
  set line [format "%-7s %-7s budgets  mean %.3f ns at the flops (%.3f ns by the constraints), reference %s at %.3f ns" \
    $clock $corner [lindex [summary $flops] 2] [mean_clock_arrival $clock] $reference_name [lindex $found 4]]
  puts $line
  puts $table $line
}

if {[llength $unclocked]} {
  set line "note: [llength $unclocked] sinks carry no clock in this mode, first [lindex $unclocked 0]"
  puts $line
  puts $table $line
}
close $table
