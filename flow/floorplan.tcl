# Floorplan, macro and pin placement, taps and scan flops

set_thread_count 6
source $::env(SETTINGS)
set level $::env(LEVEL)
set kit $::env(KIT)

# Design
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_margin_x + $core_width}]
set core_ury [expr {$core_margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name in the netlist"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc index_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "[$inst getName] does not match $pattern"
  }
  return $index
}

# Macro pins lie on the M4 and M5 track grids (offset 0.012 um, pitch
# 0.048 um) only when the macro's origin is a multiple of the pitch; off
# the grid, the router finds no access to them (DRT-0255).
proc on_track {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "placed %-50s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Slice macros
#
# Lane l's two delay lines stand at the same height, the west one mirrored so
# that both pin edges face the lane logic between them. Its coefficient bank
# stands in the middle of the lane, level with the centre of the delay lines.
if {$level eq "slice"} {
  foreach inst [macros_of $delay_line_master] {
    set lane [index_of $inst $lane_pattern]
    set column [index_of $inst $delay_line_pattern]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set y [on_track [expr {$core_lly + $south_strip_height + $lane * $lane_pitch}]]
    if {$column == 0} {
      place_fixed $inst $core_llx $y $west_orientation
    } else {
      place_fixed $inst [expr {$core_urx - $width}] $y $east_orientation
    }
  }

  foreach inst [macros_of $bank_master] {
    set lane [index_of $inst $lane_pattern]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {($core_llx + $core_urx - $width) / 2}]
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {$core_lly + $south_strip_height + $lane * $lane_pitch + ($lane_pitch - $height) / 2}]
    set y [on_track $y]
    place_fixed $inst $x $y $bank_orientation
  }
}

# Core macros
#
# The slices stand in one row on the site grid, slice 0 in the west, between
# the BS column and the user column and between the south and north bands.
# The snapshot banks sit in the north band against the core edge, in facing
# pairs so that each pair shares one channel for its pins, and the pairs
# stand apart along the band.
if {$level eq "core"} {
  set slices [macros_of $slice_master]
  set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
  foreach inst $slices {
    set index [index_of $inst $slice_pattern]
    set x [expr {$west_column_width + $index * ($slice_width + $channel_width)}]
    # On the site grid and the track grid at once
    set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
    set y [expr {ceil($south_band_height / 2.16 - 1e-6) * 2.16}]
    place_fixed $inst $x $y R0
  }

  set banks [macros_of $snapshot_master]
  set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
  set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($core_ury - $bank_height) / 0.048 + 1e-6) * 0.048}]
  if {[llength $banks] != 2 * [llength $snapshot_pair_centers]} {
    error "floorplan: [llength $banks] snapshot banks for [llength $snapshot_pair_centers] pair centres"
  }
  foreach {west east} $banks centre $snapshot_pair_centers {
    set x [expr {ceil(($centre - $snapshot_pair_gap / 2 - $bank_width) / 0.054 - 1e-6) * 0.054}]
    place_fixed $west $x $y MY
    set x [expr {ceil(($centre + $snapshot_pair_gap / 2) / 0.054 - 1e-6) * 0.054}]
    place_fixed $east $x $y R0
  }
}

# Halos
#
# The rows under each macro and its halo are cut, so no standard cell can
# enter a halo. Taps then close every cut row.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The channels between slices are kept for wires, so their rows are removed.
if {$level eq "core"} {
  set edges {}
  foreach inst [macros_of $slice_master] {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      if {[$box xMin] >= [lindex $left 1] && [$box xMax] <= [lindex $right 0]
          && [$box yMin] >= [lindex $left 2] && [$box yMax] <= [lindex $left 3]} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "removed $removed rows in the channels"
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Pins
foreach group $pin_groups {
  lassign $group side start end
  set ports {}
  foreach pattern [lrange $group 3 end] {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "pin pattern $pattern matches no port"
    }
    lappend ports {*}$matched
  }
  set_io_pin_constraint -pin_names $ports -region $side:$start-$end
}

# Clock pin on the track nearest the middle of the south edge
set middle [to_dbu [expr {$die_width / 2}]]
set clock_x 0
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX] {
  if {abs($x - $middle) < abs($clock_x - $middle)} {
    set clock_x $x
  }
}
set clock_x [expr {$clock_x / double($dbu)}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list $clock_x 0.0] -pin_size {0.024 0.6} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# Scan flops
#
# Every flop but the synchronizers becomes its scan twin. The swap is done in
# the database because scan_replace crashes on this kit. SE goes to the scan
# enable port, and SI is tied low by a tie cell of its own (scan_tie_N)
# until the chains are stitched after placement. The twin keeps the flop's
# name, so the SDC still matches.
proc is_flop {inst} {
  return [regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc in_hierarchy {name patterns} {
  foreach part [split $name "./"] {
    foreach pattern $patterns {
      if {[string match $pattern $part]} {
        return 1
      }
    }
  }
  return 0
}

# Synthesis names a synchronizer's last stage after the wire it drives in the
# parent, so the flops fed by a first stage, directly or through one
# inverter or buffer, are left out as well.
proc flops_fed_by {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {[is_flop $cell] && [[$load getMTerm] getName] eq "D"} {
      lappend found $cell
    } elseif {[regexp {^(INV|BUF)x} [[$cell getMaster] getName]]} {
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach next [$output getITerms] {
          if {[is_flop [$next getInst]] && [[$next getMTerm] getName] eq "D"} {
            lappend found [$next getInst]
          }
        }
      }
    }
  }
  return $found
}

set excluded {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [in_hierarchy [$inst getName] $scan_exclude]} {
    lappend excluded $inst
    lappend excluded {*}[flops_fed_by $inst]
  }
}
set excluded [lsort -unique $excluded]
foreach inst $excluded {
  puts "scan: left out [$inst getName]"
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [lsearch -exact $excluded $inst] >= 0} {
    continue
  }
  regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavor
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_$swapped]
  [$tie findITerm L] connect $tie_net
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins, [llength $excluded] synchronizer flops left out"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(RESULTS)/2_floorplan.odb
