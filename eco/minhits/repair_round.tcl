set_thread_count $::env(NUM_CORES)
source eco/procs.tcl
read_layout $::env(RECOVERY_DIR)/$::env(ROUND_IN).odb $::env(RECOVERY_DIR)/$::env(ROUND_IN)

# The start cells stay as they are, and so do the nets that touch none of
# the ECO's cells: a round sizes and buffers only what the change added.
set start_cells [dict create]
set list_file [open $::env(MINHITS_START_CELLS) r]
while {[gets $list_file name] >= 0} {
  dict set start_cells $name 1
}
close $list_file
set touched 0
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set own 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set own 0
      break
    }
  }
  if {$own} {
    $net setDoNotTouch 1
  } else {
    incr touched
  }
}
foreach inst [$::block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: $touched nets touch the ECO's cells"

report_scenes round_start
report_step start
set misses [violators]
set setup [worst_slack max]
set hold [worst_slack min]
puts "eco: [llength $misses] pins over a slew, capacitance or fanout limit, setup $setup ns, hold $hold ns"
if {![llength $misses] && $setup >= $::env(MINHITS_SETUP_MARGIN) && $hold >= $::env(RECOVERY_HOLD_FLOOR)} {
  puts "eco: nothing to repair"
  foreach extension {odb def v} {
    set copy $::env(RECOVERY_DIR)/$::env(ROUND_OUT).$extension
    file copy -force $::env(RECOVERY_DIR)/$::env(ROUND_IN).$extension $copy
    file mtime $copy [clock seconds]
  }
  exit
}

remove_fillers
set before [placements]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design
repair_timing -setup -setup_margin $::env(MINHITS_SETUP_MARGIN)
report_step setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_step hold
route_edits $before $::env(ROUND_OUT)
write_layout $::env(ROUND_OUT)
