set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# LEF abstract
# Every layer that the block uses is blocked over the whole die. The cut-outs
# for the pins are made afterwards by flow/lef_cover.py.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(FINAL_DIR)/final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Liberty of one mode at one corner
# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_libs [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYP_LIB_FILES]
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb

# The view's SDC has no driving cells, which would count the clock port's
# driver into every arc of the model.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The shift view leaves scan_en free, so that it carries the setup and hold of
# scan_en at the registers, the clock gates and the memory enables, and its arc
# to scan_out. scan_mode stays high, as it is held through the whole test.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)
