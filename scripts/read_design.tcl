proc check_error {text} {
  puts "ERROR $text"
  exit 2
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    check_error "cannot read '$path'"
  }
}

# views; a database carries its own
set design_source ""
foreach name {CHECK_DEF CHECK_NETLIST} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set design_source $::env($name)
    break
  }
}
if {$design_source eq ""} {
  check_error "give the design as CHECK_DEF (a DEF or ODB) or CHECK_NETLIST"
}
require_file $design_source
set design_is_database [expr {[file extension $design_source] eq ".odb"}]
if {$design_is_database} {
  read_db $design_source
} else {
  foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)]} {
      check_error "$name is not set; run from make, which exports flow/config.mk"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Liberty of one corner, the standard cells first since they set the units
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "typical"}]
set corner_libs [dict create slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES]
if {![dict exists $corner_libs $check_corner]} {
  check_error "unknown corner '$check_corner', not slow, typical or fast"
}
set lib_variable [dict get $corner_libs $check_corner]
if {![info exists ::env($lib_variable)] || [llength $::env($lib_variable)] == 0} {
  check_error "$lib_variable is not set"
}
foreach lib $::env($lib_variable) {
  require_file $lib
  read_liberty $lib
}

# the design, as a layout or as a netlist
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  if {!$design_is_database} {
    read_def $design_source
  }
  set design_is_layout 1
} else {
  read_verilog $design_source
  link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : $::env(DESIGN_NAME)}]
  set design_is_layout 0
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_error "$design_source holds no instances"
}
