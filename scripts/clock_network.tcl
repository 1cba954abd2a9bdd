# usage: CHECK_DEF=LAYOUT CHECK_CORNER=CORNER REPORT_SDC=SDC REPORT_SPEF=SPEF REPORT_OUT=DIR openroad scripts/clock_network.tcl,
# once for each corner, then CLOCK_NETWORK_TABLES=FILE REPORT_OUT=DIR openroad scripts/clock_network.tcl
proc check_error {text} {
  puts "ERROR $text"
  exit 2
}

# tables from the three corner files
if {[info exists ::env(CLOCK_NETWORK_TABLES)]} {
  if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    check_error "REPORT_OUT is not set"
  }
  set corners {slow typical fast}
  foreach corner $corners {
    set path [file join $::env(REPORT_OUT) $corner.txt]
    if {![file readable $path] || [file size $path] == 0} {
      check_error "cannot read '$path'"
    }
    set channel [open $path]
    set lines($corner) [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines($corner) end] ne "end $corner"} {
      check_error "$path is incomplete"
    }
    foreach line $lines($corner) {
      set fields [regexp -all -inline {\S+} $line]
      switch [lindex $fields 0] {
        gate {
          lassign $fields - name clock unit x y arrival setup hold starts start_x start_y distance worst_start worst_distance \
            registers memories gates insertion_min insertion_mean insertion_max
          set gate($corner,$name) [dict create clock $clock unit $unit x $x y $y arrival $arrival setup $setup hold $hold \
            starts $starts start_x $start_x start_y $start_y distance $distance worst_start $worst_start \
            worst_distance $worst_distance registers $registers memories $memories gates $gates \
            insertion [list $insertion_min $insertion_mean $insertion_max]]
          if {$corner eq "slow"} {
            lappend gate_names $name
          }
        }
        cells - wire - ungated - cluster - flops {
          lappend records($corner,[lindex $fields 0]) [lrange $fields 1 end]
        }
      }
    }
  }
  foreach name $gate_names {
    foreach corner {typical fast} {
      if {![info exists gate($corner,$name)]} {
        check_error "$name is missing at the $corner corner"
      }
    }
  }

  set table [open $::env(CLOCK_NETWORK_TABLES) w]
  puts $table "Clock network of [lindex [lsearch -inline -index 0 [lmap line $lines(slow) {regexp -all -inline {\S+} $line}] layout] 1],\
    mode func, propagated clocks"
  puts $table ""

  # unit gates
  puts $table "Unit clock gates: position of the cell centre in um, clock arrival at CLK in ns (rise, mean of early and\
    late),\nsetup slack of the enable at the slow corner and hold slack at the fast corner in ns"
  puts $table ""
  puts $table [format "%-36s %-7s %-13s %8s %8s  %7s %7s %7s  %7s %7s" gate clock unit x y slow typical fast setup hold]
  foreach name $gate_names {
    set row $gate(slow,$name)
    puts $table [format "%-36s %-7s %-13s %8.1f %8.1f  %7.3f %7.3f %7.3f  %+7.3f %+7.3f" $name [dict get $row clock] \
      [dict get $row unit] [dict get $row x] [dict get $row y] [dict get $row arrival] \
      [dict get $gate(typical,$name) arrival] [dict get $gate(fast,$name) arrival] [dict get $row setup] \
      [dict get $gate(fast,$name) hold]]
  }
  puts $table ""
  puts $table "Enable cone and fan-out of each unit gate: start points of the enable cone, their centroid and its\
    distance\nfrom the gate (Manhattan, um), the distance of the worst setup path's start point, the registers, memories\
    and\nfurther gates behind the gate, and the insertion delay from its CLK pin to those registers at the slow corner (ns)"
  puts $table ""
  puts $table [format "%-13s %6s %8s %8s %8s %8s  %9s %8s %5s  %6s %6s %6s" unit starts x y distance worst registers \
    memories gates min mean max]
  foreach name $gate_names {
    set row $gate(slow,$name)
    puts $table [format "%-13s %6d %8.1f %8.1f %8.1f %8.1f  %9d %8d %5d  %6.3f %6.3f %6.3f" [dict get $row unit] \
      [dict get $row starts] [dict get $row start_x] [dict get $row start_y] [dict get $row distance] \
      [dict get $row worst_distance] [dict get $row registers] [dict get $row memories] [dict get $row gates] \
      {*}[dict get $row insertion]]
  }
  puts $table ""
  puts $table "Worst enable path start points at the slow corner"
  puts $table ""
  foreach name $gate_names {
    puts $table [format "%-13s %s" [dict get $gate(slow,$name) unit] [dict get $gate(slow,$name) worst_start]]
  }

  # trunk and gated tree
  puts $table ""
  puts $table "Clock buffers and inverters by master: the ungated trunk from the clock port to the unit gates and the\
    ungated\nflops, and the gated tree behind every gate. Wire length is the routed centre-line length of the nets in um,\
    read\nfrom the layout's wires with odb's dbWireDecoder."
  puts $table ""
  puts $table [format "%-7s %-7s %-18s %6s" clock part master cells]
  foreach record $records(slow,cells) {
    puts $table [format "%-7s %-7s %-18s %6d" {*}$record]
  }
  puts $table ""
  puts $table [format "%-7s %-7s %6s %10s" clock part nets "wire um"]
  foreach record $records(slow,wire) {
    puts $table [format "%-7s %-7s %6d %10.1f" {*}$record]
  }
  puts $table ""
  set ungated [lsort -index 1 $records(slow,ungated)]
  foreach clock [lsort -unique [lmap record $ungated {lindex $record 0}]] {
    set flops [lmap record [lsearch -all -inline -index 0 $ungated $clock] {lindex $record 1}]
    puts $table "[llength $flops] ungated flops on $clock:"
    foreach flop $flops {
      puts $table "  $flop"
    }
  }

  # skew clusters
  foreach corner $corners {
    puts $table ""
    puts $table "Clock arrival of the flops by cluster at the $corner corner (ns)"
    puts $table ""
    puts $table [format "%-7s %-44s %6s %7s %7s %7s %7s" clock cluster count min mean max spread]
    foreach record $records($corner,cluster) {
      lassign $record clock cluster count lowest mean highest
      puts $table [format "%-7s %-44s %6d %7.3f %7.3f %7.3f %7.3f" $clock [string map {: " "} $cluster] $count $lowest $mean $highest \
        [expr {$highest - $lowest}]]
    }
    foreach record $records($corner,flops) {
      lassign $record clock count lowest highest earliest latest
      puts $table [format "%-7s %-44s %6d %7.3f %7s %7.3f %7.3f" $clock "all flops" $count $lowest - $highest \
        [expr {$highest - $lowest}]]
      puts $table "        earliest flop in [string map {: " "} $earliest], latest in [string map {: " "} $latest]"
    }
  }
  close $table
  puts "wrote $::env(CLOCK_NETWORK_TABLES)"
  exit 0
}

source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "the clock network report needs the layout (CHECK_DEF), not a netlist"
}
foreach name {REPORT_SDC REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set corner $check_corner
set out $::env(REPORT_OUT)
file mkdir $out
set clock_ports {clk apb_clk}
set gate_cells [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELLS)] ? $::env(SYNTH_CLOCK_GATE_CELLS) : "sg13g2_slgcp_1"}]
set unit_gate_pattern {^u_([A-Za-z0-9_]+)\.u_clock_gate\.u_cell$}
set dbu [$block getDbUnitsPerMicron]

# register clock pins and buffer cells as the timer sees them; spare
# flip-flops apart while their clock pins are tied low, and with the
# registers once a change has joined one to a leaf
array set register_pin {}
set spare_flops 0
set used_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro] || [get_property $inst ref_name] in $gate_cells} continue
  if {[string match spare_* [get_full_name $inst]]} {
    set clock_net [get_nets -of_objects $pin]
    if {[llength $clock_net] == 0 || [string match spare_* [get_full_name $clock_net]]} {
      incr spare_flops
      continue
    }
    incr used_spares
  }
  set register_pin([get_full_name $pin]) $pin
}
if {$spare_flops} {
  puts "spare flip-flops $spare_flops, on no clock, counted apart"
}
if {$used_spares} {
  puts "spare flip-flops on a clock $used_spares, counted with the registers"
}
array set buffer_master {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set buffer_master([get_name $lib_cell]) 1
  }
}

# The walk follows each clock port through buffers and inverters. A clock
# gate's CLK pin ends the trunk, and what lies behind it belongs to the unit
# gate above it.
array set owner {}
array set part_of {}
set flops {}
set memories {}
set gates {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_error "no net on the clock port $port"
  }
  set pending [list [list [$bterm getNet] $port ""]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net clock unit_gate
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set part [expr {$unit_gate eq "" ? "trunk" : "gated"}]
    lappend clock_nets($clock,$part) $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # the timer's names carry no escapes
      set name [string map {\\ ""} [$inst getName]]
      set master [$inst getMaster]
      set pin_name "$name/[[$iterm getMTerm] getName]"
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      if {[$master isBlock]} {
        if {[[$iterm getMTerm] getName] ne "A_CLK"} {
          check_error "$clock reaches the memory pin $pin_name"
        }
        lappend memories [list $name $clock $unit_gate]
      } elseif {[$master getName] in $gate_cells} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          check_error "$clock reaches the enable pin $pin_name"
        }
        if {$unit_gate eq ""} {
          if {![regexp $unit_gate_pattern $name]} {
            check_error "the clock gate $name hangs on the trunk of $clock, outside every unit gate"
          }
          lappend gates [list $name $clock]
          set below $name
        } else {
          lappend nested($unit_gate) $name
          set below $unit_gate
        }
        set owner($name) $unit_gate
        lappend pending [list [[$inst findITerm GCLK] getNet] $clock $below]
      } elseif {[info exists buffer_master([$master getName])]} {
        lappend clock_cells($clock,$part) $inst
        set part_of($name) $part
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $clock $unit_gate]
          }
        }
      } elseif {[info exists register_pin($pin_name)]} {
        lappend flops [list $pin_name $clock $unit_gate]
      } else {
        check_error "$clock reaches $pin_name, which is no buffer, clock gate, register clock pin or memory clock pin"
      }
    }
  }
}

# every unit gate on the trunk, every flop on a clock
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $unit_gate_pattern $name] && [lsearch -exact -index 0 $gates $name] < 0} {
    check_error "$name/CLK is reached from no clock port through buffers alone"
  }
}
if {[llength $flops] != [array size register_pin]} {
  set walked [lmap item $flops {lindex $item 0}]
  foreach pin_name [array names register_pin] {
    if {$pin_name ni $walked} {
      check_error "$pin_name is reached from no clock port through buffers and clock gates"
    }
  }
}
foreach clock $clock_ports {
  if {[lsearch -exact -index 1 $gates $clock] < 0} {
    check_error "$clock reaches no unit gate"
  }
}

# routed length of a net's wire, from the points of its paths
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    check_error "the clock net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($length) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# a start point by name and place: a port's pin or the launching cell
proc start_place {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      check_error "the port $name has no pin in the layout"
    }
    return [list $name {*}[centre [lindex [$bterm getBPins] 0]]]
  }
  set cell [get_cells -of_objects $pin]
  list [get_full_name $cell] {*}[centre [sta::sta_to_db_inst $cell]]
}

# The parasitics go in before the constraints, because the port budgets pick
# their reference register from the clock arrivals when the SDC is read.
require_file $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

# rise arrival, midway between early and late as in the clock insertion report
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    check_error "unread clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the memory whose output a flop captures, through repair buffers and inverters
proc captured_memory {inst} {
  set pin [get_pins -quiet -of_objects $inst -filter "name == D"]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_memory]} {
      return [get_full_name $cell]
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set detail [open $out/$corner.txt w]
puts $detail "layout [file tail $design_source] corner $corner spef [file tail $::env(REPORT_SPEF)]"

# flops by cluster
array set cluster {}
array set behind {}
foreach item $flops {
  lassign $item pin_name clock unit_gate
  set pin $register_pin($pin_name)
  set time [arrival $pin]
  set memory [captured_memory [get_cells -of_objects $pin]]
  if {$memory ne ""} {
    set group "capture $memory"
  } elseif {$unit_gate eq ""} {
    set group "ungated"
  } else {
    set group "other [lindex [regexp -inline $unit_gate_pattern $unit_gate] 1]"
  }
  lappend cluster($clock,$group) [list $pin_name $time]
  if {$unit_gate ne ""} {
    lappend behind($unit_gate) $time
  }
}
foreach item $memories {
  lassign $item name clock unit_gate
  set pin [get_pins $name/A_CLK]
  set key "clock_pin $name"
  lappend cluster($clock,$key) [list $name/A_CLK [arrival $pin]]
}

# unit gates
foreach item $gates {
  lassign $item name clock
  lassign [centre [sta::sta_to_db_inst [get_cells $name]]] x y
  set gate_arrival [arrival [get_pins $name/CLK]]
  set enable [get_pins $name/GATE]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    check_error "the enable of $name is not timed"
  }

  # start points of the enable cone and of its worst path
  set sum_x 0.0
  set sum_y 0.0
  set starts [get_fanin -to $enable -startpoints_only]
  if {![llength $starts]} {
    check_error "the enable of $name has no start point"
  }
  foreach start $starts {
    lassign [start_place $start] - start_x start_y
    set sum_x [expr {$sum_x + $start_x}]
    set sum_y [expr {$sum_y + $start_y}]
  }
  set start_x [expr {$sum_x / [llength $starts]}]
  set start_y [expr {$sum_y / [llength $starts]}]
  set distance [expr {abs($start_x - $x) + abs($start_y - $y)}]
  set path [find_timing_paths -to $enable -path_delay max]
  lassign [start_place [get_property $path startpoint]] worst_name worst_x worst_y
  set worst_distance [expr {abs($worst_x - $x) + abs($worst_y - $y)}]

  set registers [expr {[info exists behind($name)] ? [llength $behind($name)] : 0}]
  set insertion {0 0 0}
  if {$registers} {
    set delays [lmap time $behind($name) {expr {$time - $gate_arrival}}]
    set insertion [list [tcl::mathfunc::min {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / $registers}] \
      [tcl::mathfunc::max {*}$delays]]
  }
  puts $detail [format "gate %s %s %s %.2f %.2f %.4f %.4f %.4f %d %.2f %.2f %.2f %s %.2f %d %d %d %.4f %.4f %.4f" \
    $name $clock [lindex [regexp -inline $unit_gate_pattern $name] 1] $x $y $gate_arrival $setup $hold [llength $starts] \
    $start_x $start_y $distance $worst_name $worst_distance $registers \
    [llength [lsearch -all -exact -index 2 $memories $name]] \
    [expr {[info exists nested($name)] ? [llength $nested($name)] : 0}] {*}$insertion]
}

# trunk and gated tree by master, and their wires
foreach clock $clock_ports {
  foreach part {trunk gated} {
    array unset by_master
    array set by_master {}
    if {[info exists clock_cells($clock,$part)]} {
      foreach inst $clock_cells($clock,$part) {
        incr by_master([[$inst getMaster] getName])
      }
    }
    foreach master [lsort -dictionary [array names by_master]] {
      puts $detail "cells $clock $part $master $by_master($master)"
    }
    set cells [expr {[info exists clock_cells($clock,$part)] ? [llength $clock_cells($clock,$part)] : 0}]
    puts $detail "cells $clock $part all $cells"
    set length 0.0
    set nets [expr {[info exists clock_nets($clock,$part)] ? $clock_nets($clock,$part) : {}}]
    foreach net $nets {
      set length [expr {$length + [wire_length $net]}]
    }
    puts $detail [format "wire %s %s %d %.1f" $clock $part [llength $nets] $length]
  }
}
foreach item [lsort -index 0 $flops] {
  lassign $item pin_name clock unit_gate
  if {$unit_gate eq ""} {
    puts $detail "ungated $clock [file dirname $pin_name]"
  }
}

# Clusters in a fixed order: the memories' capture flops and clock pins, the
# units' other flops, the ungated flops.
foreach clock $clock_ports {
  set keys [lsort -dictionary [lmap key [array names cluster $clock,*] {string range $key [string length $clock,] end}]]
  set ordered {}
  foreach memory [lsort -unique [lmap key $keys {lindex $key 1}]] {
    foreach kind {capture clock_pin} {
      if {"$kind $memory" in $keys} {
        lappend ordered "$kind $memory"
      }
    }
  }
  foreach key $keys {
    if {[lindex $key 0] eq "other"} {
      lappend ordered $key
    }
  }
  if {"ungated" in $keys} {
    lappend ordered ungated
  }
  set all_flops {}
  foreach key $ordered {
    set times [lmap member $cluster($clock,$key) {lindex $member 1}]
    puts $detail [format "cluster %s %s %d %.6f %.6f %.6f" $clock [string map {" " :} $key] [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    if {[lindex $key 0] ne "clock_pin"} {
      foreach member $cluster($clock,$key) {
        lappend all_flops [list {*}$member $key]
      }
    }
  }
  if {![llength $all_flops]} {
    check_error "$clock reaches no flop"
  }
  set ranked [lsort -real -index 1 $all_flops]
  puts $detail [format "flops %s %d %.6f %.6f %s %s" $clock [llength $ranked] [lindex $ranked 0 1] [lindex $ranked end 1] \
    [string map {" " :} [lindex $ranked 0 2]] [string map {" " :} [lindex $ranked end 2]]]
  puts [format "%s %s: %d flops from %.3f to %.3f ns, %d unit gates" $clock $corner [llength $ranked] [lindex $ranked 0 1] \
    [lindex $ranked end 1] [llength [lsearch -all -exact -index 1 $gates $clock]]]
}
puts $detail "end $corner"
close $detail
