# Fence membership of added cells
#
# Region guides are exclusive fences, and a cell that joins no group is
# legalized outside every fence. Cells that repair adds inside a fence join
# its group, so that legalization keeps them there. Without this the top's
# ECO legalized 169 new buffers of the BS and user columns 20 to 60 um
# away, above the fences or into the south band.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set location [$inst getLocation]
        set x [lindex $location 0]
        set y [lindex $location 1]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  return $joined
}
