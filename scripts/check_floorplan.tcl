read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

proc pass {text} {
  puts "ok   $text"
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# outline and utilization
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $::env(CORE_ASPECT_RATIO)) > 0.01} {
  fault [format "core height over width is %.3f, not %s" $aspect $::env(CORE_ASPECT_RATIO)]
} else {
  pass [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]
}
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $memory_area) / ($core_width * $core_height)}]
if {$utilization < $::env(CORE_UTILIZATION) - 0.5 || $utilization > $::env(MAX_UTILIZATION)} {
  fault [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization $::env(CORE_UTILIZATION) $::env(MAX_UTILIZATION)]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, memories %.0f um2)" $utilization $cell_area $memory_area]
}

# memory column: order from the north, orientation, one x, north edge, regions
set expected {
  RM_IHPSG13_1P_256x64_c2_bm_bist *u_frame_ram0* R0
  RM_IHPSG13_1P_256x64_c2_bm_bist *u_frame_ram1* MX
  RM_IHPSG13_1P_256x64_c2_bm_bist *u_frame_ram2* R0
  RM_IHPSG13_1P_256x64_c2_bm_bist *u_frame_ram3* MX
  RM_IHPSG13_1P_64x64_c2_bm_bist *u_table_ram* R0
}
set column {}
set column_faults 0
foreach {master pattern orientation} $expected {
  set found {}
  foreach inst $memories {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    incr column_faults
    fault "[llength $found] memories of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  lappend column $inst
  if {[$inst getOrient] ne $orientation} {
    incr column_faults
    fault "[$inst getName] is placed [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    incr column_faults
    fault "[$inst getName] is not fixed"
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[llength $column] == 5} {
  set top [[lindex $column 0] getBBox]
  for {set i 1} {$i < 5} {incr i} {
    set upper [[lindex $column [expr {$i - 1}]] getBBox]
    set lower [[lindex $column $i] getBBox]
    if {[$lower yMax] > [$upper yMin] || [$lower xMin] != [$upper xMin]} {
      incr column_faults
      fault "[[lindex $column $i] getName] does not stand below [[lindex $column [expr {$i - 1}]] getName] in one column"
    }
  }
  if {[$core yMax] - [$top yMax] > $row_height} {
    incr column_faults
    fault "the memory column does not stand against the north edge"
  }
  set west [microns [expr {[$top xMin] - [$core xMin]}]]
  set east [microns [expr {[$core xMax] - [$top xMax]}]]
  set ratio [expr {$east / $west}]
  if {abs($ratio - $::env(EAST_TO_WEST_RATIO)) > 0.05 * $::env(EAST_TO_WEST_RATIO)} {
    incr column_faults
    fault [format "east region %.1f um is %.2f times the west region %.1f um" $east $ratio $west]
  }
  if {$column_faults == 0} {
    pass [format "memory column at x %.2f, orientations R0 MX R0 MX R0, west %.1f um, east %.1f um" [microns [$top xMin]] $west $east]
  }
}

# keep-outs: no cell within the halo beside a memory, nor on one
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach memory $memories {
    set keepout [$memory getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies within the keep-out of [$memory getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell on a memory or within $::env(MACRO_PLACE_HALO) um beside one"
}

# fences: members inside, nothing else inside
set fence_faults 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr fence_faults
      fault "[$inst getName] lies outside its fence [$group getName]"
    }
  }
  foreach box $boxes {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq $group || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr fence_faults
        fault "[$inst getName] lies inside the fence [$group getName]"
      }
    }
  }
}
if {$fence_faults == 0} {
  pass "[llength [$block getGroups]] fences hold their cells and no others"
}

# pins: edge, layer and order as the pin order file gives them
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

set edges {}
set edge_file [open $::env(PIN_ORDER_FILE)]
while {[gets $edge_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "edge"} {
    set edge [lindex $line 1]
    set layer($edge) [lindex $line 2]
    set order($edge) {}
    continue
  }
  set names {}
  set pattern [string map {[ \\[ ] \\]} $line]
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    fault "no port matches $line in the pin order file"
  }
  lappend order($edge) {*}[lsort -dictionary $names]
}
close $edge_file
set pin_faults 0
set listed {}
foreach edge {west east south north} {
  set previous -1
  foreach name $order($edge) {
    lappend listed $name
    lassign [pin_place $name] pin_layer x y
    if {$pin_layer ne $layer($edge)} {
      incr pin_faults
      fault "$name is on layer $pin_layer, not $layer($edge)"
      continue
    }
    switch $edge {
      west { set on_edge [expr {$x - [$die xMin] < 2 * $dbu}]; set along $y }
      east { set on_edge [expr {[$die xMax] - $x < 2 * $dbu}]; set along $y }
      south { set on_edge [expr {$y - [$die yMin] < 2 * $dbu}]; set along $x }
      north { set on_edge [expr {[$die yMax] - $y < 2 * $dbu}]; set along $x }
    }
    if {!$on_edge} {
      incr pin_faults
      fault "$name is not on the $edge edge"
    }
    if {$along <= $previous} {
      incr pin_faults
      fault "$name is out of order on the $edge edge"
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    incr pin_faults
    fault "[$bterm getName] is missing from the pin order file"
  }
}
foreach input $order(south) output $order(north) {
  if {[lindex [pin_place $input] 1] != [lindex [pin_place $output] 1]} {
    incr pin_faults
    fault "$output does not lie at the x of $input"
  }
}
if {$pin_faults == 0} {
  pass "[llength $listed] pins on their edges and layers, in order, bypass outputs above their inputs"
}

# scan chains: scan_in[k] through the scan inputs to scan_out[k]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set iterm $next
  }
  return {}
}

# the scan inputs and ports that a net reaches through buffers and inverter
# pairs; an odd count of inverters on the way marks the load as inverted
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
        if {$inverted} {
          fault "the scan input of [$inst getName] is inverted"
        }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match scan_out_gate_* [$inst getName]]
                && [[$iterm getMTerm] getName] eq "A"} {
        # the chain's end reaches its port through the AND with scan_en, which repair may resize
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  list $loads $ports
}

# spare flip-flops stand in no chain until a change takes one, which joins
# its clock pin to a leaf and stitches it into a chain
set scan_flops {}
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && ($clock_net eq "NULL" || [string match spare_* [$clock_net getName]])} {
    incr spare_flops
  } else {
    if {[string match spare_* [$inst getName]]} {
      incr used_spares
    }
    lappend scan_flops $inst
  }
}
if {$spare_flops} {
  puts "     $spare_flops spare flip-flops, counted apart"
}
if {$used_spares} {
  puts "     $used_spares spare flip-flops on a clock, counted with the scan flops"
}
set chained {}
set chain_faults 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set expected_clock [expr {$index < $::env(SCAN_CORE_CHAINS) ? "clk" : "apb_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last {}
  while {1} {
    lassign [scan_loads $net] loads ports
    if {"scan_out\[$index\]" in $ports} {
      if {[llength $loads]} {
        incr chain_faults
        fault "chain $index goes on past scan_out\[$index\]"
      }
      break
    }
    if {[llength $loads] != 1} {
      incr chain_faults
      fault "chain $index splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $chained $inst]} {
      incr chain_faults
      fault "chain $index runs through [$inst getName] a second time"
      break
    }
    dict set chained $inst $index
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $expected_clock} {
      incr chain_faults
      fault "chain $index holds [$inst getName], clocked from [expr {$root eq "" ? "nothing" : $root}]"
    }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      incr chain_faults
      fault "chain $index stops at [$inst getName], whose Q is open"
      break
    }
  }
  if {$last ne {} && [string match *.stage1* [$last getName]]} {
    incr chain_faults
    fault "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "     chain $index: $length flops on $expected_clock"
}
if {[dict size $chained] != [llength $scan_flops]} {
  incr chain_faults
  fault "[dict size $chained] of [llength $scan_flops] scan flops are on a chain"
}
foreach inst $scan_flops {
  if {![string match *.stage1* [$inst getName]]} continue
  set readers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set readers [$iterm getInst] 1
    }
  }
  if {[dict size $readers] != 1} {
    incr chain_faults
    fault "synchronizer stage [$inst getName] feeds [dict size $readers] cells"
  }
}
if {$chain_faults == 0} {
  pass "$::env(SCAN_CHAINS) chains hold all [llength $scan_flops] scan flops, each on one clock"
}

# routing layers: the flow's range, and nothing on TopMetal2
if {$::env(MIN_ROUTING_LAYER) ne "Metal1" || $::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
  fault "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal1 to TopMetal1"
}
set top_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_faults
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_faults
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name eq "TopMetal2"} {
        incr top_faults
      }
      if {[[$bterm getNet] getSigType] in {POWER GROUND} && $name ne "TopMetal1"} {
        incr top_faults
        fault "supply pin [$bterm getName] is on $name"
      }
    }
  }
}
if {$top_faults} {
  fault "$top_faults shapes on TopMetal2 or supply pins off TopMetal1"
} else {
  pass "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on TopMetal1, nothing on TopMetal2"
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: passed"
