set block [ord::get_db_block]
array set scan_twin $::env(SCAN_FLOP_MAP)
set scan_masters {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set scan_input [$inst findITerm SCD]
  if {[$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
  }
  $scan_input connect $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# removes a cell whose outputs reach nothing, and then its drivers alike;
# nets are looked up by name, since one can go with the last cell on it
proc sweep {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend inputs [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach name $inputs {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        sweep [$iterm getInst]
      }
    }
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# scan flops by the clock that reaches them
set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_count
  }
}
set domain_flops {}
foreach clock {clk apb_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock $flops
}
set core_flops [dict get $domain_flops clk]
set apb_flops [dict get $domain_flops apb_clk]
if {[llength $core_flops] + [llength $apb_flops] != $scan_count} {
  error "scan: [llength $core_flops] flops on clk and [llength $apb_flops] on apb_clk, of $scan_count scan flops"
}

# A synchronizer's first stage shifts straight into the stage after it, so
# that it feeds only that flop and never ends a chain.
set follows {}
foreach inst [concat $core_flops $apb_flops] {
  if {![string match *.stage1* [$inst getName]]} continue
  set next {}
  foreach iterm [loads_of [output_net $inst Q]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follows [lindex $next 0] $inst
}

proc units_of {flops} {
  set units {}
  foreach inst $flops {
    if {[dict exists $::follows $inst]} continue
    set members [list $inst]
    if {[string match *.stage1* [$inst getName]]} {
      dict for {next first} $::follows {
        if {$first eq $inst} {
          lappend members $next
        }
      }
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }
  return $units
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Each chain takes a stripe of the die, runs east along its lower half and
# back west along its upper half, so that it starts and ends near the scan
# pins on the west edge.
proc order_chain {units} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set out [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $units $half end]]
  concat $out $back
}

proc split_chains {units count} {
  set units [lsort -integer -index 1 $units]
  set total [flop_count $units]
  set chains {}
  set chain {}
  set taken 0
  foreach unit $units {
    lappend chain $unit
    incr taken [llength [lindex $unit 2]]
    if {[llength $chains] < $count - 1 && $taken >= $total * ([llength $chains] + 1) / $count} {
      lappend chains [order_chain $chain]
      set chain {}
    }
  }
  lappend chains [order_chain $chain]
  return $chains
}

set chains [split_chains [units_of $core_flops] $::env(SCAN_CORE_CHAINS)]
lappend chains {*}[split_chains [units_of $apb_flops] [expr {$::env(SCAN_CHAINS) - $::env(SCAN_CORE_CHAINS)}]]

# stitch each chain from scan_in[k] to scan_out[k]
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      connect_scan_input $inst $previous
      set previous [output_net $inst Q]
      puts $chain_file "$index $length [$inst getName]"
      incr length
    }
  }
  # The chain's end reaches its port through an AND with scan_en, so that the
  # port is known and quiet in functional mode whatever the last flop holds.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$index"]
  set last [lindex [lindex $chain end] 2 end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  set enable [port_net scan_en]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$gate findITerm B] connect $enable
  $enable setDoNotTouch $held
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  if {$old ne "NULL"} {
    set old_name [$old getName]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        sweep [$iterm getInst]
      }
    }
    set old [$block findNet $old_name]
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $index has $length flops"
  incr index
}
close $chain_file
