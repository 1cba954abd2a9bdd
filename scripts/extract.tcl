# usage: CHECK_DEF=LAYOUT EXTRACT_OUT=DIR/NAME_CORNER.spef openroad scripts/extract.tcl, one file for each of slow, typical and fast
source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "extraction needs a routed layout (CHECK_DEF)"
}
if {![info exists ::env(EXTRACT_OUT)] || [string first CORNER $::env(EXTRACT_OUT)] < 0} {
  check_error "EXTRACT_OUT must name the files with CORNER in place of the corner"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  check_error "$design_source has no routed wires"
}

# via resistance comes from the cut layers of the tech LEF
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    check_error "cut layer [$layer getName] has no resistance"
  }
}

# nominal extraction
require_file $::env(RCX_RULES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set typical [string map {CORNER typical} $::env(EXTRACT_OUT)]
write_spef $typical

# The slow and fast files are the nominal one with its capacitance unit
# scaled and its resistance left nominal. This is the spread that sign-off's
# extraction takes for this kit, so the corners equal sign-off's own.
set slow_cap_scale 1.12
set fast_cap_scale 0.88
set file [open $typical]
set spef [read $file]
close $file
set unit_line "\n*C_UNIT 1 PF\n"
set at [string first $unit_line $spef]
if {$at < 0} {
  check_error "$typical has no *C_UNIT 1 PF line"
}
foreach {corner scale} [list slow $slow_cap_scale fast $fast_cap_scale] {
  set file [open [string map [list CORNER $corner] $::env(EXTRACT_OUT)] w]
  puts -nonewline $file [string replace $spef $at [expr {$at + [string length $unit_line] - 1}] "\n*C_UNIT $scale PF\n"]
  close $file
}
puts "extracted $routed routed nets, capacitance x$slow_cap_scale slow, x$fast_cap_scale fast"
