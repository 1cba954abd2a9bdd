# Repairs place their ties and buffers beside the pins that they serve, and
# may put them into the group of a load. Those that lie inside a fence join
# its group, and those that lie outside leave it, so that legalization moves
# none of them far.
proc settle_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set inside NULL
    foreach fence $fences {
      lassign $fence group llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        set inside $group
        break
      }
    }
    set group [$inst getGroup]
    if {$group eq $inside} continue
    if {$group ne "NULL"} {
      $group removeInst $inst
      incr left
    }
    if {$inside ne "NULL"} {
      $inside addInst $inst
      incr joined
    }
  }
  puts "fences: $joined cells joined a fence and $left left one"
}
