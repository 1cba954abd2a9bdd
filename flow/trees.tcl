set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_global_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/fences.tcl
source flow/clock_gates.tcl
source flow/distribution.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(TREE_MAX_FANOUT)
set wire_cap $::env(TREE_WIRE_CAP)

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc pin_cap {iterm} {
  set pin [get_lib_pins -quiet */[master_of $iterm]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "trees: no Liberty pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  get_property [lindex $pin 0] capacitance
}

# region of a sink: its fence, else its unit, else the top level
proc region_of {iterm} {
  set inst [$iterm getInst]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return top
}

# Where a sink will stand once the clock tree is built: the clock builder
# moves a clock gate to the middle of its registers unless the gate is locked
# on the trunk, where its test enables form a region of their own, and the
# clock tree stage
# pulls a cell whose loads all lie in one fence into that fence. The trees are
# built for those places, which the cells have not yet reached.
proc fence_of_loads {inst} {
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $outputs] != 1} {
    return {}
  }
  set group ""
  set xs {}
  set ys {}
  foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
    if {$iterm eq [lindex $outputs 0]} continue
    set load_group [[$iterm getInst] getGroup]
    if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
      return {}
    }
    set group $load_group
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$group eq "" || [$group getRegion] eq "NULL"} {
    return {}
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  list [$group getName] [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}] \
    [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
}

proc sink {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && [$inst getPlacementStatus] eq "LOCKED"} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y clock_trunk]
  }
  if {[is_clock_gate $inst]} {
    set xs {}
    set ys {}
    foreach load [clock_sinks [[$inst findITerm GCLK] getNet]] {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    return [list $iterm $x $y [region_of $iterm]]
  }
  if {[$inst getGroup] eq "NULL"} {
    set pulled [fence_of_loads $inst]
    if {[llength $pulled]} {
      lassign $pulled region x y
      return [list $iterm $x $y $region]
    }
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "trees: [$inst getName]/[[$iterm getMTerm] getName] has no place"
  }
  list $iterm $x $y [region_of $iterm]
}

# Balanced parts: the sinks are cut across the longer side of their box, in
# proportion to the parts that each side gets.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low [expr {$parts / 2}]
  set cut [expr {round([llength $sinks] * double($low) / $parts)}]
  concat [split_sinks [lrange $sorted 0 $cut-1] $low] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}]]
}

proc levels_for {count} {
  set levels 1
  set reach $::fanout
  while {$reach < $count} {
    incr levels
    set reach [expr {$reach * $::fanout}]
  }
  return $levels
}

# smallest buffer whose load stays within its limit, the largest otherwise
proc buffer_for {load} {
  foreach {master limit} $::env(TREE_BUFFERS) {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

# One buffer at the centre of its sinks drives them. The load is the sinks'
# pin capacitance and a star of wires from the buffer, which overestimates a
# routed net, because the trees are held from the repairs that would size them.
proc drive {tree height sinks} {
  set count [llength $sinks]
  set x [expr {round([tcl::mathop::+ {*}[lmap s $sinks {lindex $s 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap s $sinks {lindex $s 2}]] / double($count))}]
  set pins 0.0
  set length 0.0
  foreach s $sinks {
    set pins [expr {$pins + [pin_cap [lindex $s 0]]}]
    set length [expr {$length + abs([lindex $s 1] - $x) + abs([lindex $s 2] - $y)}]
  }
  set load [expr {1000.0 * $pins + $length / $::dbu * $::wire_cap}]
  set master [buffer_for $load]

  # A net must not share its buffer's name, since a SPEF name map that lists
  # both leaves readers to take either.
  set index [incr ::tree_count($tree)]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] tree_${tree}_$index]
  set net [odb::dbNet_create $::block tree_${tree}_net_$index]
  [$inst findITerm X] connect $net
  foreach s $sinks {
    set iterm [lindex $s 0]
    $iterm disconnect
    $iterm connect $net
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_buffers($tree) [list $height $master $count $load $inst]
  list [$inst findITerm A] $x $y
}

# every branch of a subtree has the same number of levels
proc subtree {tree sinks levels} {
  if {$levels == 1} {
    return [drive $tree 1 $sinks]
  }
  set below [expr {$::fanout ** ($levels - 1)}]
  set parts [expr {min($::fanout, ([llength $sinks] + $below - 1) / $below)}]
  set children {}
  foreach part [split_sinks $sinks $parts] {
    lappend children [subtree $tree $part [expr {$levels - 1}]]
  }
  drive $tree $levels $children
}

# A subtree for each region, and a subtree over their roots. The tree's root
# input is joined to the source net.
proc build_tree {tree net} {
  set regions {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set found [sink $iterm]
      dict lappend regions [lindex $found 3] [lrange $found 0 2]
    }
  }
  set roots {}
  set ::tree_count($tree) 0
  set ::tree_buffers($tree) {}
  dict for {region sinks} $regions {
    set levels [levels_for [llength $sinks]]
    lappend roots [subtree $tree $sinks $levels]
    puts [format "tree %s: region %s, %d sinks, %d levels" $tree $region [llength $sinks] $levels]
  }
  set top [subtree $tree $roots [levels_for [llength $roots]]]
  [lindex $top 0] connect $net

  # The trees are held from here on, because the repairs would rebuild them
  # as chains of the smallest buffers, sized for each net alone.
  foreach buffer $::tree_buffers($tree) {
    set inst [lindex $buffer end]
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }

  set sizes {}
  set widest 0
  set heaviest 0.0
  foreach buffer $::tree_buffers($tree) {
    lassign $buffer height master count load inst
    dict incr sizes $master
    set widest [expr {max($widest, $count)}]
    set heaviest [expr {max($heaviest, $load)}]
  }
  puts [format "tree %s: %d regions, %d buffers (%s), largest fanout %d, largest load %.1f fF" \
    $tree [dict size $regions] [llength $::tree_buffers($tree)] $sizes $widest $heaviest]
}

# The synchronizer's output mux, its two stages and the tree's root stand at
# the centre of the clears, so that no branch starts with a long trunk.
proc place_synchronizer {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set mux [[$net getFirstOutput] getInst]
  set cells [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
    set stage [$driver getInst]
    lappend cells $stage
    set first [[[$stage findITerm D] getNet] getFirstOutput]
    if {$first ne "NULL" && [[[$first getInst] getMaster] isSequential]} {
      lappend cells [$first getInst]
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    puts [format "trees: %s placed at %.1f %.1f um" [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
}

# The nets were held through placement. The source nets are free again once
# the trees hang from them, so that the repairs can drive the port's wire.
if {[info exists ::env(CLOCK_TRUNK)]} {
  place_trunk_gates
}

dict for {tree net} [distribution_nets] {
  $net setDoNotTouch 0
  if {[string match *rst_n $tree]} {
    place_synchronizer $net
  }
  build_tree $tree $net
}
settle_fences

# estimated timing of the trees, scan_en from its port's budget
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -through [get_nets tree_scan_en_net_*] -format full -fields {fanout cap slew}
report_checks -path_delay max -to [get_pins -of_objects [get_nets tree_rst_n_net_*] -filter "direction == input"] \
  -format full -fields {fanout cap slew}

write_db $::env(RESULTS_DIR)/4_trees.odb
write_def $::env(RESULTS_DIR)/4_trees.def
write_verilog $::env(RESULTS_DIR)/4_trees.v
