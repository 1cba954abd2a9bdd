# The layout and one extraction of it, in a session of its own: the timer
# takes a file of parasitics only before the scenes are defined.
proc read_layout {database spef_prefix} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  source flow/scenes.tcl
  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_modes

  read_spef -name slow ${spef_prefix}_slow.spef
  read_spef -name fast ${spef_prefix}_fast.spef
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  source flow/fences.tcl
  source flow/channels.tcl
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc placements {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [placement_of $inst]
  }
  return $found
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double($::dbu * $::dbu)}]
}

proc worst_slack {path_delay} {
  with_output_to_variable text { report_worst_slack -$path_delay -digits 3 }
  return [lindex $text end]
}

proc report_step {step} {
  puts [format "eco step %-16s cells %6d  area %10.1f um2  setup %6.3f ns  hold %6.3f ns" $step \
    [llength [$::block getInsts]] [cell_area] [worst_slack max] [worst_slack min]]
}

proc violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set found {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend found [lindex $line 0]
    }
  }
  return $found
}

# The clock network, the trees, the ties, the registers, the scan-out gates
# and the port buffers keep their cells and wires.
proc freeze {} {
  set frozen 0
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set hold_cell [regexp $::env(RECOVERY_FROZEN_NAMES) [$inst getName]]
    if {[regexp $::env(RECOVERY_FROZEN_CELLS) [[$inst getMaster] getName]]} {
      set hold_cell 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set hold_cell 1
      }
    }
    if {$hold_cell} {
      $inst setDoNotTouch 1
      incr frozen
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }

  # the logic that feeds each tree keeps its last cell too
  foreach inst [$::block getInsts] {
    if {![regexp {^tree_} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[$driver getInst] isDoNotTouch]} {
          [$driver getInst] setDoNotTouch 1
          incr frozen
        }
      }
    }
  }
  puts "eco: $frozen cells frozen"
}

# Cells that stood before the edits are locked, so that legalization moves
# only the new and resized ones. Nets on those lose their wires and are routed
# again.
proc route_edits {before stage} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(RECOVERY_DIR)/${stage}_drc.rpt
  check_antennas -report_file $::env(RECOVERY_DIR)/${stage}_antennas.rpt
}

proc write_layout {name} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RECOVERY_DIR)/$name.odb
  write_def $::env(RECOVERY_DIR)/$name.def
  write_verilog $::env(RECOVERY_DIR)/$name.v
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
