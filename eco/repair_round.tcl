set_thread_count $::env(NUM_CORES)
source eco/procs.tcl
read_layout $::env(RECOVERY_DIR)/$::env(ROUND_IN).odb $::env(RECOVERY_DIR)/$::env(ROUND_IN)
freeze

report_scenes round_start
report_step start
set misses [violators]
set setup [worst_slack max]
set hold [worst_slack min]
puts "eco: [llength $misses] pins over a slew, capacitance or fanout limit, setup $setup ns, hold $hold ns"
if {![llength $misses] && $setup >= $::env(RECOVERY_SETUP_GUARD) && $hold >= $::env(RECOVERY_HOLD_FLOOR)} {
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

# A memory input over its slew limit gets a buffer beside the pin, since the
# wire that breaks it is the one that reaches the memory.
set pin_buffers 0
foreach name $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set split [string last / $name]
  set inst [$::block findInst [string range $name 0 $split-1]]
  if {![[$inst getMaster] isBlock]} continue
  lassign [[$inst findITerm [string range $name $split+1 end]] getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name eco_power_pin -net_name eco_power_pin
  incr pin_buffers
}
puts "eco: $pin_buffers buffers at memory inputs"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_step design
repair_timing -setup -setup_margin $::env(RECOVERY_SETUP_GUARD)
report_step setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_step hold

pull_into_fences $before
settle_fences
route_edits $before $::env(ROUND_OUT)
write_layout $::env(ROUND_OUT)
