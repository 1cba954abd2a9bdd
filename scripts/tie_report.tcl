source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "the tie report needs a layout (CHECK_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tied pins by what they feed
set classes {
  memory_mask       "memory write mask (A_BM)"
  memory_bist       "memory BIST inputs (A_BIST_*)"
  memory_delay      "memory delay select (A_DLY)"
  memory_data       "unused memory data bits (A_DIN)"
  memory_other      "other memory pins"
  register_reset    "reset pin of a register without reset"
  register_data     "data pin of a register (constant register)"
  register_scan     "scan pins of a register"
  gate              "logic gate inputs"
}
dict for {class text} $classes {
  set count($class) 0
}
set ties 0
set tied_pins 0
set widest 0
set farthest 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$inputs > 0 || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  incr ties
  set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [pin_center $output] tie_x tie_y
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    incr loads
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [pin_center $iterm] x y
    set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
    if {[[$load getMaster] isBlock]} {
      switch -glob $pin {
        A_BM* - B_BM* { set class memory_mask }
        A_BIST* - B_BIST* { set class memory_bist }
        A_DLY* - B_DLY* { set class memory_delay }
        A_DIN* - B_DIN* { set class memory_data }
        default { set class memory_other }
      }
    } elseif {[[$load getMaster] findMTerm CLK] ne "NULL" && [[$load getMaster] findMTerm Q] ne "NULL"} {
      switch -glob $pin {
        RESET_B - SET_B { set class register_reset }
        SCE - SCD - SE - SI { set class register_scan }
        D { set class register_data }
        default { set class gate }
      }
    } else {
      set class gate
    }
    incr count($class)
  }
  incr tied_pins $loads
  set widest [expr {max($widest, $loads)}]
}
if {$ties == 0} {
  check_error "$design_source has no tie cells"
}

dict for {class text} $classes {
  puts [format "%6d  %s" $count($class) $text]
  puts "FIGURE tied_$class $count($class)"
}
puts [format "%6d  tied pins on %d tie cells (%.0f um2), at most %d pins a cell, the farthest %.2f um from it" \
  $tied_pins $ties $tie_area $widest [expr {$farthest / double($dbu)}]]
puts "FIGURE tie_cells $ties"
puts "FIGURE tied_pins $tied_pins"
puts [format "FIGURE tie_area_um2 %.0f" $tie_area]
puts "FIGURE tie_max_pins $widest"
puts [format "FIGURE tie_max_distance_um %.2f" [expr {$farthest / double($dbu)}]]
