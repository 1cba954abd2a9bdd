source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "utilization needs a layout (CHECK_DEF), not a netlist"
}
set start_pct $::env(CORE_UTILIZATION)
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
set is_floorplan [expr {[info exists ::env(UTILIZATION_FLOORPLAN)] && $::env(UTILIZATION_FLOORPLAN)}]

set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Fill, decap and tap cells take no part. Decap cells are spacers in the kit's
# LEF, as fill cells are, but are told apart by name for kits that class them
# as core cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cells == 0} {
  check_error "$design_source has no core rows or no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "standard cells %d, %.0f um2; macros %d, %.0f um2; fill, decap and tap cells left out %d" \
  $cells $cell_area $macros $macro_area $left_out]
puts [format "FIGURE utilization_pct %.2f" $utilization]

set offset [expr {$utilization - $start_pct}]
if {!$is_floorplan} {
  puts [format "PASS utilization %.2f%%, %+.2f points from the floorplan's %s%%" $utilization $offset $start_pct]
  exit 0
}
if {abs($offset) > $tolerance} {
  puts [format "FAIL floorplan utilization %.2f%% is %+.2f points from %s%%, more than %s" $utilization $offset $start_pct $tolerance]
  exit 1
}
puts [format "PASS floorplan utilization %.2f%% is within %s point of %s%%" $utilization $tolerance $start_pct]
