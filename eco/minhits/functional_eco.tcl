set_thread_count $::env(NUM_CORES)
source eco/procs.tcl
read_layout $::env(MINHITS_START)/final.odb $::env(MINHITS_EXTRACTION)/start

# start cells and nets
set start_cells [dict create]
foreach inst [$::block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets [dict create]
foreach net [$::block getNets] {
  dict set start_nets [$net getName] 1
}
report_scenes minhits_start
report_step start
remove_fillers
set before [placements]
global_route -start_incremental

# registers by their RTL names
set registers [dict create]
foreach inst [$::block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [string range $name 0 [string first \$ $name]-1] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc output_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# new cells and nets
set added [dict create]
proc add_net {name} {
  set net [odb::dbNet_create $::block eco_minhits_net_$name]
  if {$net eq "NULL"} {
    error "eco: net eco_minhits_net_$name exists"
  }
  $net setSigType SIGNAL
  return $net
}

proc add_cell {name master pins {function logic}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    attach $iterm $net
  }
  dict lappend ::added $function $inst
  return $inst
}

proc gate {name master pins {function logic}} {
  set output [add_net $name]
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output_pin [$mterm getName]
    }
  }
  add_cell eco_minhits_$name $master [list {*}$pins $output_pin $output] $function
  return $output
}

# A connection to a held net or cell is made with its hold lifted for the
# moment, since the tree nets and the frozen cells of the start carry one.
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

proc detach {iterm} {
  set net [$iterm getNet]
  set held_net [$net isDoNotTouch]
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# moves one input pin to another net
set changed_nets [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  dict set ::changed_nets [$old getName] $old
  dict set ::changed_nets [$net getName] $net
  detach $iterm
  attach $iterm $net
}

set ::db [ord::get_db]

# register file: the address decode of MINHITS (word 0x009) and ID (word 0x000)
for {set bit 2} {$bit < 12} {incr bit} {
  set addr($bit) [output_net "u_apb_bridge.addr_hold\[$bit\]"]
}
set req_write [output_net u_apb_bridge.req_write]
set high_zero [gate high_zero sg13g2_nor4_1 [list A $addr(8) B $addr(9) C $addr(10) D $addr(11)] decode]
set low_zero [gate low_zero sg13g2_nor4_1 [list A $addr(3) B $addr(4) C $addr(6) D $addr(7)] decode]
set is_min_hits [gate is_min_hits sg13g2_and4_1 [list A $high_zero B $low_zero C $addr(2) D $addr(5)] decode]
set id_low [gate id_low sg13g2_nor2_1 [list A $addr(2) B $addr(5)] decode]
set is_id [gate is_id sg13g2_and3_1 [list A $high_zero B $low_zero C $id_low] decode]

# one access per rise of req, as the register file's own perform
set taken [gate taken sg13g2_nand2_1 [list A [output_net u_reg_file.u_req_sync.q] B [output_net u_reg_file.armed]] access]
set perform [gate perform sg13g2_nor3_1 [list A $taken B [output_net u_reg_file.ack] C [output_net u_reg_file.tbl_req]] access]
set read [gate read sg13g2_nor2b_1 [list A $req_write B_N $perform] access]
set read_min_hits [gate read_min_hits sg13g2_and2_1 [list A $read B $is_min_hits] access]
set read_id [gate read_id sg13g2_and2_1 [list A $read B $is_id] access]

# The register file's own configurable (CTRL.enable low and the block idle)
# is the AND of the inverted enable with the idle tree. It is found from the
# enable register and taken as it is, so that the idle tree is not built twice.
set configurable {}
foreach iterm [[output_net u_reg_file.cfg_enable] getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] ne "sg13g2_inv_1"} continue
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [string match sg13g2_and2_* [[[$load getInst] getMaster] getName]]} {
      lappend configurable [[[$load getInst] findITerm X] getNet]
    }
  }
}
if {[llength $configurable] != 1} {
  error "eco: [llength $configurable] nets found for configurable, not one"
}
set configurable [lindex $configurable 0]
puts "eco: configurable is [$configurable getName]"

set write_min_hits [gate write_min_hits sg13g2_and4_1 [list A $perform B $req_write C $configurable D $is_min_hits] access]

# MINHITS is mapped, and refused only when written while not configurable
set allowed [gate allowed sg13g2_nand2b_1 [list A_N $configurable B $req_write] access]
set mapped [gate mapped sg13g2_and3_1 [list A $perform B $is_min_hits C $allowed] access]
set error_iterm [[register u_reg_file.ack_err] findITerm D]
set error_data [$error_iterm getNet]
move_pin $error_iterm [gate error_data sg13g2_nor2b_1 [list A $mapped B_N $error_data] access]

# the nine flip-flops, on the register file's gated tree, the core reset tree
# and the scan-enable tree, at the leaves with room nearest the DRIFT register
set min_hits_flops {}
set drift_x 0
set drift_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [location [register "u_reg_file.cfg_drift\[$bit\]"]] x y
  incr drift_x $x
  incr drift_y $y
}
set drift_x [expr {$drift_x / 16}]
set drift_y [expr {$drift_y / 16}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The leaves of one tree that serve the register file: those on the given pin
# of its flip-flops, with their sinks' distance to the DRIFT register.
proc leaves_with_room {pin} {
  set found [dict create]
  foreach name [dict keys $::registers u_reg_file.*] {
    set net [[[dict get $::registers $name] findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    set room [expr {$::env(TREE_MAX_FANOUT) - [sink_count $net]}]
    if {$room <= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [location [$driver getInst]] x y
    dict set found [$net getName] [list $net $room [expr {abs($x - $::drift_x) + abs($y - $::drift_y)}]]
  }
  return [lsort -integer -index 2 [dict values $found]]
}

proc take_leaf {leaves_var} {
  upvar $leaves_var leaves
  if {![llength $leaves]} {
    error "eco: no tree leaf with room left"
  }
  lassign [lindex $leaves 0] net room distance
  if {$room > 1} {
    lset leaves 0 1 [expr {$room - 1}]
  } else {
    set leaves [lrange $leaves 1 end]
  }
  return $net
}

# The register file's gated tree: the leaves below its clock gate that have
# room within reach of the DRIFT register take what they can, and a new leaf
# buffer, like its neighbours, on the branch with the most room takes the rest.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [output_of $inst]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}
set gate_output [[[$::block findInst u_reg_file.u_clock_gate.u_cell] findITerm GCLK] getNet]
set clock_leaves {}
set branches {}
foreach net [tree_nets $gate_output] {
  set flops 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr buffers
    }
  }
  set room [expr {$::env(TREE_MAX_FANOUT) - $flops - $buffers}]
  if {$room <= 0} continue
  lassign [location [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - $drift_x) + abs($y - $drift_y)}]
  if {$flops && !$buffers && $distance <= $::env(MINHITS_LEAF_REACH) * $::dbu} {
    lappend clock_leaves [list $net $room $distance]
  } elseif {!$flops && $buffers} {
    lappend branches [list $net $room $distance]
  }
}
set clock_leaves [lsort -integer -index 2 $clock_leaves]
set room 0
foreach leaf $clock_leaves {
  incr room [lindex $leaf 1]
}
if {$room < 9} {
  set branch [lindex [lsort -integer -index 2 [lsort -integer -decreasing -index 1 $branches]] 0 0]
  set neighbour [[[lindex $clock_leaves 0 0] getFirstOutput] getInst]
  set leaf [add_net clock_leaf]
  $leaf setSigType CLOCK
  add_cell eco_minhits_clock_leaf [[$neighbour getMaster] getName] [list A $branch X $leaf] clock
  lappend clock_leaves [list $leaf [expr {9 - $room}] 0]
  puts "eco: a leaf buffer on [$branch getName] for [expr {9 - $room}] flip-flops, beside [llength $clock_leaves] leaves with room"
}
set reset_leaves [leaves_with_room RESET_B]
set scan_leaves [leaves_with_room SCE]
puts "eco: leaves with room: [llength $clock_leaves] clock, [llength $reset_leaves] reset, [llength $scan_leaves] scan enable"

for {set bit 0} {$bit < 9} {incr bit} {
  set q($bit) [add_net "min_hits_$bit"]
  set data [gate "min_hits_data_$bit" sg13g2_mux2_1 \
    [list A0 $q($bit) A1 [output_net "u_apb_bridge.req_wdata\[$bit\]"] S $write_min_hits] register]
  set clock [take_leaf clock_leaves]
  set reset [take_leaf reset_leaves]
  set scan_enable [take_leaf scan_leaves]
  lappend min_hits_flops [add_cell "u_reg_file.cfg_min_hits\\\[$bit\\\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 \
    [list D $data CLK $clock RESET_B $reset SCE $scan_enable Q $q($bit)] register]
  puts "eco: cfg_min_hits\[$bit\] on [$clock getName], [$reset getName], [$scan_enable getName]"
}

# read data: ID reads 0x52540002, MINHITS its value
for {set bit 0} {$bit < 9} {incr bit} {
  set iterm [[register "u_reg_file.ack_rdata\[$bit\]"] findITerm D]
  set data [$iterm getNet]
  if {$bit == 0} {
    set data [gate id_bit_0 sg13g2_nor2b_1 [list A $read_id B_N $data] read]
  } elseif {$bit == 1} {
    set data [gate id_bit_1 sg13g2_or2_1 [list A $data B $read_id] read]
  }
  move_pin $iterm [gate "read_data_$bit" sg13g2_a21o_1 [list A1 $read_min_hits A2 $q($bit) B1 $data] read]
}

# egress: hits below min_hits, compared at the egress input from the most
# significant bit down, as a tree of (below, equal) pairs
for {set bit 0} {$bit < 9} {incr bit} {
  set hits [output_net "u_eigen_solver.eg_hits\[$bit\]"]
  set below($bit) [gate "below_$bit" sg13g2_nor2b_1 [list A $hits B_N $q($bit)] compare]
  set equal($bit) [gate "equal_$bit" sg13g2_xnor2_1 [list A $hits B $q($bit)] compare]
}

proc compare {high low need_equal} {
  if {$high == $low} {
    return [list $::below($high) $::equal($high)]
  }
  set middle [expr {($high + $low + 1) / 2}]
  lassign [compare $high $middle 1] high_below high_equal
  lassign [compare [expr {$middle - 1}] $low $need_equal] low_below low_equal
  set below [gate "below_${high}_$low" sg13g2_a21o_1 [list A1 $high_equal A2 $low_below B1 $high_below] compare]
  set equal {}
  if {$need_equal} {
    set equal [gate "equal_${high}_$low" sg13g2_and2_1 [list A $high_equal B $low_equal] compare]
  }
  return [list $below $equal]
}
set short_frame [lindex [compare 8 0 0] 0]

set valid [output_net u_eigen_solver.eg_valid]
set kept [gate kept sg13g2_nor2b_1 [list A $short_frame B_N $valid] mask]

# The egress's use of eg_valid takes kept instead. A load whose logic reaches
# the egress's registers and its clock gate alone moves to kept; one that also
# reaches other units moves too, and a copy of it on the unmasked net serves
# those others.
proc unit_of {inst} {
  set name [$inst getName]
  return [string range $name 0 [string first . $name]-1]
}

# The scan path is no load of the function: a scan-data input keeps the
# unmasked value, so that the chains shift as before.
proc scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SCD SCE}}]
}

set reached [dict create]
proc reaches {inst} {
  set name [$inst getName]
  if {[dict exists $::reached $name]} {
    return [dict get $::reached $name]
  }
  dict set ::reached $name {}
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master] || [string match sg13g2_slgcp* $master]
      || [[$inst getMaster] isBlock]} {
    set units [list [unit_of $inst]]
  } else {
    set units {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_pin $load]} {
          set units [lsort -unique [concat $units [reaches [$load getInst]]]]
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set units [lsort -unique [concat $units port]]
      }
    }
  }
  dict set ::reached $name $units
  return $units
}

set copies 0
set copy_of [dict create]

# A shared cell keeps its place and serves the egress from the masked net; a
# copy on the unmasked net serves the other units, down to the first cells
# that are theirs alone.
proc copy_for_others {inst masked unmasked} {
  incr ::copies
  set copy_output [add_net "unmasked_$::copies"]
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
    if {[$pin isOutputSignal]} {
      lappend pins [[$pin getMTerm] getName] $copy_output
    } elseif {[$pin getNet] eq $masked} {
      lappend pins [[$pin getMTerm] getName] $unmasked
    } else {
      lappend pins [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  add_cell eco_minhits_unmasked_$::copies [[$inst getMaster] getName] $pins copy
  dict set ::copy_of eco_minhits_unmasked_$::copies [$inst getName]
  serve_others [output_of $inst] $copy_output
}

proc serve_others {masked unmasked} {
  foreach iterm [$masked getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set units [reaches $inst]
    if {[scan_pin $iterm] || [lsearch -exact $units u_track_egress] < 0} {
      move_pin $iterm $unmasked
    } elseif {$units ne "u_track_egress"} {
      copy_for_others $inst $masked $unmasked
    }
  }
}

set loads {}
foreach iterm [$valid getITerms] {
  if {[$iterm isInputSignal] && ![scan_pin $iterm] && ![string match eco_minhits_* [[$iterm getInst] getName]]} {
    lappend loads $iterm
    reaches [$iterm getInst]
  }
}
foreach iterm $loads {
  set inst [$iterm getInst]
  set units [reaches $inst]
  if {[lsearch -exact $units u_track_egress] < 0} continue
  move_pin $iterm $kept
  if {$units ne "u_track_egress"} {
    copy_for_others $inst $kept $valid
  }
}
puts "eco: $copies shared cells copied for the other units"

# cells that the change left without a load go, and are listed by name
set removed {}
foreach inst [$::block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr outputs
    set net [$iterm getNet]
    incr loads [expr {[sink_count $net] + [llength [$net getBTerms]]}]
  }
  if {$outputs && !$loads} {
    lappend removed [$inst getName]
  }
}
foreach name $removed {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    detach $iterm
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set changed_nets [$net getName] $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] cells left without a load removed: [join $removed {, }]"

# scan: the nine flip-flops join the clk chain whose neighbouring pair is
# nearest the DRIFT register, never the apb_clk chain
set chains {}
set chain_file [open $::env(MINHITS_CHAINS) r]
while {[gets $chain_file line] >= 0} {
  lassign $line chain position name
  lappend chains [list $chain $position $name]
}
close $chain_file
set best {}
for {set index 0} {$index < [llength $chains] - 1} {incr index} {
  lassign [lindex $chains $index] chain position first
  lassign [lindex $chains $index+1] next_chain next_position second
  if {$chain != $next_chain || $chain >= $::env(SCAN_CORE_CHAINS)} continue
  set distance 0
  foreach name [list $first $second] {
    lassign [location [$::block findInst $name]] x y
    incr distance [expr {abs($x - $drift_x) + abs($y - $drift_y)}]
  }
  if {![llength $best] || $distance < [lindex $best 1]} {
    set best [list $index $distance]
  }
}
lassign $best after distance
lassign [lindex $chains $after] chain position first
set second [lindex $chains $after+1 2]
if {[string match u_apb_bridge.* $first] || [string match u_apb_bridge.* $second]} {
  error "eco: the chosen chain $chain holds the APB bridge"
}
set next_scan [[$::block findInst $second] findITerm SCD]
set scan_data [$next_scan getNet]
foreach inst $min_hits_flops {
  attach [$inst findITerm SCD] $scan_data
  set scan_data [[$inst findITerm Q] getNet]
}
move_pin $next_scan $scan_data
puts "eco: chain $chain takes the nine flip-flops between $first and $second"

set chain_file [open $::env(MINHITS_CHAINS_OUT) w]
set shift 0
foreach entry $chains {
  lassign $entry entry_chain entry_position name
  if {$entry_chain == $chain && $entry_position > $position} {
    set entry_position [expr {$entry_position + 9}]
  }
  puts $chain_file "$entry_chain $entry_position $name"
  if {$entry_chain == $chain && $entry_position == $position} {
    foreach inst $min_hits_flops {
      puts $chain_file "$chain [incr entry_position] [$inst getName]"
    }
  }
}
close $chain_file

# places: the register file's cells beside the DRIFT register or their
# pins, the comparison and the mask at the egress input, each copy beside
# its original
set egress_x 0
set egress_y 0
set egress_cells 0
foreach iterm [$kept getITerms] {
  if {![$iterm isInputSignal] || [string match eco_minhits_* [[$iterm getInst] getName]]} continue
  lassign [location [$iterm getInst]] x y
  incr egress_x $x
  incr egress_y $y
  incr egress_cells
}
set egress_x [expr {$egress_x / $egress_cells}]
set egress_y [expr {$egress_y / $egress_cells}]

proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [location $other_inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

dict for {function cells} $added {
  foreach inst $cells {
    switch $function {
      compare - mask {
        set place [list $egress_x $egress_y]
      }
      copy {
        set place [location [$::block findInst [dict get $copy_of [$inst getName]]]]
      }
      register - clock {
        set place [list $drift_x $drift_y]
      }
      default {
        set place [pin_centre $inst]
      }
    }
    if {![llength $place]} {
      set place [pin_centre $inst]
    }
    if {![llength $place]} {
      set place [list $drift_x $drift_y]
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
set total 0
dict for {function cells} $added {
  puts [format "eco: added %-9s %3d cells" $function [llength $cells]]
  incr total [llength $cells]
}
puts "eco: added $total cells"
report_step edited

# Every start cell and every net that the change did not touch stays as it
# is: the repairs below may size and buffer only the new cells and nets.
foreach inst [$::block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set touched [dict create]
dict for {function cells} $added {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed_nets] {
  dict set touched $name 1
}
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [dict size $touched] nets touched"

# the new cells are legalized around the start cells before the crossing is
# buffered by its placed length
set locked {}
foreach inst [$::block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

repair_design -max_wire_length $::env(MINHITS_MAX_WIRE) -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design
repair_timing -setup -setup_margin $::env(MINHITS_SETUP_MARGIN)
report_step setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_step hold

# the added cells by function, for the release note
set list_file [open $::env(MINHITS_ADDED) w]
foreach inst [$::block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set master [$inst getMaster]
    puts $list_file [format "%s %s %.3f" [$inst getName] [$master getName] \
      [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]]
  }
}
close $list_file
set list_file [open $::env(MINHITS_START_CELLS) w]
foreach name [dict keys $start_cells] {
  if {[lsearch -exact $removed $name] < 0} {
    puts $list_file $name
  }
}
close $list_file
set list_file [open $::env(MINHITS_REMOVED) w]
foreach name $removed {
  puts $list_file $name
}
close $list_file

# Nets that lost or gained a pin lose their wires, so that the router takes
# them again with the nets of the new and moved cells.
set unrouted 0
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $unrouted nets with changed pins unrouted"
route_edits $before functional
write_layout 10_functional
