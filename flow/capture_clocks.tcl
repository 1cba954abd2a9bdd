# Memory clocks, balanced with their capture registers.
#
# Each memory's read data goes straight into capture registers behind a clock
# gate of their own, which the tree builder clocks up to half a nanosecond
# before the memory. The read path loses that time, since the memory's
# clock-to-output does not scale with the period. On the routed extraction,
# each memory clock pin that lies later than the mean of its capture registers
# moves up its own clock path, onto the net whose driver switches nearest that
# mean less an allowance for the new wire. No cell is added, and a tree buffer
# left without a load is removed.

proc is_buffer_inst {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the nets on the clock path from the first driver that is not a buffer (the
# unit's gate) down to a pin, root first
proc clock_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set nets [linsert $nets 0 $net]
    set inst [$driver getInst]
    if {![is_buffer_inst $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# the late rising arrival at a pin, which is the slow corner's, in ns
proc late_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "unread clock arrival at $name"
  }
  return $value
}

# the clock pins of the registers behind a gate, through the tree's buffers
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer_inst $inst]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_memory_clocks {} {
  set block [ord::get_db_block]
  set allowance $::env(MEMORY_CLOCK_WIRE_ALLOWANCE)
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }
  set moves {}
  set planned {}
  foreach inst $memories {
    set memory [$inst getName]
    set prefix [string range $memory 0 [string last . $memory]]
    set gate [$block findInst "${prefix}u_capture_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "memory $memory has no capture gate ${prefix}u_capture_gate.u_cell"
    }
    set memory_clock [$inst findITerm A_CLK]
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      error "capture gate [$gate getName] clocks no register"
    }
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [late_arrival $iterm]}]
    }
    set capture [expr {$sum / [llength $sinks]}]
    set arrival [late_arrival $memory_clock]
    set line [format "memory clock %s: %.3f ns, its %d capture registers %.3f ns on average" \
        $memory $arrival [llength $sinks] $capture]
    # the net on the memory's clock path whose driver switches nearest the
    # capture registers' mean, less the allowance
    set want [expr {$capture - $allowance}]
    set best ""
    set best_miss [expr {abs($arrival - $capture)}]
    foreach net [clock_path_nets $memory_clock] {
      if {$net eq [$memory_clock getNet]} continue
      set added [expr {[dict exists $planned $net] ? [dict get $planned $net] : 0}]
      if {[net_loads $net] + $added >= $::env(CTS_CLUSTER_SIZE)} continue
      set driver [net_driver $net]
      set switch [late_arrival $driver]
      set miss [expr {abs($switch - $want)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
        set best_switch $switch
      }
    }
    if {$best eq ""} {
      puts "$line; the pin stays"
      continue
    }
    lappend moves $memory_clock $best
    dict incr planned $best
    puts [format "%s; the pin moves to %s, whose driver switches at %.3f ns" $line [$best getName] $best_switch]
  }
  # the moves are made once every arrival is read, so that no reading sees
  # another memory's move
  foreach {memory_clock net} $moves {
    set old_net [$memory_clock getNet]
    $memory_clock disconnect
    $memory_clock connect $net
    remove_unloaded_clock_buffers $old_net
  }
  puts "memory clocks: [expr {[llength $moves] / 2}] pins moved"
}

# a clock net left without loads, and the buffers that then drive nothing,
# up to the first net that still has a load
proc remove_unloaded_clock_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![is_buffer_inst $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "  removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
