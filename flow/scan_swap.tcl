set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set scan_twin $::env(SCAN_FLOP_MAP)

# Each flop becomes its scan twin under the same name, with the same
# connections and fence. The shift enable goes to every twin now; the scan
# inputs are joined when the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Clock gates that synthesis inferred have their test enable tied low. It goes
# to scan_en as on the gates of the RTL, so that every register shifts.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SYNTH_CLOCK_GATE_CELLS)} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened inferred clock gates take scan_en"

write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
