source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "power needs the layout (CHECK_DEF), not a netlist"
}
set idle_limit [expr {[info exists ::env(POWER_IDLE_PCT)] ? $::env(POWER_IDLE_PCT) : 15.0}]
set quarter_limit [expr {[info exists ::env(POWER_QUARTER_PCT)] ? $::env(POWER_QUARTER_PCT) : 40.0}]
set scope $::env(POWER_SCOPE)
array set activity $::env(POWER_ACTIVITY)
foreach run {full quarter idle} {
  if {![info exists activity($run)]} {
    check_error "no activity given for the $run run"
  }
  require_file $activity($run)
}

# The specification's limits hold at the slow corner, which alone is judged
# and broken down by unit.
set judged [expr {$check_corner eq "slow"}]

# A routed design has its tree, so its clocks propagate.
set routed [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  require_file $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  set basis "routed design, parasitics [file tail $::env(POWER_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set basis "placed design, parasitics estimated from placement, ideal clocks: an estimate"
}
if {$judged} {
  source [file join [file dirname [info script]] power_units.tcl]
}
set scene [sta::cmd_scene]

# Standard-cell power is the design's less its memories and pads. Every pin
# must take its activity from the run, so that a name the dump misses shows.
foreach run {full quarter idle} {
  read_vcd -scope $scope $activity($run)
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set missing 0
  foreach line [split $annotation \n] {
    if {[llength $line] != 2 || ![string is integer [lindex $line 1]]} continue
    if {[lindex $line 0] eq "unannotated"} {
      set missing [lindex $line 1]
    } elseif {[lindex $line 0] eq "vcd"} {
      set annotated [lindex $line 1]
    }
  }
  if {$annotated == 0 || $missing > 0.05 * ($annotated + $missing)} {
    check_error "the $run activity covers $annotated pins and misses $missing"
  }

  # design_power gives internal, switching, leakage and total for the
  # design, then for its sequential, combinational, clock, macro and pad cells
  set powers [sta::design_power $scene]
  if {[llength $powers] != 24} {
    check_error "unexpected power result for the $run run"
  }
  set part {}
  foreach index {0 1 2} {
    lappend part [expr {1e3 * ([lindex $powers $index] - [lindex $powers [expr {$index + 16}]] \
      - [lindex $powers [expr {$index + 20}]])}]
  }
  lassign $part internal switching leakage($run)
  set dynamic($run) [expr {$internal + $switching}]
  set cells($run) [expr {$dynamic($run) + $leakage($run)}]
  set sram($run) [expr {1e3 * [lindex $powers 19]}]
  puts [format "%-8s standard cells %8.3f mW (internal %.3f, switching %.3f, leakage %.3f), memories %8.3f mW, %d pins annotated, %d missing" \
    $run $cells($run) $internal $switching $leakage($run) $sram($run) $annotated $missing]

  if {$judged} {
    set sum_dynamic 0.0
    set sum_leakage 0.0
    foreach unit [lsort [array names unit_cells]] {
      set unit_dynamic 0.0
      set unit_leakage 0.0
      foreach cell $unit_cells($unit) {
        lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
        set unit_dynamic [expr {$unit_dynamic + $cell_internal + $cell_switching}]
        set unit_leakage [expr {$unit_leakage + $cell_leakage}]
      }
      set sum_dynamic [expr {$sum_dynamic + 1e3 * $unit_dynamic}]
      set sum_leakage [expr {$sum_leakage + 1e3 * $unit_leakage}]
      puts [format "UNIT %s %s %d %.4f %.5f" $run $unit [llength $unit_cells($unit)] \
        [expr {1e3 * $unit_dynamic}] [expr {1e3 * $unit_leakage}]]
    }
    if {abs($sum_dynamic + $sum_leakage - $cells($run)) > 1e-3 * $cells($run) + 1e-6} {
      check_error [format "the units of the $run run add up to %.4f mW, not %.4f mW" \
        [expr {$sum_dynamic + $sum_leakage}] $cells($run)]
    }
  }
}
if {$cells(full) <= 0} {
  check_error "no standard-cell power under full load"
}

set idle_pct [expr {100.0 * $cells(idle) / $cells(full)}]
set quarter_pct [expr {100.0 * $cells(quarter) / $cells(full)}]
puts "basis: $check_corner corner, $basis"
foreach run {full quarter idle} {
  puts [format "FIGURE power_${check_corner}_${run}_mw %.3f" $cells($run)]
  puts [format "FIGURE power_${check_corner}_${run}_dynamic_mw %.3f" $dynamic($run)]
  puts [format "FIGURE power_${check_corner}_${run}_leakage_mw %.4f" $leakage($run)]
  puts [format "FIGURE power_${check_corner}_${run}_sram_mw %.3f" $sram($run)]
}
puts [format "FIGURE power_${check_corner}_quarter_pct %.1f" $quarter_pct]
puts [format "FIGURE power_${check_corner}_idle_pct %.1f" $idle_pct]
if {!$judged} {
  puts "REPORTED $check_corner corner, not judged"
  exit 0
}

puts [format "FIGURE power_full_mw %.3f" $cells(full)]
puts [format "FIGURE power_quarter_mw %.3f" $cells(quarter)]
puts [format "FIGURE power_idle_mw %.3f" $cells(idle)]
puts [format "FIGURE power_quarter_pct %.1f" $quarter_pct]
puts [format "FIGURE power_idle_pct %.1f" $idle_pct]
set misses {}
if {$idle_pct > $idle_limit} {
  lappend misses [format "idle %.1f%% over %s%%" $idle_pct $idle_limit]
}
if {$quarter_pct > $quarter_limit} {
  lappend misses [format "quarter load %.1f%% over %s%%" $quarter_pct $quarter_limit]
}
if {[llength $misses]} {
  puts "FAIL power ratio of full load at the slow corner: [join $misses {, }]"
  exit 1
}
puts [format "PASS power ratio of full load at the slow corner: idle %.1f%% (at most %s%%), quarter load %.1f%% (at most %s%%)" \
  $idle_pct $idle_limit $quarter_pct $quarter_limit]
