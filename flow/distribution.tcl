# reset nets: those that reach an asynchronous clear or set and come from no tie
proc reset_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {RESET_B SET_B} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# the port behind a net, through the buffers that placement put on its wire
proc port_behind {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# a reset tree takes the name of the reset pin that its synchronizer samples
proc reset_pin {net} {
  set mux [[$net getFirstOutput] getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set port [port_behind [$iterm getNet]]
    if {$port ni {"" scan_mode}} {
      return $port
    }
  }
  error "distribution: the reset net [$net getName] comes from no reset pin"
}

# scan_en, its inverted copy and the two synchronized resets, by tree name
proc distribution_nets {} {
  set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
  set nets [dict create scan_en $scan_en]

  # the copy of scan_en that synthesis takes through inverters to the memory
  # enables, with its tree after the last inverter
  set net $scan_en
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  if {$net ne $scan_en} {
    dict set nets scan_en_mem $net
  }

  set resets [reset_nets]
  if {[llength $resets] != 2} {
    error "distribution: [llength $resets] reset nets, where the core and APB resets make two"
  }
  foreach net $resets {
    dict set nets [reset_pin $net] $net
  }
  return $nets
}

# Until the trees are built after placement, their nets are held from the
# placer's repairs, and the resets are held inactive, so that their unbuffered
# nets do not pull the timing-driven placement.
proc hold_distribution {} {
  dict for {tree net} [distribution_nets] {
    $net setDoNotTouch 1
    if {[string match *rst_n $tree]} {
      set driver [$net getFirstOutput]
      set_case_analysis 1 [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
}
