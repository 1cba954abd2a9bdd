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

# A database read from a DEF lists the supply pins first, while the start's
# lists them after the signal pins, as the flow made them, and the abstract
# writes pins in that order. They are made again so that they come last and
# the abstract stays byte for byte release 1.1's.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flags: no supply pin $name"
  }
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

check_antennas -report_file $::env(FLAGS_OUT)_antennas.rpt
write_db $::env(FLAGS_OUT).odb
write_def $::env(FLAGS_OUT).def
write_verilog $::env(FLAGS_OUT).v
