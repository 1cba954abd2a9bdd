# usage: LIBERTY_SIDE=block CHECK_DEF=final.def LIBERTY_SPEF=SPEF openroad -no_init -exit scripts/liberty_check.tcl
#   or LIBERTY_SIDE=view LIBERTY_VIEW=VIEW.lib sta -no_init -exit scripts/liberty_check.tcl,
#   each with CHECK_CORNER=slow LIBERTY_MODE=func LIBERTY_SDC=VIEW.sdc LIBERTY_OUT=OUT.txt
proc fail {text} {
  puts "ERROR $text"
  exit 2
}

foreach name {LIBERTY_SIDE LIBERTY_MODE LIBERTY_SDC LIBERTY_OUT CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(LIBERTY_SIDE)
set mode $::env(LIBERTY_MODE)

# the routed block, or the view as one cell in a wrapper of its own ports
if {$side eq "block"} {
  source [file join [file dirname [info script]] read_design.tcl]
  require_file $::env(LIBERTY_SPEF)
  read_spef $::env(LIBERTY_SPEF)
} elseif {$side eq "view"} {
  set check_corner $::env(CHECK_CORNER)
  if {![file readable $::env(LIBERTY_VIEW)]} {
    fail "cannot read $::env(LIBERTY_VIEW)"
  }
  read_liberty $::env(LIBERTY_VIEW)
  set cell [get_lib_cells -quiet */$::env(DESIGN_NAME)]
  if {[llength $cell] != 1} {
    fail "$::env(LIBERTY_VIEW) has no cell $::env(DESIGN_NAME)"
  }
  set ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ports $bus $bit
    } elseif {![dict exists $ports $name]} {
      dict set ports $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name {}] [get_property $pin direction]
  }
  set wrapper [file rootname $::env(LIBERTY_OUT)].v
  set stream [open $wrapper w]
  puts $stream "module view_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name bits} $ports {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  puts $stream "  $::env(DESIGN_NAME) u_view ([join [lmap name [dict keys $ports] { format .%s(%s) $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design view_wrapper
} else {
  fail "LIBERTY_SIDE is '$side', not block or view"
}

# The view's constraints with each port timed from its clock pin: the
# reference pins lie inside the block and are left out on both sides. The
# view has no inner pins for the memories' capacitance limit either.
set stream [open $::env(LIBERTY_SDC)]
set text [read $stream]
close $stream
set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
if {$count == 0} {
  fail "$::env(LIBERTY_SDC) has no reference pins, not a hand-off SDC"
}
regsub -all -line {^[^#\n]*\[get_pins [^\n]*$} $text {} text
set constraints [file rootname $::env(LIBERTY_OUT)].sdc
set stream [open $constraints w]
puts $stream $text
close $stream
read_sdc $constraints
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The derates stay on both sides. The view's clock-to-output arcs are nominal
# and take the cell derates as any cell does, while its setup and hold arcs
# already hold the block's derates and take none.

set_clock_uncertainty 0 [all_clocks]

# port groups
set groups {
  hit_input     clk     input  {hit_valid hit_data[*]}
  hit_ready     clk     output {hit_ready}
  trk_ready     clk     input  {trk_ready}
  track_output  clk     output {trk_valid trk_data[*]}
  bypass_input  clk     input  {byp_in_valid byp_in_data[*]}
  bypass_output clk     output {byp_out_valid byp_out_data[*]}
  apb_input     apb_clk input  {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
  apb_output    apb_clk output {apb_rdata[*] apb_ready apb_slverr}
  scan_input    clk     input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_input    apb_clk input  {scan_in[7]}
  scan_output   clk     output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_output   apb_clk output {scan_out[7]}
  scan_enable   clk     input  {scan_en}
  scan_enable   apb_clk input  {scan_en}
}

# Each figure is taken against the clock's own edge at the clock pin, with
# zero port delay: setup is the period less the worst setup slack, hold the
# negative worst hold slack, clock-to-output the latest and earliest arrival.
proc worst {port clock direction delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figures {group clock direction names} {
  set period [get_property [get_clocks $clock] period]
  set rows {}
  foreach port [get_ports $names] {
    set late [worst $port $clock $direction max]
    set early [worst $port $clock $direction min]
    set late [expr {$late eq "" ? "none" : [format %.4f [expr {$period - $late}]]}]
    if {$early eq ""} {
      set early none
    } else {
      set early [format %.4f [expr {$direction eq "input" ? -$early : $early}]]
    }
    lappend rows "$group [get_full_name $port] $clock $direction $late $early"
  }
  return $rows
}

# Outputs are timed with no input delay, so that only the registers launch
# and the path from scan_en to scan_out stays out. Inputs are timed one
# launching clock at a time, with no output delay.
proc unset_port_delays {command ports} {
  foreach clock [all_clocks] {
    $command -clock $clock $ports
  }
}

set rows {}
unset_port_delays unset_input_delay [all_inputs -no_clocks]
foreach {group clock direction names} $groups {
  if {$direction eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $names]
  }
}
foreach {group clock direction names} $groups {
  if {$direction eq "output"} {
    lappend rows {*}[figures $group $clock $direction $names]
  }
}
unset_port_delays unset_output_delay [all_outputs]
foreach launch {clk apb_clk} {
  unset_port_delays unset_input_delay [all_inputs -no_clocks]
  foreach {group clock direction names} $groups {
    if {$direction eq "input" && $clock eq $launch} {
      set_input_delay 0 -clock $clock [get_ports $names]
    }
  }
  foreach {group clock direction names} $groups {
    if {$direction eq "input" && $clock eq $launch} {
      lappend rows {*}[figures $group $clock $direction $names]
    }
  }
}

set out [open $::env(LIBERTY_OUT) w]
puts $out "# $side, $mode, $check_corner: group, port, clock, direction, setup or latest output, hold or earliest output (ns)"
puts $out [join $rows "\n"]
close $out
puts "liberty check: $side $mode $check_corner in $::env(LIBERTY_OUT)"
