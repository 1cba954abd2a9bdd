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
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string first "\\\[" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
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
# and inverters
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer_inst $inst]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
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

# Capture registers and memories, balanced with the other flip-flops while the
# tree is built (CAPTURE_BALANCE). The tree builder clocks some capture
# registers early and others late, since their gates stand in the channels.
# Each capture gate whose registers lie early on average gets buffers in
# front of its clock pin, one at a time, and one whose registers lie late
# moves up its own clock path. Each memory clock pin then follows the mean of
# its capture registers in the same way. Arrivals are the slow corner's, on
# the parasitics of the placement.
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc other_flop_clocks {} {
  set captured {}
  foreach gate [capture_gates] {
    foreach iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
      dict set captured $iterm 1
    }
  }
  set clocks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {![dict exists $captured $iterm]} {
      lappend clocks $iterm
    }
  }
  return $clocks
}

proc capture_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set memory [$inst getName]
    set prefix [string range $memory 0 [string last . $memory]]
    set gate [[ord::get_db_block] findInst "${prefix}u_capture_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "memory $memory has no capture gate ${prefix}u_capture_gate.u_cell"
    }
    lappend gates $gate
  }
  return $gates
}

# a buffer of the tree's own kind in front of a clock pin
proc delay_clock_pin {iterm index} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set master [[ord::get_db] findMaster $::env(CAPTURE_DELAY_BUFFER)]
  set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
  set net [odb::dbNet_create $block clknet_balance_$index]
  $net setSigType CLOCK
  set old_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  if {[[$inst getMaster] isBlock] && [info procs pin_buffer_location] ne ""} {
    lassign [pin_buffer_location $iterm] x y
  } else {
    lassign [$iterm getAvgXY] found x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# moves a clock pin up its path onto the net whose driver switches nearest
# the wanted arrival; returns 0 where no net is nearer than the pin's own
proc advance_clock_pin {iterm want} {
  set arrival [late_arrival $iterm]
  set best ""
  set best_miss [expr {abs($arrival - $want)}]
  foreach net [clock_path_nets $iterm] {
    if {$net eq [$iterm getNet] || [net_loads $net] >= $::env(CTS_CLUSTER_SIZE)} continue
    set miss [expr {abs([late_arrival [net_driver $net]] - $want)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    return 0
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  remove_unloaded_clock_buffers $old_net
  return 1
}

# one clock pin against a target, by buffers or by moving up
proc balance_pin {iterm sinks target tolerance label} {
  set mean [mean_arrival $sinks]
  set start $mean
  set steps 0
  while {$mean < $target - $tolerance && $steps < $::env(CAPTURE_MAX_BUFFERS)} {
    incr ::capture_buffers
    delay_clock_pin $iterm $::capture_buffers
    estimate_parasitics -placement
    set mean [mean_arrival $sinks]
    incr steps
  }
  if {$mean > $target + $tolerance} {
    set pin_arrival [late_arrival $iterm]
    if {[advance_clock_pin $iterm [expr {$pin_arrival - ($mean - $target)}]]} {
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
      set steps "moved up"
    }
  }
  puts [format "balance %s: %.3f ns against %.3f, now %.3f ns (%s)" $label $start $target $mean $steps]
  return $mean
}

proc balance_capture_clocks {} {
  set ::capture_buffers 0
  set tolerance $::env(CAPTURE_TOLERANCE)
  estimate_parasitics -placement
  set target [mean_arrival [other_flop_clocks]]
  foreach gate [capture_gates] {
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set capture [balance_pin [$gate findITerm CLK] $sinks $target $tolerance "[$gate getName] registers"]
    set prefix [string range [$gate getName] 0 [string last u_capture_gate [$gate getName]]-1]
    set memory [[ord::get_db_block] findInst "${prefix}u_macro"]
    set pin [$memory findITerm A_CLK]
    balance_pin $pin [list $pin] $capture $tolerance "[$memory getName] clock"
  }
  puts "capture clocks: $::capture_buffers buffers added"
}

# On the routed extraction the capture registers' mean is read again, and
# each capture gate's chain of balance buffers is shortened or lengthened by
# as many buffers as the gap holds of one buffer's routed delay
# (CAPTURE_BUFFER_DELAY). Each memory clock pin gets buffers in the same way
# where it lies early. The tree stage's placement estimate and the global
# routes both misjudge the channels' clock wires by 0.2 to 0.5 ns.
proc balance_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc remove_balance_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trim_count {iterm mean target} {
  set count [expr {round(($target - $mean) / $::env(CAPTURE_BUFFER_DELAY))}]
  set chain [llength [balance_chain $iterm]]
  if {abs($mean - $target) <= $::env(CAPTURE_TOLERANCE)} {
    return 0
  }
  if {$count < 0} {
    return [expr {max($count, -$chain)}]
  }
  expr {min($count, $::env(CAPTURE_MAX_BUFFERS) - $chain)}
}

# the net up a late pin's own clock path whose driver switches nearest the
# wanted arrival and stands within CAPTURE_MOVE_REACH of the pin, so that the
# move adds no long wire to a net that others share
proc nearby_earlier_net {iterm want} {
  set best ""
  set best_miss [expr {abs([late_arrival $iterm] - $want)}]
  lassign [$iterm getAvgXY] found x y
  set reach [expr {$::env(CAPTURE_MOVE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach net [clock_path_nets $iterm] {
    if {$net eq [$iterm getNet] || [net_loads $net] >= $::env(CTS_CLUSTER_SIZE)} continue
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set miss [expr {abs([late_arrival [net_driver $net]] - $want)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  return $best
}

# the plan, read on the sign-off timer's arrivals: one line a clock pin with
# the buffers that it gains (or loses, if negative), or the net that it moves
# to where it lies late with no buffer to lose. A memory clock pin follows
# the planned mean of its capture registers only where it lies further from
# it than CAPTURE_PIN_TOLERANCE, since each buffer there costs the memory
# inputs' hold.
proc write_capture_plan {path} {
  set target [mean_arrival [other_flop_clocks]]
  set file [open $path w]
  puts $file [format "# other flip-flops' mean %.3f ns" $target]
  foreach gate [capture_gates] {
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set prefix [string range [$gate getName] 0 [string last u_capture_gate [$gate getName]]-1]
    set pin [[[ord::get_db_block] findInst "${prefix}u_macro"] findITerm A_CLK]
    set capture [mean_arrival $sinks]
    set gate_count [trim_count [$gate findITerm CLK] $capture $target]
    set planned [expr {$capture + $gate_count * $::env(CAPTURE_BUFFER_DELAY)}]
    foreach {iterm mean aim} [list [$gate findITerm CLK] $capture $target $pin [late_arrival $pin] $planned] {
      set count [trim_count $iterm $mean $aim]
      if {$iterm eq $pin && abs($mean - $aim) <= $::env(CAPTURE_PIN_TOLERANCE)} {
        set count 0
      }
      set line [format "%s %s %+d" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
      set late [expr {$mean - $aim - max(0, -$count) * $::env(CAPTURE_BUFFER_DELAY)}]
      if {$late > $::env(CAPTURE_TOLERANCE) && !($iterm eq $pin && $late <= $::env(CAPTURE_PIN_TOLERANCE))} {
        set net [nearby_earlier_net $iterm [expr {[late_arrival $iterm] - $late}]]
        if {$net ne ""} {
          set line [format "%s %s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        }
      }
      puts $file [format "%-60s # %.3f ns, %d balance buffers" $line $mean [llength [balance_chain $iterm]]]
      puts "capture plan: $line, [format %.3f $mean] ns against [format %.3f $aim]"
    }
  }
  # a register far later than the rest: the weakest buffer on its clock path
  # that drives a long wire is sized up
  foreach iterm [other_flop_clocks] {
    set arrival [late_arrival $iterm]
    if {$arrival <= $target + $::env(CLOCK_OUTLIER_LATE)} continue
    set weakest ""
    foreach net [clock_path_nets $iterm] {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer_inst [$driver getInst]]} continue
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] < $::env(CLOCK_OUTLIER_WIRE) * [[ord::get_db_block] getDbUnitsPerMicron]} continue
      set size [lindex [split [[[$driver getInst] getMaster] getName] _] end]
      if {$weakest eq "" || $size < [lindex $weakest 1]} {
        set weakest [list [$driver getInst] $size]
      }
    }
    set line [format "%s %s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$weakest eq "" ? "+0" : "size:[[lindex $weakest 0] getName]"}]]
    puts $file [format "%-60s # %.3f ns" $line $arrival]
    puts "capture plan: $line, [format %.3f $arrival] ns against [format %.3f $target]"
  }
  close $file
}

proc apply_capture_plan {path} {
  set ::capture_buffers 0
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 3} {
      error "capture plan: cannot read '$line'"
    }
    lassign $line name pin count
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "capture plan: no pin $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {[string match size:* $count]} {
      set buffer [[ord::get_db_block] findInst [string range $count 5 end]]
      if {$buffer eq "NULL"} {
        error "capture plan: no buffer $count for $name/$pin"
      }
      set master [[$buffer getMaster] getName]
      if {$master ne $::env(CLOCK_OUTLIER_BUFFER)} {
        $buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_OUTLIER_BUFFER)]
        puts "capture plan: [$buffer getName] from $master to $::env(CLOCK_OUTLIER_BUFFER) for $name/$pin"
      }
      continue
    }
    if {![string is integer -strict $count]} {
      set net [[ord::get_db_block] findNet $count]
      if {$net eq "NULL"} {
        error "capture plan: no net $count for $name/$pin"
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      remove_unloaded_clock_buffers $old_net
      puts "capture plan: $name/$pin moves to $count"
      continue
    }
    if {$count < 0} {
      foreach buffer [lrange [balance_chain $iterm] 0 [expr {-$count - 1}]] {
        remove_balance_buffer $buffer
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      incr ::capture_buffers
      delay_clock_pin $iterm trim_$::capture_buffers
    }
    puts "capture plan: $name/$pin $count"
  }
}
