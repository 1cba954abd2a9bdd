source [file join [file dirname [info script]] read_design.tcl]

if {!$design_is_layout} {
  check_error "extraction needs a routed layout (CHECK_DEF)"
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

# The rules give the nominal wires. The slow and fast corners take their
# resistance and capacitance 11% above and below them, the spread that
# sign-off takes for this kit, until the flow writes a file for each corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {typical 1.0 slow 1.11 fast 0.89} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef [string map [list CORNER $corner] $::env(EXTRACT_OUT)]
}
puts "extracted $routed routed nets"
