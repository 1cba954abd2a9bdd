source [file join [file dirname [info script]] read_design.tcl]

set gate_cells [expr {[info exists ::env(CLOCK_GATE_CELLS)] ? $::env(CLOCK_GATE_CELLS) : "sg13g2_slgcp_1 sg13g2_lgcp_1"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk apb_clk"}]
set least_pct [expr {[info exists ::env(GATED_LEAST_PCT)] ? $::env(GATED_LEAST_PCT) : 90.0}]

proc input_pin {inst name} {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return {}
}

# what drives a clock pin, walked back through buffers, inverters and clock
# gates: {gated port ""} when a clock port is reached, else {0 "" CELL} for
# the cell that stopped the walk
proc clock_source {pin} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list 0 "" unconnected]
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [list $gated [get_name $port] ""]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return [list 0 "" "[llength $driver] drivers"]
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_name $cell] in $::gate_cells} {
      set gated 1
      set pin [input_pin $inst CLK]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set pin [get_pins -of_objects $inst -filter "direction==input"]
    } else {
      return [list 0 "" [get_name $cell]]
    }
    if {[llength $pin] != 1} {
      return [list 0 "" [get_name $cell]]
    }
  }
  return [list 0 "" "a loop"]
}

# flip-flops, without memories and clock gates; spare flip-flops apart while
# their clock pins are on their groups' tie nets, and with the function's once
# a change has taken them
set flops {}
set spares 0
set used_spares 0
foreach inst [all_registers -edge_triggered -cells] {
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_memory] || [get_name $cell] in $gate_cells} continue
  if {[string match spare_* [get_full_name $inst]]} {
    set clock_net [get_nets -of_objects [get_pins -of_objects $inst -filter "is_register_clock==1"]]
    if {[llength $clock_net] == 0 || [string match spare_* [get_full_name $clock_net]]} {
      incr spares
      continue
    }
    incr used_spares
  }
  lappend flops $inst
}
if {[llength $flops] == 0} {
  check_error "no flip-flops found in $design_source"
}

# walk back from each clock pin
set gated_count 0
set ungated {}
set stray {}
foreach inst $flops {
  set clock_pins [get_pins -of_objects $inst -filter "is_register_clock==1"]
  if {[llength $clock_pins] != 1} {
    check_error "[get_full_name $inst] has [llength $clock_pins] register clock pins"
  }
  lassign [clock_source [lindex $clock_pins 0]] gated port stop
  if {$port ne "" && $port ni $clock_ports} {
    set stop "port $port"
    set port ""
  }
  if {$port eq ""} {
    lappend stray [list [get_full_name $inst] $stop]
  } elseif {$gated} {
    incr gated_count
  } else {
    set name [get_full_name $inst]
    dict lappend ungated [lindex [split $name ./] 0] $name
  }
}

# report
if {$spares} {
  puts "spare flip-flops $spares, counted apart: their clock pins are tied low until a change joins one to a gated leaf"
}
if {$used_spares} {
  puts "spare flip-flops on a clock $used_spares, counted with the function's"
}
set total [llength $flops]
set gated_pct [expr {100.0 * $gated_count / $total}]
puts [format "flip-flops %d, behind a clock gate %d, on a free clock %d, from no clock port %d" \
  $total $gated_count [expr {$total - $gated_count - [llength $stray]}] [llength $stray]]
if {[dict size $ungated]} {
  puts "flip-flops on a free clock, by module prefix:"
  foreach prefix [lsort [dict keys $ungated]] {
    set names [lmap name [lsort -dictionary [dict get $ungated $prefix]] {
      string range $name [string length $prefix]+1 end
    }]
    puts [format "  %-24s %5d  %s%s" $prefix [llength $names] [join [lrange $names 0 7] " "] \
      [expr {[llength $names] > 8 ? " ..." : ""}]]
  }
}
foreach item [lrange $stray 0 19] {
  lassign $item name stop
  puts "  no clock port behind $name (walk stopped at $stop)"
}
puts [format "FIGURE clock_gated_pct %.2f" $gated_pct]
if {$gated_pct < $least_pct} {
  puts [format "FAIL clock gating: %.2f%% of flip-flops behind a clock gate, under %.0f%%" $gated_pct $least_pct]
  exit 1
}
puts [format "PASS clock gating: %.2f%% of flip-flops behind a clock gate, at least %.0f%%" $gated_pct $least_pct]
