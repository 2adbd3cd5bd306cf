# ============================================================================
# regions.tcl : legalization with the placement regions
# ============================================================================

# The legalizer keeps every cell that is not a member of a region out of it,
# while the global placer and the repair commands put such cells there when
# their nets pull them in (port buffers, glue logic of the output stage, new
# buffers). Each such cell joins the region it stands wholly in before
# legalizing, so that it is not pushed out beyond the legalizer's reach.
proc legalize {args} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] ||
        [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $boxes {
      lassign $entry group left bottom right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined cells joined the regions they stand in"
  detailed_placement {*}$args
}
