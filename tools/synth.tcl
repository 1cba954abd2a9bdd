lassign $argv out_dir form
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# libraries: the slow corner's cells first, since the first file sets the units
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
read_rtl -top $::env(DESIGN_NAME) $::env(VERILOG_FILES)

# The units stay apart only in the run that counts their cells, whose netlist
# is a report and goes no further.
if {$form eq "units"} {
  set_keep_hierarchy -ports $::env(SYNTH_UNITS)
}

# Registers keep their names, so that the RTL check of sign-off pairs them.
# Those that hold a constant from their first load on serve no function and go.
set_register_policy keep
set_design_rules -same_polarity

# load enables become clock gates with a test enable
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELLS)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

if {$form eq "units"} {
  synthesize
  report_cell_usage > $out_dir/units.txt
  report_results > $out_dir/units_results.txt
} else {
  synthesize -stages $out_dir/hints
  write_hints $out_dir/hints
  write_netlist $out_dir/synth.v
  report_results > $out_dir/results.txt
  report_estimate -path_count 4 > $out_dir/estimate.txt
  report_cell_usage -flat > $out_dir/cells.txt
  report_checks -path_count 20 > $out_dir/paths.txt
}
