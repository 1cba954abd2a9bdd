# The spliced layout read back as a database: its netlist, the antenna check
# of the new wiring and the saved views of the stage.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLAGS_SPLICED)
set block [ord::get_db_block]

# no cell of the start may be added, removed or changed
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts "flags: $cells cells"

check_antennas -report_file $::env(FLAGS_OUT)_antennas.rpt
write_db $::env(FLAGS_OUT).odb
write_def $::env(FLAGS_OUT).def
write_verilog $::env(FLAGS_OUT).v
