# Channels between hardened blocks
#
# GRT_CHANNEL_LAYERS lists the layers that global routing may not use in
# the channels between side-by-side blocks of the master
# GRT_CHANNEL_MASTER; unset or empty, nothing is closed. At the top, the
# slices' pins are all on their north and south edges, so the 10 um
# channels between slices carry only wires from the south band to the
# north band. Left to itself, the router took 23 such nets of about 205 um
# through the channel between slices 1 and 2 on M3 (36 Ohm/um, 7.4 kOhm
# each). With M3 and M5 closed in the channels, all of them run on M7
# (12.5 Ohm/um), in a channel or over a slice.
proc channel_boxes {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    if {$ly0 == $ry0 && $ly1 == $ry1 && $rx0 > $lx1} {
      lappend channels [list $lx1 $ly0 $rx0 $ly1]
    }
  }
  return $channels
}

# Closes the layers in every channel and returns the number of channels
proc close_channels {} {
  set layers [expr {[info exists ::env(GRT_CHANNEL_LAYERS)] ? $::env(GRT_CHANNEL_LAYERS) : {}}]
  if {[llength $layers] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels [channel_boxes $block $::env(GRT_CHANNEL_MASTER)]
  if {[llength $channels] == 0} {
    error "no channel between blocks of $::env(GRT_CHANNEL_MASTER) was found"
  }
  foreach channel $channels {
    # One micron into each block, so that the global-routing cells that
    # straddle a block edge are closed too; over the block these layers
    # are taken by its obstruction. Closed to the edge only, the 0.57 um
    # column at slice 1's east edge kept six of those nets on M3.
    lassign [lmap value $channel {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set region [list [expr {$x0 - 1.0}] $y0 [expr {$x1 + 1.0}] $y1]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "channel $region closed on $layers"
  }
  return [llength $channels]
}
