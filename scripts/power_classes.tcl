source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "power by class needs the layout (CHECK_DEF), not a netlist"
}
foreach name {SDC_FILE POWER_SPEF POWER_SCOPE POWER_ACTIVITY POWER_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set scope $::env(POWER_SCOPE)
set runs {full quarter idle}
array set activity $::env(POWER_ACTIVITY)
foreach run $runs {
  if {![info exists activity($run)]} {
    check_error "no activity given for the $run run"
  }
  require_file $activity($run)
}
set slow [expr {$check_corner eq "slow"}]

# the power check's own figures for this corner
require_file $::env(POWER_REFERENCE)
set channel [open $::env(POWER_REFERENCE)]
set reference_log [read $channel]
close $channel
foreach run $runs {
  if {![regexp -line "^FIGURE power_${check_corner}_${run}_mw (\\S+)$" $reference_log -> reference($run)]} {
    check_error "$::env(POWER_REFERENCE) has no figure power_${check_corner}_${run}_mw"
  }
}

# The parasitics go in before the constraints, as in the timing reports, so
# that the port budgets take their clock arrivals from the routed tree. The
# power does not depend on the order.
require_file $::env(POWER_SPEF)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
require_file $::env(SDC_FILE)
read_sdc $::env(SDC_FILE)
suppress_message STA 1010
source [file join [file dirname [info script]] power_units.tcl]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

# library cells by function, as the name less its size
set dont_use [expr {[info exists ::env(LAYOUT_DONT_USE_CELLS)] ? $::env(LAYOUT_DONT_USE_CELLS) : ""}]
set buffer_masters {}
set clock_masters {}
array set smallest {}
foreach lib_cell [get_lib_cells */*] {
  set master_name [get_name $lib_cell]
  if {[get_property $lib_cell is_buffer]} {
    lappend buffer_masters $master_name
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    lappend clock_masters $master_name
  }
  if {![regexp {^(.*)_(\d+)$} $master_name -> function size] || [get_property $lib_cell dont_use]} continue
  set usable 1
  foreach pattern $dont_use {
    if {[string match $pattern $master_name]} {
      set usable 0
    }
  }
  if {$usable && (![info exists smallest($function)] || $size < [lindex $smallest($function) 0])} {
    set smallest($function) [list $size $master_name]
  }
}

set tree_pattern {^tree_(scan_en|scan_en_mem|rst_n|apb_rst_n)_\d+$}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# the loads of a net, seen through every buffer but those of the trees
proc buffered_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::buffer_masters || [regexp $::tree_pattern [$inst getName]] || $depth > 8} {
      lappend loads $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[buffered_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# The reset synchronizer multiplexers take scan_mode on their select and
# drive a reset tree. They join the trees.
array set synchronizer_mux {}
set scan_mode [$block findBTerm scan_mode]
if {$scan_mode ne "NULL" && [$scan_mode getNet] ne "NULL"} {
  foreach select [buffered_loads [$scan_mode getNet]] {
    set inst [$select getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [buffered_loads [$output getNet]] {
        if {[regexp {^tree_(rst_n|apb_rst_n)_\d+$} [[$load getInst] getName]]} {
          set synchronizer_mux([$inst getName]) 1
        }
      }
    }
  }
}

# classes
set classes {clock_trunk gated_clock_buffers clock_gates register_clock_pins registers combinational repair_buffers
  port_buffers hold_buffers trees ties antenna_diodes}
set class_title [dict create clock_trunk "clock trunk (ungated)" gated_clock_buffers "gated clock buffers" \
  clock_gates "clock gates" \
  register_clock_pins "register clock pins" registers registers combinational combinational \
  repair_buffers "repair buffers" port_buffers "port buffers" hold_buffers "hold buffers" \
  trees "reset and scan-enable trees" ties ties antenna_diodes "antenna diodes"]
set name_classes {
  repair_buffers {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$}
  hold_buffers {^hold\d+$}
  port_buffers {^(input|output)\d+$|^scan_out_gate_\d+$}
  antenna_diodes {^ANTENNA_}
}
set tie_cells {}
foreach tie [expr {[info exists ::env(TIE_CELLS)] ? $::env(TIE_CELLS) : "sg13g2_tielo/L_LO sg13g2_tiehi/L_HI"}] {
  lappend tie_cells [lindex [split $tie /] 0]
}
array set register {}
foreach cell [all_registers -cells] {
  set register([[sta::sta_to_db_inst $cell] getName]) 1
}

# The clock buffers and inverters split at the clock gates: the trunk from
# the clock ports runs ungated, so it toggles in every run, idle included.
array set clock_part {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check_error "no net on the clock port [get_full_name $source]"
    }
    set pending [list [list [$bterm getNet] clock_trunk]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net part
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name in $gate_cells && [[$iterm getMTerm] getName] eq "CLK"} {
          set next_part gated_clock_buffers
        } elseif {$master_name in $clock_masters && ![info exists clock_part([$inst getName])]} {
          set clock_part([$inst getName]) $part
          set next_part $part
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next_part]
          }
        }
      }
    }
  }
}
foreach class $classes {
  set class_cells($class) {}
}
array set class_of {}
set fill 0
set memories 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr memories
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {$master_name in $tie_cells} {
    set class ties
  } elseif {$master_name in $gate_cells} {
    set class clock_gates
  } elseif {[string match clkbuf_* $name] || [info exists clock_buffer($name)] || [info exists clock_part($name)]} {
    if {![info exists clock_part($name)]} {
      check_error "the clock buffer $name is reached from no clock port"
    }
    set class $clock_part($name)
  } elseif {[info exists register($name)]} {
    set class registers
  } elseif {[regexp $tree_pattern $name] || [info exists synchronizer_mux($name)]} {
    set class trees
  } else {
    set class combinational
    foreach {name_class pattern} $name_classes {
      if {[regexp $pattern $name]} {
        set class $name_class
        break
      }
    }
  }
  lappend class_cells($class) $cell
  set class_of($cell) $class
}
set standard_cells [array size class_of]
foreach class $classes {
  set class_count($class) [llength $class_cells($class)]
}
# the register clock pins are a part of the registers' power, with no cells of their own
set class_count(register_clock_pins) 0
set class_count(all) $standard_cells
puts "classes: $standard_cells standard cells, $memories memories and $fill fill cells apart,\
  [array size synchronizer_mux] synchronizer multiplexers in the trees"

# the placed picture's classes, from the names alone
set picture_patterns [list clock {^(clkbuf_|clockgate\$)} trees $tree_pattern {*}$name_classes]
array set picture {}
foreach {picture_class pattern} $picture_patterns {
  set picture($picture_class) 0
}
foreach cell [array names class_of] {
  set name [[sta::sta_to_db_inst $cell] getName]
  foreach {picture_class pattern} $picture_patterns {
    if {[regexp $pattern $name]} {
      incr picture($picture_class)
      break
    }
  }
}
set expected(clock) [expr {[llength $class_cells(clock_trunk)] + [llength $class_cells(gated_clock_buffers)]}]
foreach cell $class_cells(clock_gates) {
  if {![string match u_* [get_full_name $cell]]} {
    incr expected(clock)
  }
}
set expected(trees) [expr {[llength $class_cells(trees)] - [array size synchronizer_mux]}]
set picture_line {}
foreach {picture_class pattern} $picture_patterns {
  if {![info exists expected($picture_class)]} {
    set expected($picture_class) [llength $class_cells($picture_class)]
  }
  lappend picture_line "$picture_class $picture($picture_class)"
  if {$expected($picture_class) != $picture($picture_class)} {
    puts "note: $expected($picture_class) cells here against $picture($picture_class) in the placed picture's $picture_class class"
  }
}
puts "placed picture classes: [join $picture_line {, }]"

# sizes, and the cells that a smaller cell of the same function could replace
array set size_count {}
array set size_area {}
array set candidate {}
foreach class $classes {
  foreach cell $class_cells($class) {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set size [expr {[regexp {_(\d+)$} [$master getName] -> number] ? $number : "-"}]
    if {![info exists size_count($class,$size)]} {
      set size_count($class,$size) 0
      set size_area($class,$size) 0.0
    }
    incr size_count($class,$size)
    set size_area($class,$size) [expr {$size_area($class,$size) + [master_area $master]}]
    if {$class in {clock_trunk gated_clock_buffers clock_gates registers trees ties} || $size eq "-" || [$inst isDoNotTouch]} continue
    regsub {_\d+$} [$master getName] {} function
    if {![info exists smallest($function)] || $size <= [lindex $smallest($function) 0]} continue
    set target [[ord::get_db] findMaster [lindex $smallest($function) 1]]
    set candidate($cell) [expr {[master_area $master] - [master_area $target]}]
  }
}
set sizes {}
foreach key [array names size_count] {
  lappend sizes [lindex [split $key ,] 1]
}
set sizes [lsort -unique $sizes]
set sizes [concat [lsort -integer [lsearch -all -inline -not -exact $sizes -]] [lsearch -all -inline -exact $sizes -]]

# Worst setup slack through each output, in mode func at the slow corner. A
# cell on no constrained path is untimed and left with no slack.
set bins {<0.1 0.1-0.2 0.2-0.3 0.3-0.5 0.5-1 1-2 >2 untimed}
set bin_edges {0.1 0.2 0.3 0.5 1.0 2.0}
array set slack_of {}
array set slack_bin {}
if {$slow} {
  foreach cell [array names candidate] {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    set slack_of($cell) $worst
    set slack_bin($cell) [expr {$worst eq "" ? "untimed" : ">2"}]
    foreach edge $bin_edges bin [lrange $bins 0 end-2] {
      if {$worst ne "" && $worst < $edge} {
        set slack_bin($cell) $bin
        break
      }
    }
  }
}

# The registers' clock pins: a second analysis in which every other pin of
# every register keeps its duty but no longer toggles, so that the registers'
# internal power is that of their clock pins alone. The duties keep the
# state-dependent tables where the run puts them.
set quiet_pins {}
foreach cell $class_cells(registers) {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      lappend quiet_pins $pin
    }
  }
}

foreach run $runs {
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

  # standard cells as the power check takes them: the design less its memories and pads
  set powers [sta::design_power $scene]
  if {[llength $powers] != 24} {
    check_error "unexpected power result for the $run run"
  }
  set timer_total 0.0
  foreach index {0 1 2} {
    set timer_total [expr {$timer_total + 1e3 * ([lindex $powers $index] - [lindex $powers [expr {$index + 16}]] \
      - [lindex $powers [expr {$index + 20}]])}]
  }

  foreach class $classes {
    foreach kind {internal switching leakage} {
      set power($run,$class,$kind) 0.0
    }
  }
  foreach cell [array names class_of] {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set class $class_of($cell)
    foreach kind {internal switching leakage} {
      set power($run,$class,$kind) [expr {$power($run,$class,$kind) + 1e3 * [set $kind]}]
    }
    set dynamic_of($cell) [expr {1e3 * ($internal + $switching)}]
    set leakage_of($cell) [expr {1e3 * $leakage}]
  }

  set duties {}
  foreach pin $quiet_pins {
    lappend duties [lindex [get_property $pin activity] 1]
  }
  foreach pin $quiet_pins duty $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set clock_internal 0.0
  set quiet_switching 0.0
  foreach cell $class_cells(registers) {
    lassign [sta::instance_power $cell $scene] internal switching
    set clock_internal [expr {$clock_internal + 1e3 * $internal}]
    set quiet_switching [expr {$quiet_switching + 1e3 * $switching}]
  }
  foreach pin $quiet_pins {
    sta::unset_power_pin_activity $pin
  }
  set register_internal $power($run,registers,internal)
  if {$quiet_switching > 1e-9 || $clock_internal > 1.001 * $register_internal + 1e-6} {
    check_error [format "the registers' other pins did not go quiet in the $run run\
      (switching %.4f mW, clock pins %.4f of %.4f mW)" $quiet_switching $clock_internal $register_internal]
  }
  set power($run,register_clock_pins,internal) $clock_internal
  set power($run,registers,internal) [expr {$register_internal - $clock_internal}]

  # the classes against the power check
  foreach kind {internal switching leakage} {
    set power($run,all,$kind) 0.0
  }
  foreach class [concat $classes all] {
    if {$class ne "all"} {
      foreach kind {internal switching leakage} {
        set power($run,all,$kind) [expr {$power($run,all,$kind) + $power($run,$class,$kind)}]
      }
    }
    set power($run,$class,dynamic) [expr {$power($run,$class,internal) + $power($run,$class,switching)}]
    set power($run,$class,total) [expr {$power($run,$class,dynamic) + $power($run,$class,leakage)}]
  }
  foreach class [concat $classes all] {
    puts [format "CLASS %s %s %s %d %.5f %.5f %.6f %.5f" $check_corner $run $class $class_count($class) \
      $power($run,$class,internal) $power($run,$class,switching) $power($run,$class,leakage) $power($run,$class,total)]
  }
  set sum $power($run,all,total)
  if {abs($sum - $timer_total) > 1e-3 * $timer_total} {
    check_error [format "the classes of the $run run add up to %.4f mW, not the timer's %.4f mW of standard cells" \
      $sum $timer_total]
  }
  # the reference is printed to 1 uW, which is allowed for on top of 0.1%
  if {abs($sum - $reference($run)) > 1e-3 * $reference($run) + 5e-4} {
    check_error [format "the classes of the $run run add up to %.4f mW, not the power check's %s mW" $sum $reference($run)]
  }

  foreach unit [lsort [array names unit_cells]] {
    set unit_dynamic($run,$unit) 0.0
    set unit_leakage($run,$unit) 0.0
    foreach cell $unit_cells($unit) {
      if {![info exists class_of($cell)]} {
        check_error "[get_full_name $cell] of $unit is in no class"
      }
      set unit_dynamic($run,$unit) [expr {$unit_dynamic($run,$unit) + $dynamic_of($cell)}]
      set unit_leakage($run,$unit) [expr {$unit_leakage($run,$unit) + $leakage_of($cell)}]
    }
    puts [format "UNIT %s %s %d %.4f %.5f" $run $unit [llength $unit_cells($unit)] $unit_dynamic($run,$unit) \
      $unit_leakage($run,$unit)]
  }

  if {$run eq "full"} {
    foreach cell [array names candidate] {
      set full_power($cell) [expr {$dynamic_of($cell) + $leakage_of($cell)}]
    }
  }
}

# figures
foreach run $runs {
  foreach class [concat $classes all] {
    puts [format "FIGURE power_%s_%s_%s_mw %.4f" $check_corner $class $run $power($run,$class,total)]
  }
}

if {$slow} {
  foreach class $classes {
    foreach size $sizes {
      if {[info exists size_count($class,$size)]} {
        puts [format "HIST %s %s %d %.1f" $class $size $size_count($class,$size) $size_area($class,$size)]
      }
    }
  }
  array set bin_count {}
  foreach cell [array names candidate] {
    set key $class_of($cell),$slack_bin($cell)
    if {![info exists bin_count($key)]} {
      set bin_count($key) 0
      set bin_saving($key) 0.0
      set bin_power($key) 0.0
    }
    incr bin_count($key)
    set bin_saving($key) [expr {$bin_saving($key) + $candidate($cell)}]
    set bin_power($key) [expr {$bin_power($key) + $full_power($cell)}]
  }
  foreach class $classes {
    foreach bin $bins {
      if {[info exists bin_count($class,$bin)]} {
        puts [format "SLACK %s %s %s %d %.1f %.4f" $check_corner $class $bin $bin_count($class,$bin) $bin_saving($class,$bin) \
          $bin_power($class,$bin)]
      }
    }
  }
  set guards {0.1 0.2 0.3}
  foreach guard $guards {
    set guard_count($guard) 0
    set guard_saving($guard) 0.0
    set guard_power($guard) 0.0
    foreach cell [array names candidate] {
      if {$slack_of($cell) eq "" || $slack_of($cell) >= $guard} {
        incr guard_count($guard)
        set guard_saving($guard) [expr {$guard_saving($guard) + $candidate($cell)}]
        set guard_power($guard) [expr {$guard_power($guard) + $full_power($cell)}]
      }
    }
    puts [format "FIGURE downsize_slack_%s_cells %d" $guard $guard_count($guard)]
    puts [format "FIGURE downsize_slack_%s_area_um2 %.1f" $guard $guard_saving($guard)]
    puts [format "FIGURE downsize_slack_%s_full_mw %.4f" $guard $guard_power($guard)]
  }
}

# tables
proc title {class} {
  dict get $::class_title $class
}
set table [expr {[info exists ::env(POWER_CLASSES_TABLE)] ? [open $::env(POWER_CLASSES_TABLE) w] : "stdout"}]
puts $table "Standard-cell power in mW by class at the $check_corner corner, routed design,\
  parasitics [file tail $::env(POWER_SPEF)]"
puts $table "The register clock pins are the registers' internal power in a second analysis in which every\
  other register pin\nkeeps its duty but does not toggle. That part is taken out of the registers' line."
puts $table ""
puts $table [format "%-28s %6s  %-35s  %8s %8s" "" "" "full" "quarter" "idle"]
puts $table [format "%-28s %6s  %8s %8s %8s %8s  %8s %8s %6s" class cells internal switching leakage total total total share]
foreach class [concat $classes all] {
  puts $table [format "%-28s %6s  %8.4f %8.4f %8.5f %8.4f  %8.4f %8.4f %5.1f%%" [expr {$class eq "all" ? "all" : [title $class]}] \
    [expr {$class eq "register_clock_pins" ? "" : $class_count($class)}] $power(full,$class,internal) \
    $power(full,$class,switching) $power(full,$class,leakage) $power(full,$class,total) $power(quarter,$class,total) \
    $power(idle,$class,total) [expr {100.0 * $power(full,$class,total) / $power(full,all,total)}]]
}
puts $table ""
puts $table "Dynamic and leakage power in mW by class and run at the $check_corner corner"
puts $table ""
puts $table [format "%-28s  %-17s  %-17s  %s" "" full quarter idle]
puts $table [format "%-28s  %8s %8s  %8s %8s  %8s %8s" class dynamic leakage dynamic leakage dynamic leakage]
foreach class [concat $classes all] {
  set row {}
  foreach run $runs {
    lappend row $power($run,$class,dynamic) $power($run,$class,leakage)
  }
  puts $table [format "%-28s  %8.4f %8.5f  %8.4f %8.5f  %8.4f %8.5f" [expr {$class eq "all" ? "all" : [title $class]}] {*}$row]
}
puts $table ""
puts $table "The clock trunk holds the clock buffers between the clock ports and the clock gates or the ungated\
  registers,\nwhich toggle in every run. The gated clock buffers lie behind a clock gate."
puts $table "The trees include [array size synchronizer_mux] reset synchronizer multiplexers, and the port buffers\
  the scan-out gates."
puts $table [format "The classes add up to %.3f mW at full load, %.3f mW at quarter load and %.3f mW idle,\
  against %s, %s and %s mW in the power check." $power(full,all,total) $power(quarter,all,total) \
  $power(idle,all,total) $reference(full) $reference(quarter) $reference(idle)]

if {$slow} {
  puts $table ""
  puts $table "Cells by drive strength (size suffix of the master), with their area in um2"
  puts $table ""
  set header [format "%-28s" class]
  foreach size $sizes {
    append header [format " %6s" [expr {$size eq "-" ? "none" : "_$size"}]]
  }
  puts $table "$header [format %10s area]"
  foreach class $classes {
    if {$class eq "register_clock_pins"} continue
    set line [format "%-28s" [title $class]]
    set area 0.0
    foreach size $sizes {
      append line [format " %6s" [expr {[info exists size_count($class,$size)] ? $size_count($class,$size) : ""}]]
      if {[info exists size_area($class,$size)]} {
        set area [expr {$area + $size_area($class,$size)}]
      }
    }
    puts $table "$line [format %10.1f $area]"
  }
  set line [format "%-28s" "area"]
  foreach size $sizes {
    set area 0.0
    foreach class $classes {
      if {[info exists size_area($class,$size)]} {
        set area [expr {$area + $size_area($class,$size)}]
      }
    }
    append line [format " %6.0f" $area]
  }
  puts $table $line

  puts $table ""
  puts $table "Cells above the smallest size of their function, by worst setup slack in ns through their output\
    (slow corner, mode func),\nwith the area that the smallest size would save and their power at full load.\
    Clock cells, registers, trees and ties are left out."
  puts $table ""
  puts $table [format "%-28s %-8s %6s %10s %9s" class slack cells "saved um2" "full mW"]
  foreach class $classes {
    foreach bin $bins {
      if {[info exists bin_count($class,$bin)]} {
        puts $table [format "%-28s %-8s %6d %10.1f %9.4f" [title $class] $bin $bin_count($class,$bin) \
          $bin_saving($class,$bin) $bin_power($class,$bin)]
      }
    }
  }
  foreach guard $guards {
    puts $table [format "%-28s %-8s %6d %10.1f %9.4f" "slack at least $guard ns" "" $guard_count($guard) \
      $guard_saving($guard) $guard_power($guard)]
  }
  puts $table "Untimed cells lie on no constrained path and count as recoverable."

  puts $table ""
  puts $table "Standard-cell power in mW by unit at the $check_corner corner"
  puts $table ""
  puts $table [format "%-16s %6s  %-17s  %-17s  %s" "" "" full quarter idle]
  puts $table [format "%-16s %6s  %8s %8s  %8s %8s  %8s %8s" unit cells dynamic leakage dynamic leakage dynamic leakage]
  foreach unit [lsort [array names unit_cells]] {
    set row {}
    foreach run $runs {
      lappend row $unit_dynamic($run,$unit) $unit_leakage($run,$unit)
    }
    puts $table [format "%-16s %6d  %8.4f %8.5f  %8.4f %8.5f  %8.4f %8.5f" $unit [llength $unit_cells($unit)] {*}$row]
  }
}
if {$table ne "stdout"} {
  close $table
}

puts [format "REPORTED power by class at the %s corner: full %.3f mW, quarter %.3f mW, idle %.3f mW, as the power check" \
  $check_corner $power(full,all,total) $power(quarter,all,total) $power(idle,all,total)]
