# The floorplan gives every tied pin a tie cell of its own. Once the cells
# have found their rows after the clock tree, pins of one tie master that lie
# close together share a cell: at most TIE_MAX_FANOUT pins, each within
# TIE_MAX_DISTANCE um of the pin that keeps its cell, and only among the ties
# of one fence, so that no tie leaves its memory's channel. The cell then
# moves to that pin, and the next legalization puts it in a row. Tie nets are
# held from the first placement on, because the repairs would otherwise merge
# ties by limits of their own and buffer behind the largest.
proc tie_nets {} {
  set nets {}
  foreach tie_pin $::env(TIE_CELLS) {
    lassign [split $tie_pin /] tie_master tie_output
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $tie_master} {
        lappend nets [[$inst findITerm $tie_output] getNet]
      }
    }
  }
  return $nets
}

proc hold_ties {} {
  foreach net [tie_nets] {
    $net setDoNotTouch 1
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_name {inst} {
  set group [$inst getGroup]
  expr {$group eq "NULL" ? "" : [$group getName]}
}

proc share_ties {} {
  set block [ord::get_db_block]
  set reach [expr {round($::env(TIE_MAX_DISTANCE) * [$block getDbUnitsPerMicron])}]
  set fanout $::env(TIE_MAX_FANOUT)

  # one entry a tied pin: its tie, net and place, by tie master and fence
  set pins {}
  set held 0
  foreach tie_pin $::env(TIE_CELLS) {
    lassign [split $tie_pin /] tie_master tie_output
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} continue
      set net [[$inst findITerm $tie_output] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        incr held
        continue
      }
      set load [lindex $loads 0]
      dict lappend pins [list $tie_master [group_name $inst]] \
        [list $inst $net $load {*}[pin_center $load]]
    }
  }

  set before 0
  set after 0
  set widest 0
  set farthest 0
  dict for {key entries} $pins {
    # bins of the reach, so that only the eight around a pin are searched
    set bins {}
    set index 0
    foreach entry [lsort -integer -index 4 [lsort -integer -index 3 $entries]] {
      lassign $entry inst net load x y
      set place($index) $entry
      set free($index) 1
      dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
      incr index
    }
    for {set seed 0} {$seed < $index} {incr seed} {
      if {!$free($seed)} continue
      set free($seed) 0
      lassign $place($seed) seed_inst seed_net seed_load seed_x seed_y
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set bin [list [expr {$seed_x / $reach + $dx}] [expr {$seed_y / $reach + $dy}]]
          if {![dict exists $bins $bin]} continue
          foreach other [dict get $bins $bin] {
            if {!$free($other)} continue
            lassign $place($other) - - - x y
            set gap [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$gap <= $reach} {
              lappend near [list $gap $other]
            }
          }
        }
      }
      set members [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 2}]]
      foreach member $members {
        lassign $member gap other
        set free($other) 0
        lassign $place($other) inst net load
        $net setDoNotTouch 0
        $seed_net setDoNotTouch 0
        $load disconnect
        $load connect $seed_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set farthest [expr {max($farthest, $gap)}]
      }
      $seed_net setDoNotTouch 1
      set master [$seed_inst getMaster]
      $seed_inst setLocation [expr {$seed_x - [$master getWidth] / 2}] [expr {$seed_y - [$master getHeight] / 2}]
      incr before [expr {[llength $members] + 1}]
      incr after
      set widest [expr {max($widest, [llength $members] + 1)}]
    }
  }
  puts [format "ties: %d tied pins on %d cells, at most %d pins a cell and %.2f um from it; %d ties left as they were" \
    $before $after $widest [expr {$farthest / double([$block getDbUnitsPerMicron])}] $held]
}
