set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/8_detail_route.odb
set ::clock_tree_built 1
read_modes

# the layout's own extraction of the routed layout, one file a corner
read_spef -name slow $::env(ECO_SPEF_DIR)/layout_slow.spef
read_spef -name fast $::env(ECO_SPEF_DIR)/layout_fast.spef
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/fences.tcl
source flow/channels.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc placements {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [placement_of $inst]
  }
  return $found
}

# Inputs that miss their slew limit on extracted wires get a buffer at the
# pin. Repair judges slew on estimated wires and passes some of them.
proc buffer_slow_inputs {} {
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set count 0
  foreach line [split $violators "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set split [string last / $name]
    set iterm [[$::block findInst [string range $name 0 $split-1]] findITerm [string range $name $split+1 end]]
    lassign [pin_buffer_location $iterm] x y
    insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $pin \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name eco_slew -net_name eco_slew
    incr count
  }
  puts "eco: $count buffers at input pins over their slew limit"
  # a buffer that lies in a fence joins it, so that legalization keeps it
  # beside its pin
  if {$count} {
    settle_fences
  }
  return $count
}

# The buffer stands at the pin's shape. At a memory pin, that lies on the
# memory's edge, so the buffer goes 2 um outside the nearest edge, into the
# channel that the pins face.
proc pin_buffer_location {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set outline [$inst getBBox]
  set gap [expr {2 * $::dbu}]
  set edges [list \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# Cells that stood before the edits are locked, so that legalization moves only
# the new and resized ones. Nets on those lose their wires and are routed again.
proc route_edits {before stage} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$::block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental

  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/9_eco_${stage}_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/9_eco_${stage}_antennas.rpt
}

# The layout's own extraction, with capacitance scaled by the corners' RC
# factors as sign-off scales its nominal rules, so that the slow corner is
# judged on maximum and the fast one on minimum wires.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(REPORTS_DIR)/9_eco_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner factor} $::env(ECO_RC_FACTORS) {
    regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit
    set scaled $::env(REPORTS_DIR)/9_eco_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $factor}] $unit"]
    close $file
    read_spef -name $corner $scaled
  }
}

report_scenes eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# first round, on sign-off's extraction: the fillers make way for the edits
remove_fillers
set before [placements]
global_route -start_incremental
# In a grade that asks for it, each memory is clocked with its capture
# registers (flow/capture_clocks.tcl).
if {[info exists ::env(ECO_BALANCE_MEMORY_CLOCKS)] && $::env(ECO_BALANCE_MEMORY_CLOCKS)} {
  source flow/capture_clocks.tcl
  balance_memory_clocks
}
# In the low-power implementation, the capture registers' balance buffers
# are trimmed as the plan that the sign-off timer wrote from the routed
# extraction asks (flow/capture_plan.tcl).
if {[info exists ::env(CAPTURE_BALANCE)]} {
  source flow/capture_clocks.tcl
  apply_capture_plan $::env(CAPTURE_PLAN)
}
buffer_slow_inputs

# An implementation with a setup goal at sign-off may repair to a larger
# margin on the routed layout (ECO_SETUP_SLACK_MARGIN).
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] ? $::env(ECO_SETUP_SLACK_MARGIN) \
  : $::env(SETUP_SLACK_MARGIN)}]

# Slew is repaired again after hold, since a hold cell can stand far from the
# memory pin that it feeds, and with a margin, since the rerouted wires are
# only estimated here.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
pull_into_fences $before
settle_fences
route_edits $before first

# second round, only for inputs that the rerouted wires left over their limit
read_extraction
set before [placements]
global_route -start_incremental
if {[buffer_slow_inputs]} {
  route_edits $before second
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/9_eco.odb
write_def $::env(RESULTS_DIR)/9_eco.def
write_verilog $::env(RESULTS_DIR)/9_eco.v

read_extraction
report_scenes eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
