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

# the point of a polyline (x y x y ..., dbu) nearest to x y
proc nearest_on_polyline {points px py} {
  set best {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i $i+3] x1 y1 x2 y2
    set dx [expr {double($x2 - $x1)}]
    set dy [expr {double($y2 - $y1)}]
    set along [expr {($dx * $dx + $dy * $dy) > 0 ? (($px - $x1) * $dx + ($py - $y1) * $dy) / ($dx * $dx + $dy * $dy) : 0.0}]
    set along [expr {max(0.0, min(1.0, $along))}]
    set qx [expr {$x1 + $along * $dx}]
    set qy [expr {$y1 + $along * $dy}]
    set distance [expr {hypot($px - $qx, $py - $qy)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $qx $qy $distance]
    }
  }
  return $best
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Unit gates on the trunk: each unit gate stands where its unit's branch
# leaves the trunk (CLOCK_TRUNK, um, from the clk pin to the root), at the
# trunk's point nearest to the middle of its registers. Gates that meet at
# one point stand side by side along the row. They are locked, so that no
# later stage, the clock builder included, moves them.
proc place_trunk_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [lmap value $::env(CLOCK_TRUNK) {expr {round($value * $dbu)}}]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set taken {}
  lassign [$row getOrigin] origin_x origin_y
  set net [[$block findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} continue
    lassign [centroid [clock_sinks [[$inst findITerm GCLK] getNet]]] sink_x sink_y
    lassign [nearest_on_polyline $points $sink_x $sink_y] x y
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin_x + round(($x - $origin_x) / double($site_width)) * $site_width}]
    set y [expr {$origin_y + round(($y - $origin_y) / double($row_height)) * $row_height}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach place $taken {
        lassign $place taken_x taken_y
        if {$taken_y == $y && abs($taken_x - $x) < $width} {
          set x [expr {$taken_x + $width}]
          set moved 1
        }
      }
    }
    lappend taken [list $x $y]
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} {
        $inst setOrient [$candidate getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts [format "trunk gate %s at %.2f %.2f um, registers' middle %.1f %.1f um" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$sink_x / $dbu}] [expr {$sink_y / $dbu}]]
  }

  # The ungated flip-flops clock in every cycle, also in idle, while their
  # data wires switch only with activity, so they move to the trunk's
  # nearest point, where legalization finds them a place. One that leaves a
  # fence leaves its group.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] || ![[$inst getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found flop_x flop_y
    lassign [nearest_on_polyline $points $flop_x $flop_y] x y distance
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    puts [format "trunk flop %s moved %.0f um to %.1f %.1f um" [$inst getName] [expr {$distance / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

