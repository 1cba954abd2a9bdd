# The tree builder and the repairs place new cells clear of the fences, so a
# leaf buffer of the capture registers can end up below the memory column,
# 200 um from its registers. A cell whose loads all lie in one fence is moved
# to their middle inside it, and joins the fence there. Cells named in the
# dictionary kept stay where they are, and where the dictionary only is given,
# every cell that it does not name; only fences whose names match fences are
# filled.
proc pull_into_fences {{kept {}} {only {}} {fences *}} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    if {[dict exists $kept [$inst getName]]} continue
    if {[llength $only] && ![dict exists $only [$inst getName]]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} continue
    set group ""
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
      if {$iterm eq [lindex $outputs 0]} continue
      set load_group [[$iterm getInst] getGroup]
      if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
        set loads 0
        break
      }
      set group $load_group
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads || [$group getRegion] eq "NULL" || ![string match $fences [$group getName]]} continue
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    $inst setLocation $x $y
    incr moved
  }
  puts "fences: $moved cells moved to the fence that holds their loads"
  return $moved
}

# the clock buffers and gates, which stay where the tree stage put them once
# it has balanced them (CLOCK_CELLS_STAY)
proc clock_cells_kept {} {
  if {![info exists ::env(CLOCK_CELLS_STAY)]} {
    return {}
  }
  clock_cells
}

proc clock_cells {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [[$inst getMaster] getName] in $::env(SYNTH_CLOCK_GATE_CELLS)} {
      dict set kept $name 1
    }
  }
  return $kept
}
