# usage: CHECK_DEF=final.def CHECK_CORNER=slow PORT_SPEF=SPEF PORT_SDC=SDC PORT_SLACKS=OUT.txt
#   openroad -no_init -exit flow/port_slacks.tcl
source [file join [file dirname [info script]] .. scripts read_design.tcl]

foreach name {PORT_SPEF PORT_SDC PORT_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
require_file $::env(PORT_SPEF)
read_spef $::env(PORT_SPEF)

# The source constraints ask for the built tree through this variable.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

proc worst_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.4f $worst
}

set out [open $::env(PORT_SLACKS) w]
puts $out "# port, direction, worst setup slack, worst hold slack (ns) at $check_corner, $::env(PORT_SDC)"
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $out "[get_full_name $port] $direction [worst_slack $port $direction max] [worst_slack $port $direction min]"
  incr count
}
close $out
puts "port slacks: $count ports in $::env(PORT_SLACKS)"
