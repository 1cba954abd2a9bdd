set_thread_count $::env(NUM_CORES)

# views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

# outline: the synthesized cells and the memories fill CORE_UTILIZATION of the
# core, whose height over width is CORE_ASPECT_RATIO
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
# every tied pin gets a tie cell of its own below, so the ties count in full
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_tie $driver]} continue
  set extra [expr {[llength [$net getITerms]] - 2}]
  if {$extra > 0} {
    set cell_area [expr {$cell_area + $extra * [area_of [$driver getMaster]]}]
  }
}
set core_area [expr {($cell_area + $memory_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
puts [format "outline: %d rows of %d sites give 52%% to this netlist" $rows $sites]

# From RTL freeze on the outline is fixed in rows and sites, and a netlist that
# would want another one only shows in the figure above and the utilization below.
if {[info exists ::env(FROZEN_CORE_ROWS)] && $::env(FROZEN_CORE_ROWS) ne ""} {
  set rows $::env(FROZEN_CORE_ROWS)
  set sites $::env(FROZEN_CORE_SITES)
  set core_height [expr {$rows * $row_height}]
  puts [format "outline: frozen at %d rows of %d sites, %.2f%% utilization" $rows $sites \
    [expr {($cell_area + $memory_area) * 100.0 / ($rows * $row_height * $sites * $site_width)}]]
}
set core_width [expr {$sites * $site_width}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]
puts [format "outline: cells %.0f um2, memories %.0f um2, core %.0f um2 wanted" $cell_area $memory_area $core_area]
puts [format "outline: core %.2f x %.2f um (%d rows), die %.2f x %.2f um" $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cells' grid of 0.48 um sites and 0.42 um Metal1 pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64

# One tie cell for each tied pin, so that each can sit at its pin. Once the
# clock tree is in, flow/ties.tcl lets at most TIE_MAX_FANOUT pins within
# TIE_MAX_DISTANCE um share a cell. The separation keeps the repairs from
# merging ties by limits of their own.
puts "ties: shared later by at most $::env(TIE_MAX_FANOUT) pins within $::env(TIE_MAX_DISTANCE) um of their cell"
foreach tie_pin $::env(TIE_CELLS) {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_pin
}

# memories by master and name
proc find_memory {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set frame_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
foreach index {0 1 2 3} {
  set frame($index) [find_memory $frame_master *u_frame_ram$index*]
}
set table [find_memory $table_master *u_table_ram*]

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells that sit beside a memory: its wrapper's registers (the read capture
# flops among them) and the cells whose output reaches only this memory, such
# as its ties and its enable gates.
proc memory_cells {memory} {
  set prefix [string range [$memory getName] 0 end-[string length u_macro]]
  set cells {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "$prefix*" [$inst getName]]} {
      dict set cells $inst 1
    }
  }
  foreach net [signal_nets $memory] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || $driver eq $memory} continue
    set only_here 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver && [$iterm getInst] ne $memory} {
        set only_here 0
      }
    }
    if {$only_here} {
      dict set cells $driver 1
    }
  }
  dict keys $cells
}

# Signals that run along a memory's edge: every net on its pins but ties. Each
# read bit leaves its capture flop as one signal.
proc memory_signals {memory} {
  set nets {}
  foreach net [signal_nets $memory] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_tie $driver]} continue
    lappend nets $net
  }
  return $nets
}

# cell area as placed after the scan swap
array set scan_twin $::env(SCAN_FLOP_MAP)
proc placed_area {cells} {
  set area 0.0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[info exists ::scan_twin($name)]} {
      set name $::scan_twin($name)
    }
    set area [expr {$area + [area_of [$::db findMaster $name]]}]
  }
  return $area
}

set frame_width [microns [[$frame(0) getMaster] getWidth]]
set frame_height [microns [[$frame(0) getMaster] getHeight]]
set table_height [microns [[$table getMaster] getHeight]]
set halo $::env(MACRO_PLACE_HALO)
set clearance $::env(MACRO_ROW_CLEARANCE)

# A channel holds the capture rows of its two memories, and above them the
# tracks of their signals on the horizontal layers Metal3 and Metal5.
set horizontal_pitch [expr {([microns [[$tech findLayer Metal3] getPitch]] + [microns [[$tech findLayer Metal5] getPitch]]) / 2}]

proc capture_rows {cells} {
  set row_area [expr {$::frame_width * $::row_height * $::env(REGION_FILL)}]
  expr {int(ceil([placed_area $cells] / $row_area))}
}

proc channel_height {name memories} {
  set cells {}
  set nets {}
  foreach memory $memories {
    lappend cells {*}[memory_cells $memory]
    foreach net [memory_signals $memory] {
      dict set nets $net 1
    }
  }
  set rows [capture_rows $cells]
  set signals [dict size $nets]
  set tracks [expr {$signals / 2.0 * $::horizontal_pitch / $::env(CHANNEL_TRACK_USE)}]
  set height [expr {ceil(($rows * $::row_height + $tracks) / $::row_height) * $::row_height}]
  puts [format "channel %s: %d cells in %d rows, %d signals on %.1f um of tracks, height %.2f um" \
    $name [llength $cells] $rows $signals $tracks $height]
  return $height
}

# Memory column against the north edge, offset west so that the east region is
# EAST_TO_WEST_RATIO times as wide as the west one. From the north: frame
# buffers 0 (R0) and 1 (MX) face channel A, 2 (R0) and 3 (MX) face channel B,
# and the table (R0) faces the time-walk logic below it. Each pin edge stands
# clear of the rows by MACRO_ROW_CLEARANCE.
set west_width [expr {($core_width - $frame_width) / (1.0 + $::env(EAST_TO_WEST_RATIO))}]
set column_llx [snap [expr {$core_llx + $west_width}] 0 $site_width]
set column_urx [expr {$column_llx + $frame_width}]

set frame0_y [expr {[snap_down [expr {$core_ury - $frame_height - $clearance}] $core_lly $row_height] + $clearance}]
set channel_a_top [expr {$frame0_y - $clearance}]
set channel_a_bottom [expr {$channel_a_top - [channel_height A [list $frame(0) $frame(1)]]}]
set frame1_y [expr {$channel_a_bottom + $clearance - $frame_height}]
set frame2_y [expr {[snap_down [expr {$frame1_y - $::env(MACRO_GAP) - $frame_height - $clearance}] $core_lly $row_height] + $clearance}]
set channel_b_top [expr {$frame2_y - $clearance}]
set channel_b_bottom [expr {$channel_b_top - [channel_height B [list $frame(2) $frame(3)]]}]
set frame3_y [expr {$channel_b_bottom + $clearance - $frame_height}]
set table_y [expr {[snap_down [expr {$frame3_y - $::env(MACRO_GAP) - $table_height - $clearance}] $core_lly $row_height] + $clearance}]
set table_cells [memory_cells $table]
set strip_top [expr {$table_y - $clearance}]
set strip_bottom [expr {$strip_top - [capture_rows $table_cells] * $row_height}]
puts [format "column: x %.2f to %.2f, y %.2f to %.2f; west region %.2f um, east region %.2f um" \
  $column_llx $column_urx $strip_bottom $core_ury [expr {$column_llx - $core_llx}] [expr {$core_urx - $column_urx}]]

foreach {memory y orientation} [list $frame(0) $frame0_y R0 $frame(1) $frame1_y MX \
    $frame(2) $frame2_y R0 $frame(3) $frame3_y MX $table $table_y R0] {
  place_macro -macro_name [$memory getName] -location [list $column_llx $y] -orientation $orientation -exact
  $memory setPlacementStatus LOCKED
}
cut_rows -halo_width_x $halo -halo_width_y [expr {$clearance - 0.2}]

# the memories must lie on the grid inside the core and apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set memories [list $frame(0) $frame(1) $frame(2) $frame(3) $table]
foreach memory $memories {
  set box [$memory getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$memory getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$memory getName] is off the manufacturing grid"
  }
  foreach other $memories {
    set next [$other getBBox]
    if {$other ne $memory && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "floorplan: [$memory getName] overlaps [$other getName]"
    }
  }
}

# fences
proc fence {name box cells} {
  lassign [lmap value $box { expr {round($value * $::dbu)} }] llx lly urx ury
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.2f x %.2f um" $name [llength $cells] [expr {($urx - $llx) / double($::dbu)}] [expr {($ury - $lly) / double($::dbu)}]]
}

# The capture registers, ties and enable gates of each memory are fenced into
# its channel or, for the table, into a strip under its pins. Other logic stays
# out, and soft blockages keep it out of the channels' mouths as well.
fence channel_a [list $column_llx $channel_a_bottom $column_urx $channel_a_top] \
  [concat [memory_cells $frame(0)] [memory_cells $frame(1)]]
fence channel_b [list $column_llx $channel_b_bottom $column_urx $channel_b_top] \
  [concat [memory_cells $frame(2)] [memory_cells $frame(3)]]
fence table_strip [list $column_llx $strip_bottom $column_urx $strip_top] $table_cells
foreach {bottom top} [list $channel_a_bottom $channel_a_top $channel_b_bottom $channel_b_top $strip_bottom $strip_top] {
  create_blockage -soft -region [list [expr {$column_llx - $halo}] $bottom $column_llx $top]
  create_blockage -soft -region [list $column_urx $bottom [expr {$column_urx + $halo}] $top]
}

# pin order
set edges {}
set edge_file [open $::env(PIN_ORDER_FILE)]
while {[gets $edge_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "edge"} {
    set edge [lindex $line 1]
    dict set edges $edge [lrange $line 2 end]
    set ports($edge) {}
    continue
  }
  lappend ports($edge) {*}[lsort -dictionary [lmap port [get_ports $line] { get_full_name $port }]]
}
close $edge_file

# bypass corridor west of the column, one pin pitch for each bit
set corridor_urx [expr {$column_llx - $halo}]
set corridor_llx [snap_down [expr {$corridor_urx - [llength $ports(south)] * $::env(BYPASS_PIN_PITCH)}] 0 $site_width]

proc port_net {name} {
  [$::block findBTerm $name] getNet
}

# The first bypass stage is fenced at the south end of the corridor and the
# second at the north end. The corridor between them is kept for the bus.
set first_stage {}
foreach name $ports(south) {
  foreach iterm [[port_net $name] getITerms] {
    lappend first_stage [$iterm getInst]
  }
}
set second_stage {}
foreach name $ports(north) {
  lappend second_stage [driver_of [port_net $name]]
}
set corridor_width [expr {$corridor_urx - $corridor_llx}]
foreach stage {first_stage second_stage} {
  set height($stage) [expr {ceil([placed_area [set $stage]] / ($corridor_width * $row_height * $::env(REGION_FILL))) * $row_height}]
}
fence bypass_first [list $corridor_llx $core_lly $corridor_urx [expr {$core_lly + $height(first_stage)}]] $first_stage
fence bypass_second [list $corridor_llx [expr {$core_ury - $height(second_stage)}] $corridor_urx $core_ury] $second_stage
create_blockage -soft -region [list $corridor_llx $strip_bottom $corridor_urx [expr {$core_ury - $height(second_stage)}]]

# pins: west and east on Metal3 spread over their part of the edge, south and
# north on Metal4 in the corridor
dict for {edge placement} $edges {
  set layer [lindex $placement 0]
  set count [llength $ports($edge)]
  set index 0
  foreach name $ports($edge) {
    if {$edge eq "west" || $edge eq "east"} {
      lassign [lrange $placement 1 2] from to
      set step [expr {($to - $from) * $die_height / $count}]
      set y [snap [expr {$from * $die_height + ($index + 0.5) * $step}] 0 0.42]
      set x [expr {$edge eq "west" ? 0 : $die_width}]
    } else {
      set x [snap [expr {$corridor_llx + ($index + 0.5) * $::env(BYPASS_PIN_PITCH)}] 0 0.48]
      set y [expr {$edge eq "south" ? 0 : $die_height}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
write_pin_placement $::env(REPORTS_DIR)/pins.txt

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
