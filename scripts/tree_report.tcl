source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] tree_sinks.tcl]

if {!$design_is_layout} {
  check_error "the tree report needs the layout (CHECK_DEF), not a netlist"
}
foreach name {REPORT_SDC REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set corner $check_corner
set out $::env(REPORT_OUT)
file mkdir $out

require_file $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

# the clocks of the registers whose pins a tree drives
proc sink_clocks {sinks} {
  set found {}
  foreach {kind pin root chain} $sinks {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $clock_pin is_register_clock]} {
        foreach clock [get_property $clock_pin clocks] {
          lappend found [get_name $clock]
        }
      }
    }
  }
  lsort -unique $found
}

# trees: scan_en from its port, the resets by root, named by their domain
set trees [dict create scan_en [fanout_sinks scan_en]]
set roots [dict create]
foreach {kind pin root chain} [clear_sinks] {
  dict lappend roots $root $kind $pin $root $chain
}
dict for {root sinks} $roots {
  set clocks [sink_clocks $sinks]
  if {![llength $clocks]} {
    check_error "the reset tree of [get_full_name [lindex $root 1]] reaches no clocked register"
  }
  set name reset_[join $clocks _]
  if {[dict exists $trees $name]} {
    append name _[get_full_name [lindex $root 1]]
  }
  dict set trees $name $sinks
}

# Arrivals at a root, early and late, rise and fall, in ns. A port has no
# arrival of its own to read, so it is taken from the first point of a path
# that starts there.
proc root_arrivals {root} {
  lassign $root type object
  set arrivals [dict create]
  foreach edge {rise fall} {
    foreach delay {min max} {
      if {$type eq "port"} {
        set path_end [lindex [find_timing_paths -path_delay $delay -${edge}_from $object] 0]
        if {$path_end eq ""} {
          check_error "no timed path from port [get_full_name $object]"
        }
        set value [expr {[[lindex [get_property $path_end points] 0] arrival] * 1e9}]
      } else {
        set value [get_property $object arrival_${delay}_${edge}]
      }
      if {![string is double -strict $value]} {
        check_error "unread arrival ($delay $edge) at the root [get_full_name $object]"
      }
      dict set arrivals $edge $delay $value
    }
  }
  return $arrivals
}

proc net_fanout {net} {
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Each sink takes its rising edge (a reset's release, the start of shift)
# midway between early and late, so that the derates cancel, less the
# matching edge at the root.
set records [dict create]
set root_names [dict create]
set fanouts [dict create]
dict for {tree sinks} $trees {
  set root [lindex $sinks 2]
  set root_times [root_arrivals $root]
  foreach {kind pin root chain} $sinks {
    set inverters 0
    set inputs [list $pin]
    foreach inst $chain {
      incr inverters [is_inverter $inst]
      lappend inputs [get_pins -of_objects $inst -filter "direction == input"]
    }
    set nets {}
    foreach input $inputs {
      set net [get_nets -of_objects $input]
      set name [get_full_name $net]
      if {![dict exists $fanouts $name]} {
        dict set fanouts $name [net_fanout $net]
      }
      lappend nets $name
    }
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        check_error "unread $property at [get_full_name $pin]"
      }
      lappend values $value
    }
    lassign $values early late slew
    set root_edge [expr {$inverters % 2 ? "fall" : "rise"}]
    set start [expr {([dict get $root_times $root_edge min] + [dict get $root_times $root_edge max]) / 2}]
    set delay [expr {($early + $late) / 2 - $start}]
    set repeaters [lmap inst $chain {list [get_full_name $inst] [is_inverter $inst]}]
    dict lappend records $tree [list $kind [get_full_name $pin] [llength $chain] $delay $slew $repeaters $nets]
  }
  dict set root_names $tree [get_full_name [lindex $root 1]]
}

set listing [open $out/sinks_$corner.txt w]
dict for {tree items} $records {
  foreach item $items {
    lassign $item kind pin levels delay slew
    puts $listing [format "%s %s %s %d %.4f %.4f" $tree $kind $pin $levels $delay $slew]
  }
}
close $listing

proc summary {items} {
  set repeaters [dict create]
  set nets [dict create]
  foreach item $items {
    foreach repeater [lindex $item 5] {
      dict set repeaters {*}$repeater
    }
    foreach net [lindex $item 6] {
      dict set nets $net 1
    }
  }
  set inverters [llength [lsearch -all -exact [dict values $repeaters] 1]]
  set buffers [expr {[dict size $repeaters] - $inverters}]
  set fanout [tcl::mathfunc::max {*}[lmap net [dict keys $nets] {dict get $::fanouts $net}]]
  set levels [lmap item $items {lindex $item 2}]
  set delays [lmap item $items {lindex $item 3}]
  set lowest [tcl::mathfunc::min {*}$delays]
  set highest [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set slew [tcl::mathfunc::max {*}[lmap item $items {lindex $item 4}]]
  list [llength $items] $buffers $inverters [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $fanout \
    $lowest $mean $highest [expr {$highest - $lowest}] $slew
}

set table [open $out/trees_$corner.txt w]
set title [format "%-13s %-7s %-6s %6s %5s %4s %5s %5s %6s %7s %7s %7s %7s %6s" tree corner kind sinks buf inv \
  lvmin lvmax fanout min mean max skew slew]
puts $title
puts $table $title
dict for {tree items} $records {
  set kinds [lsort -unique [lmap item $items {lindex $item 0}]]
  foreach kind [concat all $kinds] {
    set members [expr {$kind eq "all" ? $items : [lsearch -all -inline -exact -index 0 $items $kind]}]
    set line [format "%-13s %-7s %-6s %6d %5d %4d %5d %5d %6d %7.3f %7.3f %7.3f %7.3f %6.3f" $tree $corner $kind \
      {*}[summary $members]]
    puts $line
    puts $table $line
  }
  set latest [lindex [lsort -real -index 3 $items] end]
  set line [format "%-13s %-7s root %s, latest sink %s at %.3f ns through %d repeaters" $tree $corner [dict get $root_names $tree] \
    [lindex $latest 1] [lindex $latest 3] [lindex $latest 2]]
  puts $line
  puts $table $line
}
close $table
