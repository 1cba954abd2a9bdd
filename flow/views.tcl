# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb

# The view's SDC has no driving cells, which would count the clock port's
# driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $views/func_no_drivers.sdc
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
}
