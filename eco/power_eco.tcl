set_thread_count $::env(NUM_CORES)
source eco/procs.tcl
read_layout $::env(RECOVERY_START)/final.odb $::env(RECOVERY_SPEF_DIR)/start
freeze

# Nets on memory pins keep their wires. Routed again on the finished layout,
# some went round the memories, so that their slew broke the pin limit.
set held_nets {}
set held_cells {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
    foreach other [$net getITerms] {
      if {![[$other getInst] isDoNotTouch]} {
        [$other getInst] setDoNotTouch 1
        lappend held_cells [$other getInst]
      }
    }
  }
}
puts "eco: [llength $held_nets] nets on memory pins held"

report_scenes eco_start
report_step start
remove_fillers
set before [placements]
global_route -start_incremental

# Repair buffers go where the path through them keeps
# RECOVERY_REMOVE_SLACK and their driver then drives no more than the Liberty's
# fanout limit. The slackest go first.
set candidates {}
foreach inst [$::block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [$inst getName]
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || ![regexp $::env(RECOVERY_REPAIR_NAMES) $name]} continue
  lappend candidates [list $name [get_property [get_pins $name/X] slack_max]]
}
set removed 0
set kept [dict create slack 0 port 0 fanout 0 refused 0]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name slack
  if {$slack < $::env(RECOVERY_REMOVE_SLACK)} {
    dict incr kept slack
    continue
  }
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] || [llength [$input getBTerms]] || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    dict incr kept port
    continue
  }
  if {[sinks $input] - 1 + [sinks $output] > $::env(RECOVERY_MAX_FANOUT)} {
    dict incr kept fanout
    continue
  }
  set cells [llength [$::block getInsts]]
  remove_buffers $name
  if {[llength [$::block getInsts]] < $cells} {
    incr removed
  } else {
    dict incr kept refused
  }
}
puts "eco: $removed of [llength $candidates] repair buffers removed, kept for [join [dict keys $kept] {, }]: [join [dict values $kept] {, }]"
report_step buffers_removed

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design
# Downsizing is taken back whole where it ends a few picoseconds under its
# margin. It is then tried again with the margin a step higher.
repair_timing -setup -setup_margin $::env(RECOVERY_SETUP_GUARD)
report_step setup
set margin $::env(RECOVERY_SETUP_GUARD)
foreach attempt {1 2 3} {
  set area [cell_area]
  repair_timing -recover_power 100 -setup_margin $margin
  report_step recover_power
  if {[cell_area] < $area} break
  set margin [expr {$margin + $::env(RECOVERY_MARGIN_STEP)}]
}

# Hold buffers were placed on the estimated wires of the clock tree stage.
# On the released layout's extraction some have hold slack to spare: one goes
# where the hold slack past it, less its own delay, still keeps the flow's
# hold margin. Each is judged after the ones before it are gone, since some
# stand in chains.
set hold_removed 0
foreach inst [$::block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} continue
  set name [$inst getName]
  set output [get_pins $name/X]
  set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  if {[get_property $output slack_min] - $delay < $::env(HOLD_SLACK_MARGIN) + $::env(RECOVERY_HOLD_SPARE)} continue
  set cells [llength [$::block getInsts]]
  remove_buffers $name
  if {[llength [$::block getInsts]] < $cells} {
    incr hold_removed
  }
}
puts "eco: $hold_removed hold buffers removed"
report_step hold_removed

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design_again
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_step hold

pull_into_fences $before
settle_fences
route_edits $before recovery

# the repair rounds may buffer at the memory pins again
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
write_layout 10_recovery

