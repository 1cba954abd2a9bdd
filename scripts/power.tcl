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

# A routed design has its tree, so its clocks propagate.
set routed [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  require_file $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  set basis "routed design, extracted parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set basis "placed design, parasitics estimated from placement, ideal clocks: an estimate"
}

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
  set powers [sta::design_power [sta::cmd_scene]]
  if {[llength $powers] != 24} {
    check_error "unexpected power result for the $run run"
  }
  set total [lindex $powers 3]
  set macro [lindex $powers 19]
  set pad [lindex $powers 23]
  set cells($run) [expr {($total - $macro - $pad) * 1e3}]
  puts [format "%-8s standard cells %8.3f mW, memories %8.3f mW, %d pins annotated, %d missing" \
    $run $cells($run) [expr {$macro * 1e3}] $annotated $missing]
}
if {$cells(full) <= 0} {
  check_error "no standard-cell power under full load"
}

set idle_pct [expr {100.0 * $cells(idle) / $cells(full)}]
set quarter_pct [expr {100.0 * $cells(quarter) / $cells(full)}]
puts "basis: typical corner, $basis"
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
  puts "FAIL power ratio of full load: [join $misses {, }]"
  exit 1
}
puts [format "PASS power ratio of full load: idle %.1f%% (at most %s%%), quarter load %.1f%% (at most %s%%)" \
  $idle_pct $idle_limit $quarter_pct $quarter_limit]
