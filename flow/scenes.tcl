# Both modes at the slow and fast corners, so that every repair sees the
# functional paths, the shift paths and the fast corner's hold at once. The
# libraries of both corners must be read before the database.
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

# The SDC's port budgets follow the tree once ::clock_tree_built is set, so
# the modes are read again after the tree is built.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

proc define_scenes {} {
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
}

proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "$stage $scene"
    report_checks -path_delay max -scenes $scene -format summary -group_path_count 3
    report_checks -path_delay min -scenes $scene -format summary -group_path_count 3
  }
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
