# The sticky flags mapped by name onto spare cells of the release-1.6
# layout. Only connections change: every cell keeps its place, size and
# name, and the wiring of the touched nets is cut and extended afterwards.
read_db $::env(FLAGS_START)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the generated group list of the start layout
set group_cells [dict create]
set tie_nets [dict create]
set list_file [open $::env(FLAGS_GROUPS) r]
while {[gets $list_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    cell { dict set group_cells [lindex $words 1] [lindex $words 2] }
    tie { dict set tie_nets [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
  }
}
close $list_file

proc spare {name master} {
  if {![dict exists $::group_cells $name]} {
    error "flags: $name is not in the group list"
  }
  if {[dict get $::group_cells $name] ne $master} {
    error "flags: $name is a [dict get $::group_cells $name], not a $master"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "flags: $name is not on the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "flags: no net $name"
  }
  return $net
}

proc register_output {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flags: [llength $found] registers named $name"
  }
  return [[[lindex $found 0] findITerm Q] getNet]
}

# every pin that changes net is logged for the wiring steps
set edits [open $::env(FLAGS_EDITS) w]
proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# The spares and the tree nets carry a hold, lifted for each connection.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set old [$iterm getNet]
  set held_nets {}
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      lappend held_nets [list $each [$each isDoNotTouch]]
      $each setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    puts $::edits "cut [$old getName] [pin_name $iterm]"
    $iterm disconnect
  }
  $iterm connect $net
  puts $::edits "join [$net getName] [pin_name $iterm]"
  $inst setDoNotTouch $held_inst
  foreach each $held_nets {
    [lindex $each 0] setDoNotTouch [lindex $each 1]
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && ![string match spare_* [$old getName]]} {
    error "flags: [pin_name $iterm] is on [$old getName], not a spare tie"
  }
  rewire $iterm $net
}

proc move {iterm net} {
  rewire $iterm $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block flags_$name]
  if {$net eq "NULL"} {
    error "flags: net flags_$name exists"
  }
  $net setSigType SIGNAL
  puts $::edits "new flags_$name"
  return $net
}

proc output {inst pin name} {
  set net [new_net $name]
  connect $inst $pin $net
  return $net
}

# start nets
set word_low_n [find_net _00749_]
set address_2 [register_output {u_apb_bridge.addr_hold[2]}]
set address_3 [find_net net9691]
set write_n [find_net _02078_]
set write_data_2 [find_net net5163]
set write_data_3 [register_output {u_apb_bridge.req_wdata[3]}]
set perform [find_net eco_minhits_net_perform]
set drop_n [find_net _00781_]
set valid [find_net net15951]
set kept_n [find_net _00719_]
set held_valid [register_output u_track_egress.held_valid]
set gated_leaf [find_net clknet_leaf_14__00323_]
set egress_leaf [find_net clknet_leaf_15_clk]

# the cells behind each start net are checked, so that a renamed net fails
proc expect_copy {net master source} {
  set driver [expect_driver $net $master]
  set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$input ne [register_output $source]} {
    error "flags: [$net getName] is no copy of $source"
  }
}

proc expect_driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[[$iterm getInst] getMaster] getName]
      if {$found ne $master} {
        error "flags: [$net getName] is driven by a $found, not a $master"
      }
      return [$iterm getInst]
    }
  }
  error "flags: [$net getName] has no driver"
}
# Where a start net runs on Metal5, a buffered or inverted copy of it on the
# lower layers is taken instead, so that its wiring can be extended.
expect_copy $address_3 sg13g2_buf_1 {u_apb_bridge.addr_hold[3]}
expect_copy $write_n sg13g2_inv_1 u_apb_bridge.req_write
expect_copy $write_data_2 sg13g2_buf_1 {u_apb_bridge.req_wdata[2]}
expect_copy $valid sg13g2_buf_1 u_eigen_solver.eg_valid
expect_driver $word_low_n sg13g2_nand3b_1
expect_driver $drop_n sg13g2_nand2b_1
expect_driver $perform sg13g2_nor3_1
# The suppressed take reads the inverse of release 1.5's kept term rather
# than the comparison itself, whose weak driver feeds the egress's most
# critical path (held_word, +0.33 ns in release 1.6).
set kept_inverter [expect_driver $kept_n sg13g2_inv_2]
if {[[$kept_inverter findITerm A] getNet] ne [find_net eco_minhits_net_kept]} {
  error "flags: _00719_ is not the inverse of eco_minhits_net_kept"
}
set gated_buffer [expect_driver $gated_leaf sg13g2_buf_2]
set egress_buffer [expect_driver $egress_leaf sg13g2_buf_8]

# STATUS decode and access, full group 01 beside the address registers
set cell [spare spare_full01_nor1_0 sg13g2_nor2_1]
connect $cell A $word_low_n
connect $cell B $address_2
set status_word [output $cell Y status_word]

set cell [spare spare_full01_nand1_0 sg13g2_nand2_1]
connect $cell A $status_word
connect $cell B $address_3
set is_status_n [output $cell Y is_status_n]

# read and write strobes and the clears, full group 03 beside the read data
set cell [spare spare_full03_inv2_0 sg13g2_inv_2]
connect $cell A $perform
set perform_n [output $cell Y perform_n]

set cell [spare spare_full03_nor1_0 sg13g2_nor2_1]
connect $cell A $is_status_n
connect $cell B $perform_n
set status_access [output $cell Y status_access]

set cell [spare spare_full03_mux1_1 sg13g2_mux2_1]
connect $cell A1 $status_access
connect $cell S $write_n
set read_status [output $cell X read_status]

set cell [spare spare_full03_mux1_0 sg13g2_mux2_1]
connect $cell A0 $status_access
connect $cell S $write_n
set write_status [output $cell X write_status]

set cell [spare spare_full03_nand1_0 sg13g2_nand2_1]
connect $cell A $write_status
connect $cell B $write_data_2
set clear_dropped_n [output $cell Y clear_dropped_n]

set cell [spare spare_full03_nand2_0 sg13g2_nand2_2]
connect $cell A $write_status
connect $cell B $write_data_3
set clear_suppressed_n [output $cell Y clear_suppressed_n]

# dropped, on a leaf of the register file's unit gate
set cell [spare spare_full03_inv1_0 sg13g2_inv_1]
connect $cell A $drop_n
set drop [output $cell Y drop]

set dropped_flop [spare spare_full03_flop1_1 sg13g2_sdfrbpq_1]
set dropped [output $dropped_flop Q dropped]

set cell [spare spare_full03_ao1_0 sg13g2_a21o_1]
connect $cell A1 $dropped
connect $cell A2 $clear_dropped_n
connect $cell B1 $drop
set dropped_next [output $cell X dropped_next]
connect $dropped_flop D $dropped_next
connect $dropped_flop CLK $gated_leaf

# the clear crosses east through the repeater groups
set crossing $clear_suppressed_n
set index 0
foreach group {05 01 02 03} {
  set cell [spare spare_repeater${group}_buf4_0 sg13g2_buf_4]
  connect $cell A $crossing
  set crossing [output $cell X clear_east_[incr index]]
}

# suppressed, on an ungated leaf at the egress, critical group 51
set cell [spare spare_critical51_nand2_0 sg13g2_nand2_2]
connect $cell A $valid
connect $cell B $kept_n
set short_valid_n [output $cell Y short_valid_n]

set cell [spare spare_critical51_nor2_0 sg13g2_nor2_2]
connect $cell A $short_valid_n
connect $cell B $held_valid
set suppressed_take [output $cell Y suppressed_take]

set suppressed_flop [spare spare_critical51_flop1_0 sg13g2_sdfrbpq_1]
set suppressed [output $suppressed_flop Q suppressed]

set cell [spare spare_critical51_ao2_0 sg13g2_a21o_2]
connect $cell A1 $suppressed
connect $cell A2 $crossing
connect $cell B1 $suppressed_take
set suppressed_next [output $cell X suppressed_next]
connect $suppressed_flop D $suppressed_next
connect $suppressed_flop CLK $egress_leaf

# the flag crosses west
set crossing $suppressed
set index 0
foreach group {03 02 01 05} {
  set cell [spare spare_repeater${group}_buf4_1 sg13g2_buf_4]
  connect $cell A $crossing
  set crossing [output $cell X suppressed_west_[incr index]]
}

# read data: STATUS bits 2 and 3 through a multiplexer ahead of ack_rdata
foreach {bit flag cell_name} [list 2 $dropped spare_full03_mux1_2 3 $crossing spare_full03_mux1_3] {
  set register_data {}
  foreach iterm [[register_output "u_reg_file.ack_rdata\[$bit\]"] getITerms] {
    if {[$iterm isOutputSignal]} {
      set register_data [[$iterm getInst] findITerm D]
    }
  }
  set data [$register_data getNet]
  expect_driver $data sg13g2_a21o_1
  set cell [spare $cell_name sg13g2_mux2_1]
  connect $cell A0 $data
  connect $cell A1 $flag
  connect $cell S $read_status
  move $register_data [output $cell X read_data_$bit]
}

# ID 0x52540003: release 1.5's gate that cleared bit 0 of ID passes it on
set id_gate [$block findInst eco_minhits_id_bit_0]
if {$id_gate eq "NULL" || [[$id_gate getMaster] getName] ne "sg13g2_nor2b_1"} {
  error "flags: no gate eco_minhits_id_bit_0"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest spare tie-low net with a free load
proc tie_low_near {inst} {
  lassign [centre $inst] x y
  set best {}
  dict for {name tie} $::tie_nets {
    if {[lindex $tie 0] ne "lo"} continue
    set net [$::block findNet $name]
    if {[llength [$net getITerms]] > 8} continue
    lassign [centre [$::block findInst [lindex $tie 1]]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}
move [$id_gate findITerm A] [tie_low_near $id_gate]

# scan: each used flip-flop joins the clk chain between the neighbouring
# pair nearest it, never the apb_clk chain
set chains {}
set chain_file [open $::env(FLAGS_CHAINS) r]
while {[gets $chain_file line] >= 0} {
  lappend chains [regexp -all -inline {\S+} $line]
}
close $chain_file
set chain_insts [dict create]
foreach inst [$block getInsts] {
  dict set chain_insts [string map {\\ {}} [$inst getName]] $inst
}

proc stitch {flop} {
  lassign [centre $flop] x y
  set best {}
  for {set index 0} {$index < [llength $::chains] - 1} {incr index} {
    lassign [lindex $::chains $index] chain position first
    lassign [lindex $::chains $index+1] next_chain next_position second
    if {$chain != $next_chain || $chain >= $::env(SCAN_CORE_CHAINS)} continue
    set distance 0
    foreach name [list $first $second] {
      lassign [centre [dict get $::chain_insts [string map {\\ {}} $name]]] cell_x cell_y
      incr distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    }
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $index $distance]
    }
  }
  set index [lindex $best 0]
  lassign [lindex $::chains $index] chain position first
  set second [lindex $::chains $index+1 2]
  set next_scan [[dict get $::chain_insts [string map {\\ {}} $second]] findITerm SCD]
  set scan_data [$next_scan getNet]
  connect $flop SCD $scan_data
  move $next_scan [[$flop findITerm Q] getNet]
  puts "flags: [$flop getName] joins chain $chain between $first and $second"
  set ::chains [linsert $::chains $index+1 [list $chain [expr {$position + 1}] [$flop getName]]]
  for {set later [expr {$index + 2}]} {$later < [llength $::chains]} {incr later} {
    lassign [lindex $::chains $later] later_chain later_position name
    if {$later_chain != $chain} break
    lset ::chains $later [list $later_chain [expr {$later_position + 1}] $name]
  }
}
stitch $dropped_flop
stitch $suppressed_flop

set chain_file [open $::env(FLAGS_CHAINS_OUT) w]
foreach entry $::chains {
  puts $chain_file [join $entry " "]
}
close $chain_file
close $edits

# the mapping, with each used cell's distance to the start cells it meets
set mapping [open $::env(FLAGS_MAPPING) w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set used 0
  set nearest {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[string match tree_* [$net getName]]} continue
    set used 1
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match spare_* [$other_inst getName]]} continue
      lassign [centre $inst] x y
      lassign [centre $other_inst] other_x other_y
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
      if {![llength $nearest] || $distance < [lindex $nearest 1]} {
        set nearest [list [$other_inst getName] $distance]
      }
    }
  }
  if {!$used} continue
  lassign [centre $inst] x y
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
  puts $mapping [format "%s %s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] \
    [join $outputs ,] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[llength $nearest] ? [lindex $nearest 0] : "-"}] \
    [expr {[llength $nearest] ? [format %.1f [lindex $nearest 1]] : "-"}]]
}
close $mapping

# the used flip-flops and the RTL registers that they become, for equivalence
set registers [open $::env(FLAGS_REGISTERS) w]
puts $registers "[$dropped_flop getName] u_reg_file.dropped"
puts $registers "[$suppressed_flop getName] u_track_egress.suppressed"
close $registers

write_db $::env(FLAGS_OUT).odb
write_def $::env(FLAGS_OUT).def
write_verilog $::env(FLAGS_OUT).v
