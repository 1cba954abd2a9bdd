proc is_repeater {inst} {
  set lib_cell [get_lib_cells -of_objects $inst]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

proc is_inverter {inst} {
  get_property [get_lib_cells -of_objects $inst] is_inverter
}

# hierarchical names of every instance of the given RTL modules
proc rtl_instances {modules} {
  foreach name {VERILOG_FILES DESIGN_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      check_error "$name is not set; run from make"
    }
  }
  set children [dict create]
  foreach path $::env(VERILOG_FILES) {
    require_file $path
    set file [open $path]
    set module ""
    foreach line [split [read $file] \n] {
      regsub {//.*} $line {} line
      if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
        set module $name
        dict set children $module {}
      } elseif {$module ne "" && [regexp {^\s*(\w+)\s*(?:#\s*\(.*\))?\s*(\w+)\s*\(} $line -> type instance]} {
        dict lappend children $module $type $instance
      }
    }
    close $file
  }
  set top $::env(DESIGN_NAME)
  foreach module [concat $top $modules] {
    if {![dict exists $children $module]} {
      check_error "no module $module in the RTL"
    }
  }

  # An instance inside a generate block gets a name here without the block's
  # label, so its callers stop where a name matches no register.
  set found {}
  set stack [list $top ""]
  while {[llength $stack]} {
    set stack [lassign $stack module prefix]
    foreach {type instance} [dict get $children $module] {
      if {![dict exists $children $type]} continue
      if {$type in $modules} {
        lappend found $prefix$instance
      }
      lappend stack $type $prefix$instance.
    }
  }
  return $found
}

# The net's driver as {pin object} or {port object}, or an error when it has
# none.
proc net_driver {net sink} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set count [expr {[llength $drivers] + [llength $ports]}]
  if {$count == 0} {
    check_error "[get_full_name $sink] hangs on the undriven net [get_full_name $net]"
  }
  if {$count > 1} {
    check_error "[get_full_name $net] at [get_full_name $sink] has $count drivers"
  }
  if {[llength $ports]} {
    return [list port $ports]
  }
  list pin $drivers
}

# From a sink pin back through buffers and inverters to the first other
# driver: returns the root ({pin object} or {port object}) and the repeaters
# from the root to the sink.
proc trace_root {pin} {
  set sink $pin
  set chain {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      check_error "[get_full_name $sink] hangs on no net"
    }
    set root [net_driver $net $sink]
    lassign $root type driver
    if {$type eq "port"} {
      return [list $root $chain]
    }
    set inst [get_cells -of_objects $driver]
    if {![is_repeater $inst]} {
      return [list $root $chain]
    }
    set chain [linsert $chain 0 $inst]
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
}

# A root with no inputs is a tie cell.
proc is_tied {root} {
  lassign $root type object
  if {$type eq "port"} {
    return 0
  }
  expr {![llength [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "direction == input"]]}
}

# Every untied asynchronous clear and set pin, as {kind pin root chain}. The
# kinds: flags, the registers of the memory wrappers, which capture the read
# strobe; syncs, the registers of the synchronizers; flops, the rest.
proc clear_sinks {} {
  set groups [dict create flags {frame_ram table_ram} syncs {sync_cell reset_sync}]
  set prefixes [dict create]
  set registers [lmap inst [all_registers -cells] {get_full_name $inst}]
  dict for {kind modules} $groups {
    foreach path [rtl_instances $modules] {
      if {[lsearch -glob $registers "$path.*"] < 0} {
        check_error "no register under $path, an instance of [join $modules { or }] in the RTL"
      }
      dict lappend prefixes $kind "$path."
    }
  }

  set sinks {}
  foreach pin [all_registers -async_pins] {
    lassign [trace_root $pin] root chain
    if {[is_tied $root]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set kind flops
    dict for {group names} $prefixes {
      foreach prefix $names {
        if {[string first $prefix $name] == 0} {
          set kind $group
        }
      }
    }
    lappend sinks $kind $pin $root $chain
  }
  if {![llength $sinks]} {
    check_error "no asynchronous clear or set pin is driven"
  }
  return $sinks
}

# Every load of an input port, forward through buffers and inverters, as
# {kind pin root chain}. The kinds: flops (register pins), gates (clock gate
# pins), other.
proc fanout_sinks {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    check_error "no port $port_name"
  }
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_error "port $port_name drives no net"
  }
  set gate_cells [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELLS)] ? $::env(SYNTH_CLOCK_GATE_CELLS) : "sg13g2_slgcp_1"}]
  set registers [dict create]
  foreach inst [all_registers -edge_triggered -cells] {
    if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
      dict set registers [get_full_name $inst] 1
    }
  }

  set sinks {}
  set queue [list [get_nets [[$bterm getNet] getName]] {}]
  while {[llength $queue]} {
    set queue [lassign $queue net chain]
    foreach output [get_ports -quiet -of_objects $net -filter "direction == output"] {
      check_error "output port [get_full_name $output] hangs on the tree of $port_name, where no arrival is read"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[is_repeater $inst]} {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next [concat $chain [list $inst]]
        }
        continue
      }
      if {[get_property $inst ref_name] in $gate_cells} {
        set kind gates
      } elseif {[dict exists $registers [get_full_name $inst]]} {
        set kind flops
      } else {
        set kind other
      }
      lappend sinks $kind $pin [list port $port] $chain
    }
  }
  if {![llength $sinks]} {
    check_error "port $port_name reaches no load"
  }
  return $sinks
}
