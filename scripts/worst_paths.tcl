source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] tree_sinks.tcl]

if {!$design_is_layout} {
  check_error "path reports need the layout (CHECK_DEF), not a netlist"
}
foreach name {REPORT_MODE REPORT_SDC REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set mode $::env(REPORT_MODE)
if {$mode ni {func shift}} {
  check_error "unknown mode '$mode', not func or shift"
}
set corner $check_corner
set out $::env(REPORT_OUT)
file mkdir $out

# setup at the slow and typical corners, hold at the fast one
set check [expr {[info exists ::env(REPORT_CHECK)] ? $::env(REPORT_CHECK) : ($corner eq "fast" ? "hold" : "setup")}]
if {$check ni {setup hold}} {
  check_error "unknown check '$check', not setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set clear_role [expr {$check eq "setup" ? "recovery" : "removal"}]
set data_roles {setup hold "output setup" "output hold"}

# Recovery and removal are switched on before the constraints, which could
# turn them off again, and checked after them.
set ::sta_recovery_removal_checks_enabled 1

# The parasitics go in before the constraints, because the port budgets pick
# their reference register from the clock arrivals when the SDC is read.
# REPORT_SPEF=placement times a placed layout before its clock tree: wire
# parasitics estimated from the placement with the kit's layer values, and
# ideal clocks, as the flow sees them at that stage.
if {$::env(REPORT_SPEF) eq "placement"} {
  require_file $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
} else {
  require_file $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built 1
}
require_file $::env(REPORT_SDC)
read_sdc $::env(REPORT_SDC)
# the two clocks share no period, which the timer repeats at every search
suppress_message STA 1010
if {!$::sta_recovery_removal_checks_enabled} {
  check_error "recovery and removal checks are off in the timer (sta_recovery_removal_checks_enabled)"
}

# path classes
set flops {}
foreach inst [all_registers -edge_triggered -cells] {
  if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
    lappend flops $inst
  }
}
set memories [get_cells -quiet -filter "is_memory"]

proc flops_named {args} {
  set found {}
  foreach inst $::flops {
    set name [get_full_name $inst]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    check_error "no register matches [join $args {, }]"
  }
  return $found
}

proc objects {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} {
    check_error "no $kind match $pattern"
  }
  return $found
}

# Register classes end at the D pins. The scan stitching into SCD is timed in
# the functional mode too, and would otherwise be the worst hold path of
# nearly every class.
proc input_pins {name cells} {
  set found [get_pins -quiet -of_objects $cells -filter "name == $name"]
  if {![llength $found]} {
    check_error "no $name pin on the [llength $cells] cells given"
  }
  return $found
}

# A class is timed by the checks given and ends on a path of the roles given.
set classes {}
proc path_class {name checks args} {
  if {$::check in $checks} {
    lappend ::classes $name $::check $::data_roles $args
  }
}

# recovery at the slow corner, removal at the fast one
proc clear_class {name pins} {
  lappend ::classes $name $::clear_role [list $::clear_role] [list -to $pins]
}

if {$mode eq "func"} {
  set flop_inputs [input_pins D $flops]
  path_class moment_sum {setup hold} -to [input_pins D [flops_named u_moment_unit.sum_*]]
  set solver_loop [flops_named u_eigen_solver.g_lane* u_eigen_solver.vector* u_eigen_solver.row_value* \
    u_eigen_solver.row_bits* u_eigen_solver.row_length* u_eigen_solver.pending* u_eigen_solver.norm_*]
  path_class eigen_loop {setup hold} -from [flops_named u_eigen_solver.*] -to [input_pins D $solver_loop]
  if {![llength $memories]} {
    check_error "no memory in the layout"
  }
  set memory_clocks [get_pins -of_objects $memories -filter "name == A_CLK"]
  set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
  path_class sram_read {setup hold} -from $memory_clocks -through $memory_outputs -to $flop_inputs
  path_class hit_in {setup hold} -from [objects ports {hit_valid hit_data[*]}] -to $flop_inputs
  path_class track_out {setup hold} -from $flops -to [objects ports {trk_valid trk_data[*]}]
  path_class track_ready {setup hold} -from [objects ports trk_ready] -to $flop_inputs
  set first_stage [flops_named u_bypass_pipe.stage_*]
  set last_stage [flops_named u_bypass_pipe.byp_out_*]
  path_class bypass_in {setup hold} -from [objects ports {byp_in_valid byp_in_data[*]}] -to [input_pins D $first_stage]
  path_class bypass_stage {setup hold} -from $first_stage -to [input_pins D $last_stage]
  path_class bypass_out {setup hold} -from $last_stage -to [objects ports {byp_out_valid byp_out_data[*]}]
  set gate_cells [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELLS)] ? $::env(SYNTH_CLOCK_GATE_CELLS) : "sg13g2_slgcp_1"}]
  set gates {}
  foreach cell $gate_cells {
    lappend gates {*}[get_cells -quiet -filter "ref_name == $cell"]
  }
  path_class gate_enable {setup hold} -to [input_pins GATE $gates]
  # the crossings carry a hold false path, so they are bounded for setup only
  path_class core_to_apb {setup} -from [get_clocks clk] -to [get_clocks apb_clk]
  path_class apb_to_core {setup} -from [get_clocks apb_clk] -to [get_clocks clk]
} else {
  # scan_en reaches the scan outputs through their gates, and has classes of its own
  path_class scan_chain {setup hold} -from [concat $flops [objects ports scan_in*]] \
    -to [concat [input_pins SCD $flops] [objects ports scan_out*]]

  # the scan enable tree by its loads, which are timed in this mode only
  set scan_enable [objects ports scan_en]
  set loads [dict create flops {} gates {} other {}]
  foreach {kind pin root chain} [fanout_sinks scan_en] {
    dict lappend loads $kind $pin
  }
  foreach kind {flops gates} {
    if {![llength [dict get $loads $kind]]} {
      check_error "scan_en reaches no $kind"
    }
    path_class scan_en_$kind {setup hold} -from $scan_enable -to [dict get $loads $kind]
  }
  if {[llength [dict get $loads other]]} {
    path_class scan_en_other {setup hold} -from $scan_enable -through [dict get $loads other]
  }
}

# asynchronous clears and sets by the kind of register
set clears [dict create flops {} flags {} syncs {}]
foreach {kind pin root chain} [clear_sinks] {
  dict lappend clears $kind $pin
}
dict for {kind pins} $clears {
  if {![llength $pins]} {
    check_error "no untied clear pin on any register of kind $kind"
  }
  clear_class reset_$kind $pins
}
lappend classes all $check {} {}

# The worst path of a class that ends on a check of one of its roles, or on
# any check where no role is given.
proc worst_path {name label roles query} {
  set ends [find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count 50 -endpoint_path_count 1 {*}$query]
  foreach path_end $ends {
    if {![llength $roles] || [$path_end check_role] in $roles} {
      return $path_end
    }
  }
  check_error "class $name has no timed $label path in $::mode at the $::corner corner"
}

# cells between the startpoint and the endpoint, with buffers and inverters
# apart, since repair adds both, and the delay of the wires among them
proc path_levels {path_end} {
  set points [get_property $path_end points]
  set skip {}
  foreach point [list [lindex $points 0] [lindex $points end]] {
    if {[[$point pin] is_top_level_port]} continue
    set inst [get_cells -quiet -of_objects [$point pin]]
    if {$inst ne ""} {
      lappend skip [get_full_name $inst]
    }
  }
  set seen {}
  set counts [dict create logic 0 buffers 0 inverters 0]
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne "" && ([$pin is_top_level_port] || [get_property $pin direction] eq "input")} {
      set wire [expr {$wire + [$point arrival] - [$previous arrival]}]
    }
    set previous $point
    # a port's pin gives the cell beside it
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    set name [get_full_name $inst]
    if {$name in $skip || [dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer]} {
      dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
      dict incr counts inverters
    } else {
      dict incr counts logic
    }
  }
  list {*}[dict values $counts] [expr {$wire * 1e9}]
}

# The launching clock pin, or none for ports and for the bounds that ignore
# clock latency.
proc launch_clock_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$path_end is_path_delay] || [$start is_top_level_port]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  check_error "no clock pin at the startpoint [get_full_name $start]"
}

proc pin_name {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "$name (port)"
  }
  return $name
}

set report_options {-format full_clock_expanded -fields {input slew cap fanout} -digits 3}
set table [open $out/paths_${mode}_${corner}_${check}.txt w]
set title [format "%-5s %-7s %-8s %-13s %7s %5s %4s %4s %6s %6s  %s" mode corner check class slack logic buf inv wire skew \
  "startpoint -> endpoint"]
puts $title
puts $table $title
foreach {name label roles query} $classes {
  set path_end [worst_path $name $label $roles $query]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    check_error "class $name: no slack on its worst path"
  }
  lassign [path_levels $path_end] logic buffers inverters wire
  set start [pin_name [get_property $path_end startpoint]]
  set end [pin_name [get_property $path_end endpoint]]
  set role [$path_end check_role]
  set capture [expr {[$path_end target_clk_delay] * 1e9}]
  set launch_pin [launch_clock_pin $path_end]

  set options $report_options
  sta::parse_report_path_options worst_paths options full 0
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set text [sta::redirect_string_end]
  set report [open $out/${mode}_${corner}_${label}_${name}.rpt w]
  puts $report "$mode, $corner corner, $label, class $name ($role)"
  puts $report $text
  close $report

  # Skew is the capture clock arrival less the launch clock arrival, which a
  # setup path gains and a hold path loses. The pin arrival is read last,
  # because an arrival query frees the path ends found before it and the
  # timer then crashes on them.
  set skew -
  if {$launch_pin ne "" && $::clock_tree_built} {
    set launch [get_property $launch_pin arrival_${delay}_rise]
    if {![string is double -strict $launch]} {
      check_error "unread clock arrival at [get_full_name $launch_pin]"
    }
    set skew [format %+.3f [expr {$capture - $launch}]]
  }
  set line [format "%-5s %-7s %-8s %-13s %+7.3f %5d %4d %4d %6.3f %6s  %s -> %s" $mode $corner $label $name $slack \
    $logic $buffers $inverters $wire $skew $start $end]
  puts $line
  puts $table $line
}
close $table
