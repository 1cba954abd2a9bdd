# A scratch session that routes only the change. Every start net is held as
# special wiring, and a start net that gains a pin is extended by a branch:
# a net of its own from the new pins to the nearest pin of the start net
# (the tap), whose wiring is later spliced into the start net. Only Metal1
# to Metal4 are open to the router, so the upper masks cannot change.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLAGS_CUT)
set block [ord::get_db_block]

# the change: new nets, and the pins that start nets gained
set new_nets [dict create]
set gained [dict create]
foreach path [list $::env(FLAGS_EDITS) $::env(FLAGS_CUT_REPORT)] {
  set edits [open $path r]
  while {[gets $edits line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      new { dict set new_nets [lindex $words 1] 1 }
      join - rejoin {
        if {[llength $words] == 4} {
          dict lappend gained [lindex $words 1] [list [lindex $words 2] [lindex $words 3]]
        }
      }
    }
  }
  close $edits
}

proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "flags: no cell $inst_name"
  }
  return [$inst findITerm $pin]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets of the change stay open to the router: the new nets, and the
# start nets that gained a pin, whose wiring is loaded as it is so that the
# router adds only the branch. Every other net is held as special wiring.
# A start net with wire above Metal4 would be routed anew, so it is held
# too and extended by a branch net from its new pins to its nearest pin (the
# tap), whose access shapes on Metal1 and Via1 are left out of the hold; the
# splice adds the branch to the start net.
set shape [odb::dbShape]
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $::shape]} {
    set layer [expr {[$::shape isVia] ? [[[$::shape getTechVia] getTopLayer] getName] : [[$::shape getTechLayer] getName]}]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
      return 1
    }
  }
  return 0
}

set routed [dict create]
set taps [dict create]
set branches [dict create]
dict for {name pins} $gained {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flags: no net $name"
  }
  set new_pins {}
  set sum_x 0
  set sum_y 0
  foreach pin [lsort -unique $pins] {
    set iterm [iterm_of {*}$pin]
    if {[$iterm getNet] ne $net} {
      error "flags: [join $pin /] is not on $name"
    }
    lappend new_pins $iterm
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[dict exists $new_nets $name] || ![upper_wire $net]} {
    dict set routed $name 1
    continue
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  set candidates {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    lassign [centre $iterm] tap_x tap_y
    lappend candidates [list $iterm [expr {abs($tap_x - $x) + abs($tap_y - $y)}] 0]
  }
  dict set branches $name [list $new_pins [lrange [lsort -integer -index 1 $candidates] 0 2]]
}

# Of the three pins nearest the new ones, the tap is the one with the fewest
# shapes of other nets on Metal1 and Metal2 around it, where the branch has
# room to enter beside the start net's own access.
set margin 300
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set bottom [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$bottom ni {Metal1 Metal2}} continue
    dict for {name branch} $branches {
      if {$net eq [$block findNet $name]} continue
      set candidates [lindex $branch 1]
      for {set index 0} {$index < [llength $candidates]} {incr index} {
        set box [[lindex $candidates $index 0] getBBox]
        if {[$shape xMin] <= [$box xMax] + $margin && [$shape xMax] >= [$box xMin] - $margin
            && [$shape yMin] <= [$box yMax] + $margin && [$shape yMax] >= [$box yMin] - $margin} {
          lset candidates $index 2 [expr {[lindex $candidates $index 2] + 1}]
        }
      }
      dict set branches $name [list [lindex $branch 0] $candidates]
    }
  }
}

dict for {name branch} $branches {
  lassign $branch new_pins candidates
  lassign [lindex [lsort -integer -index 2 [lsort -integer -index 1 $candidates]] 0] tap distance crowding
  set net [$block findNet $name]
  set branch_net [odb::dbNet_create $block flags_branch_$name]
  $branch_net setSigType [$net getSigType]
  foreach iterm [concat $new_pins [list $tap]] {
    $iterm disconnect
    $iterm connect $branch_net
  }
  set box [$tap getBBox]
  dict set taps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set routed flags_branch_$name 1
  puts [format "flags: %s runs above Metal4 and branches from %s/%s (%d shapes around) to %d new pins, %.1f um" \
    $name [[$tap getInst] getName] [[$tap getMTerm] getName] $crowding [llength $new_pins] [expr {$distance / 1000.0}]]
}
dict for {name unused} $new_nets {
  dict set routed $name 1
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed $name] || [$net isSpecial]} continue
  set wire [$net getWire]
  set tap {}
  if {[dict exists $taps $name]} {
    set tap [dict get $taps $name]
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[llength $tap]} {
        lassign $tap px1 py1 px2 py2
        set bottom [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$bottom eq "Metal1" && [$shape xMin] <= $px2 + $margin && [$shape xMax] >= $px1 - $margin
            && [$shape yMin] <= $py2 + $margin && [$shape yMax] >= $py1 - $margin} {
          continue
        }
      }
      if {[$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechVia] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "flags: $held_nets nets held with $held_shapes shapes, [dict size $routed] nets to route"

set_routing_layers -signal Metal2-Metal4
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLAGS_SCRATCH)_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $::env(FLAGS_SCRATCH)_drc.rpt
# only the routed nets are written: the held shapes are dropped first
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} continue
    odb::dbSWire_destroy $special
  }
}
write_def $::env(FLAGS_SCRATCH).def
