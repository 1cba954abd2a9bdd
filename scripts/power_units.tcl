# Synthesis names the registers and clock gates of a unit after it
# (u_moment_unit.), but leaves most logic cells and every repair buffer of the
# layout without a prefix. Such a cell is given the unit of the nearest named
# cell whose inputs it drives, searched backwards level by level, else the
# unit of the nearest named cell that drives it, else top_level. A clock
# buffer after a unit's clock gate belongs to that unit, and the tree between
# the clock ports and the gates is clock_tree.

set gate_cells [expr {[info exists ::env(CLOCK_GATE_CELLS)] ? $::env(CLOCK_GATE_CELLS) : "sg13g2_slgcp_1 sg13g2_lgcp_1"}]

# cells with signal pins, the driver of each net, the clock buffers
array set net_driver {}
array set clock_buffer {}
array set instance {}
set signal_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set signal 1
    } elseif {[$iterm isOutputSignal]} {
      set signal 1
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set net_driver([$net getName]) $name
      if {[$net getSigType] eq "CLOCK" && [[$inst getMaster] getName] ni $gate_cells} {
        set clock_buffer($name) 1
      }
    }
  }
  if {$signal} {
    set instance($name) $inst
    lappend signal_cells $inst
  }
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists ::net_driver([$net getName])]} {
      lappend drivers $::net_driver([$net getName])
    }
  }
  return $drivers
}

# what a clock buffer buffers: a clock gate, another cell, or "" for a port
array set clock_source {}
foreach name [array names clock_buffer] {
  set path {}
  set source $name
  while {[info exists clock_buffer($source)] && ![info exists clock_source($source)] && [llength $path] < 1000} {
    lappend path $source
    set source [lindex [input_drivers $instance($source)] 0]
  }
  if {[info exists clock_source($source)]} {
    set source $clock_source($source)
  }
  foreach buffer $path {
    set clock_source($buffer) $source
  }
}

# named cells
array set unit_of {}
set level {}
foreach inst $signal_cells {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    set unit_of([$inst getName]) $unit
    lappend level $inst
  }
}
set named [llength $level]

# Backwards through the fan-in. A clock buffer is passed through to the cell
# that it buffers, so that a clock gate without a prefix joins its registers.
set by_fanout 0
while {[llength $level]} {
  set next {}
  foreach inst $level {
    set unit $unit_of([$inst getName])
    foreach driver [input_drivers $inst] {
      if {[info exists clock_buffer($driver)]} {
        set driver $clock_source($driver)
      }
      if {$driver eq "" || [info exists unit_of($driver)]} continue
      set unit_of($driver) $unit
      lappend next $instance($driver)
      incr by_fanout
    }
  }
  set level $next
}

# forwards from every cell with a unit to the loads still without one
set level {}
foreach inst $signal_cells {
  if {[info exists unit_of([$inst getName])]} {
    lappend level $inst
  }
}
set by_fanin 0
while {[llength $level]} {
  set next {}
  foreach inst $level {
    set unit $unit_of([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {![$load isInputSignal] || [info exists unit_of($name)] || [info exists clock_buffer($name)]} continue
        set unit_of($name) $unit
        lappend next $instance($name)
        incr by_fanin
      }
    }
  }
  set level $next
}

# the clock tree, split at the clock gates
set top_level 0
foreach inst $signal_cells {
  set name [$inst getName]
  if {[info exists clock_buffer($name)]} {
    set source $clock_source($name)
    if {$source ne "" && [[$instance($source) getMaster] getName] in $gate_cells && [info exists unit_of($source)]} {
      set unit_of($name) $unit_of($source)
    } else {
      set unit_of($name) clock_tree
    }
  } elseif {![info exists unit_of($name)]} {
    set unit_of($name) top_level
    incr top_level
  }
}
puts "units: $named cells named, $by_fanout by their fan-out, $by_fanin by their fan-in, [array size clock_buffer] clock buffers, $top_level top level"

# the standard cells of each unit, as the timer's instances
array set unit_cells {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![info exists unit_of($name)]} continue
  lappend unit_cells($unit_of($name)) $cell
}
