proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] in $::env(SYNTH_CLOCK_GATE_CELLS)}
}

# clock pins of registers and memories, through the clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Each unit gate is moved to the centroid of its clock's sinks, where the tree
# is rooted, so that the ungated part of the tree, which toggles while the
# block is idle, is only the short way from the root to the gates. The gates
# spread over the nearest free sites when the rows are legalized.
proc place_unit_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach port {clk apb_clk} {
    set net [[$block findBTerm $port] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks [clock_sinks $net]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set root_x [expr {round($sum_x / [llength $sinks])}]
    set root_y [expr {round($sum_y / [llength $sinks])}]
    set gates 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_clock_gate $inst]} continue
      $inst setLocation $root_x $root_y
      incr gates
    }
    puts [format "clock %s: %d sinks, centroid %.1f %.1f um, %d unit gates moved there" \
        $port [llength $sinks] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $gates]
  }
}
