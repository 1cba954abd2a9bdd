set_thread_count $::env(NUM_CORES)
source eco/procs.tcl
read_layout $::env(SPARE_START)/final.odb $::env(SPARE_EXTRACTION)/start

set start_cells [dict create]
foreach inst [$::block getInsts] {
  dict set start_cells [$inst getName] 1
}
report_scenes spare_start
report_step start
remove_fillers
set before [placements]
global_route -start_incremental
set ::db [ord::get_db]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "spare: [$master getName] has no output"
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# A connection to a held net or cell is made with its hold lifted for the
# moment, since the start's tree nets carry one.
proc attach {iterm net} {
  set held_net [$net isDoNotTouch]
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# a new cell centred on the given place, in um
proc new_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spare: cannot add $name"
  }
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "spare: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Tied inputs of one group share tie cells up to the Liberty's fanout limit:
# the next tie cell of a level is added when the last one is full.
proc tie {group level iterm x y} {
  upvar #0 ties_$group ties
  if {![info exists ties($level)] || $ties($level,loads) >= $::env(TIE_MAX_FANOUT)} {
    set index [expr {[info exists ties($level,count)] ? $ties($level,count) : 0}]
    set ties($level,count) [expr {$index + 1}]
    set cell [expr {$level eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
    set inst [new_cell ${group}_tie${level}_$index $cell $x $y]
    set net [new_net ${group}_${level}_$index]
    attach [$inst findITerm $pin] $net
    lappend ::spare_cells $inst
    lappend ::members $inst
    set ties($level) $net
    set ties($level,loads) 0
  }
  attach $iterm $ties($level)
  incr ties($level,loads)
}

# groups of the plan, each cell at its group's place until legalized
set spare_cells {}
set flop_groups {}
set plan [open $::env(SPARE_PLAN) r]
while {[gets $plan line] >= 0} {
  set cells [lassign $line group kind x y fence]
  set group_flops {}
  set ::members {}
  foreach entry $cells {
    lassign [split $entry :] short master_name level
    set inst [new_cell ${group}_$short $master_name $x $y]
    lappend spare_cells $inst
    lappend ::members $inst
    set master [$inst getMaster]
    if {$level eq "flop"} {
      foreach pin {D SCD CLK} {
        tie $group lo [$inst findITerm $pin] $x $y
      }
      lappend group_flops $inst
    } else {
      foreach pin [input_pins $master] {
        tie $group $level [$inst findITerm $pin] $x $y
      }
    }
  }
  if {$fence ne "-"} {
    set fence_group [$::block findGroup $fence]
    if {$fence_group eq "NULL"} {
      error "spare: no fence $fence"
    }
    foreach inst $::members {
      $fence_group addInst $inst
    }
  }
  if {[llength $group_flops]} {
    lappend flop_groups [list $group [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $fence $group_flops]
  }
}
close $plan
puts "spare: [llength $spare_cells] cells in [llength $flop_groups] groups with flip-flops"

# Tree nets: those driven by a buffer of the tree, with their free loads and
# the places of their pins.
proc tree_nets {tree} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${tree}_\[0-9\]+\$" [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set leaf 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      lappend pins [location [$iterm getInst]]
    }
    lappend found [list $net [expr {$::env(TREE_MAX_FANOUT) - $loads}] $pins $::env(SPARE_LEAF_REACH) $leaf]
  }
  return $found
}

# the net with room whose nearest pin is nearest, within the reach that each
# net carries if asked
proc nearest {nets x y need {within_reach 0}} {
  set best {}
  set best_distance -1
  foreach entry $nets {
    lassign $entry net room pins reach
    if {$room < $need} continue
    set distance -1
    foreach pin $pins {
      lassign $pin pin_x pin_y
      set pin_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < 0 || $pin_distance < $distance} {
        set distance $pin_distance
      }
    }
    if {$within_reach && $distance > $reach * $::dbu} continue
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# The spare flip-flops' reset and scan-enable pins join the core reset and
# scan_en trees: on a tree net with room and a pin near the group, or else on
# a new buffer at the group, which takes the groups within its wider reach too
# and hangs from the nearest leaf with room, so that no new wire hangs from a
# branch. Spare flip-flops are never clocked, so only the limits of slew,
# capacitance and fanout bind these nets.
set tree_buffers {}
foreach {tree pin} {tree_rst_n RESET_B tree_scan_en SCE} {
  set nets [tree_nets $tree]
  set count 0
  set direct 0
  foreach entry $flop_groups {
    lassign $entry group x y fence flops
    set need [llength $flops]
    set leaf [nearest $nets $x $y $need 1]
    if {![llength $leaf]} {
      set leaves {}
      foreach candidate $nets {
        if {[lindex $candidate 4] == 1} {
          lappend leaves $candidate
        }
      }
      set parent [nearest $leaves $x $y 1]
      if {![llength $parent]} {
        error "spare: no net of $tree has room"
      }
      set parent_net [lindex $parent 0]
      set master $::env(SPARE_TREE_BUFFER)
      set buffer [new_cell ${tree}_spare_$count $master [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      set net [new_net ${tree}_spare_net_$count]
      attach [$buffer findITerm A] $parent_net
      attach [$buffer findITerm X] $net
      if {$fence ne "-"} {
        [$::block findGroup $fence] addInst $buffer
      }
      lappend tree_buffers $buffer
      incr count
      set index [lsearch -exact -index 0 $nets $parent_net]
      lset nets $index 1 [expr {[lindex $nets $index 1] - 1}]
      lappend nets [list $net $::env(TREE_MAX_FANOUT) [list [list $x $y]] $::env(SPARE_BUFFER_REACH) 0]
      set leaf [lindex $nets end]
      puts "spare: $tree: [$buffer getName] ($master) for $group, on [$parent_net getName]"
    } else {
      incr direct
    }
    set net [lindex $leaf 0]
    foreach flop $flops {
      attach [$flop findITerm $pin] $net
    }
    set index [lsearch -exact -index 0 $nets $net]
    lset nets $index 1 [expr {[lindex $nets $index 1] - $need}]
  }
  puts "spare: $tree: $direct groups on leaves with room, $count buffers added"
  set tree_count($tree) $count
}

foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
report_step added

# Every start cell and net stays as it is, and the new cells are legalized
# around them.
set locked {}
foreach inst [$::block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set own 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set own 0
      break
    }
  }
  if {$own} {
    $net setDoNotTouch 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# what the new loads on the trees ask, and nothing else
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design

# Buffers that the repair put on the spare flip-flops' tree nets are tree
# buffers too, and take the tree's names for spares.
set renamed 1
while {$renamed} {
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match spare_* $name] || [regexp {^tree_\w+_spare_\d+$} $name]} continue
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} continue
    set input [$pin getNet]
    if {$input eq "NULL" || ![regexp {^(tree_\w+)_spare_net_\d+$} [$input getName] -> tree]} continue
    set count $tree_count($tree)
    $inst rename ${tree}_spare_$count
    [[$inst findITerm X] getNet] rename ${tree}_spare_net_$count
    set tree_count($tree) [expr {$count + 1}]
    puts "spare: $name on [$input getName] renamed ${tree}_spare_$count"
    set renamed 1
  }
}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match spare_* $name] && ![regexp {^tree_\w+_spare_\d+$} $name]} {
    puts "spare: [$inst getName] was added outside the pool and its trees"
  }
}

set list_file [open $::env(SPARE_START_CELLS) w]
foreach name [dict keys $start_cells] {
  puts $list_file $name
}
close $list_file
set list_file [open $::env(SPARE_ADDED) w]
foreach inst [$::block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set master [$inst getMaster]
    lassign [location $inst] x y
    puts $list_file [format "%s %s %.3f %.2f %.2f" [$inst getName] [$master getName] \
      [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
}
close $list_file

route_edits $before spares
write_layout 10_spares
