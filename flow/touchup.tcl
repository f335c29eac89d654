# Touch-up of a routed level, after its ECO, in a session of its own
#
# The ECO (flow/eco.tcl) repairs on the router's extraction and then routes
# every wire of the top again, which moves nets that it left alone, and the
# router does not take up a rule made after its first run in a session. On
# the top of flow cd3e7dd that left setup -8.7 ps on a path that met by
# 21.2 ps before the reroute, hold -0.7 ps at one input port and 9 slew pins
# on nets whose coupling to both neighbours sets their slew
# (runs/closure.rst, Fifth round). This stage starts from the ECO's routed
# database and keeps every wire that it does not need to change:
#
#   1. Hold at the input ports, repaired with TOUCHUP_PORT_HOLD_MARGIN ps
#      more than elsewhere. The port budgets count from a reference register
#      that the flow chooses with both corners loaded and sign-off chooses
#      at FF alone; the two differed by a few picoseconds at FF.
#   2. A spacing rule (TOUCHUP_SPACING, per layer as create_ndr takes it)
#      on every net whose slew at a load is at least TOUCHUP_SLEW ps at any
#      corner, and a larger driver for those of them driven by a buffer or
#      inverter of less than TOUCHUP_DRIVER_SIZE (x4 if unset). A driver
#      of that size or more, on a net whose slew at a load is still at least
#      TOUCHUP_UPSIZE_SLEW ps, is doubled to the smallest buffer or inverter
#      of the kit of at least twice its drive (the f variant first), and
#      left as it is where the kit has none. The rule is made before the
#      router's first run in this session, so the router takes it up. With TOUCHUP_MOVE_CROSSING=1, the buffers of those nets
#      that cross the band of GRT_CHANNEL_MASTER blocks are moved out of
#      the blocks' pin spans (TOUCHUP_PIN_FIELD_MARGIN um past the end).
#   3. Incremental global routing and detailed routing of the nets touched
#      by 1 and 2; every other wire stays as it is.
#   4. Setup, on the extraction of the result, by threshold-voltage swaps
#      alone: the kit's R, L and SL cells of one function and size have the
#      same outline and pins, so a swap needs no new routing. Any other
#      change stops the stage.
#
# In: RESULTS/5_3_eco.odb. Out: RESULTS/5_4_touchup.odb, with
# reports/5_4_touchup_*.rpt.

set_thread_count $::env(THREADS)
source $::env(SETTINGS)
source flow/libraries.tcl
source flow/fences.tcl
source flow/channels.tcl
set kit $::env(KIT)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

proc touchup_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set port_hold_margin [touchup_setting TOUCHUP_PORT_HOLD_MARGIN 0]
set slew_floor [touchup_setting TOUCHUP_SLEW 0]
set spacing [touchup_setting TOUCHUP_SPACING ""]
set driver_size [touchup_setting TOUCHUP_DRIVER_SIZE 4]
set upsize_slew [touchup_setting TOUCHUP_UPSIZE_SLEW 0]
set setup_margin_vt [touchup_setting TOUCHUP_SETUP_MARGIN 0]
set move_crossing [touchup_setting TOUCHUP_MOVE_CROSSING 0]
set pin_field_margin [touchup_setting TOUCHUP_PIN_FIELD_MARGIN 2.0]
set route_retries 6

read_db $results/5_3_eco.odb
read_corner_libraries $kit $::env(MACRO_LIBS)
source $kit/setRC.tcl
set_flow_dont_use
set block [ord::get_db_block]

proc read_touchup_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  free_scan_enable $::scan_enable_port
  set_propagated_clock [all_clocks]
  foreach chosen [array names ::clock_arrival::chosen] {
    puts "touchup: port reference [join [split $chosen ,] " at "]"
  }
}

proc touchup_timing {report} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set out [open $report w]
  puts $out "worst slack max [format %.1f $setup]"
  puts $out "worst slack min [format %.1f $hold]"
  puts $out "slew misses $slews"
  puts $out "capacitance misses $caps"
  close $out
  foreach corner $::flow_corners {
    set header [open $report a]
    puts $header "corner $corner"
    close $header
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1 >> $report
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  return [list $setup $hold $slews $caps]
}

# Extraction of the database as written, in a child process
# (extract_routed_apart), read over placement estimates so that a net
# without routing still has parasitics. The fill comes out first, so that
# legalization has room: an edit after the estimate leaves the estimator's
# state inconsistent, and the repair then stops (EST-0104).
remove_fillers
estimate_parasitics -placement
extract_routed_apart $kit $results/5_3_eco.odb $results/5_4_touchup_before.spef
read_touchup_constraints $::env(SDC)
lassign [touchup_timing $reports/5_4_touchup_before.rpt] setup hold slews caps
puts "touchup: before, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance misses"

proc inst_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return $places
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set places_before [inst_places $block]
set pins_before [net_pins $block]

# Slow nets, read before any change: the worst slew at a load, over the
# corners, of every signal net
proc slow_nets {block floor} {
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst >= $floor} {
      lappend slow [list $net $worst]
    }
  }
  return $slow
}
set slow {}
if {$slew_floor > 0} {
  set slow [slow_nets $block $slew_floor]
}
puts "touchup: [llength $slow] nets with a slew of at least $slew_floor ps at a load"

# The global router's state for the incremental route: the database holds
# no guides, so the global route is made again with the settings of the
# level's global routing (flow/global_route.tcl), channels closed. Without
# it, the repair's first change stopped in the router's dirty-net update.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $min_routing_layer $routing_adjustment_bottom
close_channels
global_route -congestion_iterations $congestion_iterations {*}[expr {$allow_congestion ? "-allow_congestion" : ""}] \
  -congestion_report_file $reports/5_4_touchup_global_route.rpt
global_route -start_incremental

# 1. Hold, with more margin at the input ports
#
# The port paths get their extra margin from a copy of the constraints
# whose minimum input delays are lowered by the margin; the repair then
# reads them as that much shorter. The constraints themselves are read again
# afterwards.
if {$port_hold_margin > 0} {
  set sdc_in [open $::env(SDC)]
  set sdc_text [read $sdc_in]
  close $sdc_in
  set lowered 0
  set sdc_out [open $results/5_4_touchup_hold.sdc w]
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_input_delay .* -min 0 } $line]} {
      regsub { -min 0 } $line " -min -$port_hold_margin " line
      incr lowered
    }
    puts $sdc_out $line
  }
  close $sdc_out
  if {$lowered == 0} {
    error "touchup: TOUCHUP_PORT_HOLD_MARGIN is set, but the constraints have no minimum input delay of 0"
  }
  puts "touchup: $lowered minimum input delays lowered by $port_hold_margin ps for the hold repair"
  read_touchup_constraints $results/5_4_touchup_hold.sdc
}
repair_hold $eco_hold_margin
if {$port_hold_margin > 0} {
  read_touchup_constraints $::env(SDC)
}

# 2. Drivers of the slow nets
set resized_drivers 0
foreach entry $slow {
  set net [lindex $entry 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size fast flavor]} {
      continue
    }
    if {$size >= $driver_size} {
      # A driver of the size already, on a net still near the limit, is
      # doubled where the kit has such a buffer
      if {$upsize_slew <= 0 || [lindex $entry 1] < $upsize_slew} {
        continue
      }
      set bigger ""
      foreach candidate {2 3 4 5 6 8 10 12 16 24} {
        if {$candidate < 2 * $size} {
          continue
        }
        foreach name [list ${kind}x${candidate}f_ASAP7_75t_$flavor ${kind}x${candidate}_ASAP7_75t_$flavor] {
          if {[[ord::get_db] findMaster $name] ne "NULL"} {
            set bigger $name
            break
          }
        }
        if {$bigger ne ""} {
          break
        }
      }
      if {$bigger eq ""} {
        continue
      }
    } else {
      set bigger ${kind}x${driver_size}${fast}_ASAP7_75t_$flavor
      if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
        set bigger ${kind}x${driver_size}_ASAP7_75t_$flavor
      }
      if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
        error "touchup: no larger driver for $master"
      }
    }
    replace_cell [$inst getName] $bigger
    puts "touchup: [$inst getName] $master -> $bigger, driving [$net getName] ([format %.1f [lindex $entry 1]] ps)"
    incr resized_drivers
  }
}

# Crossing buffers out of the pin fields
#
# A slow net that crosses the band of slices is most often a pair of
# buffers that the ECO set just outside two slices, at the x of the logic
# they serve. In front of a slice's south pins (374 in 49 um) the band's
# vias are taken by the pin nets, so the router climbs to M7 only past
# them. On the top of the development run with spares, net12415 ran 38 um
# of M2 to the end of slice 1's pins and 41 um back on the north side, 3.3
# of its 5.9 kOhm, and its load read 339 ps. Each such buffer within 10 um
# of a slice moves along the band to just past the nearer end of the span
# of that slice's pins, both edges taken together, and both buffers of a
# pair go to the same end, so that the net crosses in one column.
proc pin_fields {block master} {
  set fields {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
    set box [$inst getBBox]
    lappend fields [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [$box yMin] [$box yMax]]
  }
  return $fields
}

proc field_in_front {fields x y reach} {
  foreach field $fields {
    lassign $field x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && (($y < $y0 && $y > $y0 - $reach) || ($y > $y1 && $y < $y1 + $reach))} {
      return $field
    }
  }
  return {}
}

set moved_buffers 0
if {$move_crossing} {
  set fields [pin_fields $block $::env(GRT_CHANNEL_MASTER)]
  set field_margin [expr {round($pin_field_margin * [$block getDbUnitsPerMicron])}]
  set field_reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set band_y0 [tcl::mathfunc::max {*}[lmap field $fields {lindex $field 2}]]
  set band_y1 [tcl::mathfunc::min {*}[lmap field $fields {lindex $field 3}]]
  foreach entry $slow {
    set net [lindex $entry 0]
    set buffers {}
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {$y < $band_y0} {
        incr below
      } elseif {$y > $band_y1} {
        incr above
      }
      if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL" &&
          ![$inst isDoNotTouch] && [llength [field_in_front $fields $x $y $field_reach]]} {
        lappend buffers $inst
      }
    }
    if {!$below || !$above || ![llength $buffers]} {
      continue
    }
    # The end of the field that costs the pair less travel
    set left 0
    set right 0
    foreach inst $buffers {
      set x [lindex [$inst getLocation] 0]
      lassign [field_in_front $fields $x [lindex [$inst getLocation] 1] $field_reach] x0 x1
      incr left [expr {$x - $x0}]
      incr right [expr {$x1 - $x}]
    }
    foreach inst $buffers {
      lassign [$inst getLocation] x y
      lassign [field_in_front $fields $x $y $field_reach] x0 x1
      if {$left < $right} {
        set target [expr {$x0 - $field_margin - [[$inst getMaster] getWidth]}]
      } else {
        set target [expr {$x1 + $field_margin}]
      }
      if {[$inst getPlacementStatus] ne "PLACED"} {
        error "touchup: [$inst getName] on crossing net [$net getName] is [$inst getPlacementStatus], not PLACED"
      }
      $inst setLocation $target $y
      puts "touchup: [$inst getName] moved from x [format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]] to [format %.2f [expr {double($target) / [$block getDbUnitsPerMicron]}]] um, on [$net getName]"
      incr moved_buffers
    }
  }
}
puts "touchup: $moved_buffers buffers of crossing nets moved out of the pin fields"

# Legalize the new and resized cells alone: every other cell is locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] ||
      [dict get $places_before $name] ne "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "touchup: [dict size $changed] instances new, resized or moved, $resized_drivers of them drivers of slow nets"
puts "touchup: [join_fences] new cells joined their fences"
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again: those whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] ne "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
    dict set changed $name 1
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set names {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    lappend names "$inst/[[$iterm getMTerm] getName]"
    if {[dict exists $changed $inst]} {
      set touched 1
    }
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $names]} {
    set touched 1
  }
  if {$touched} {
    dict set reroute [$net getName] $net
  }
}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}[expr {$allow_congestion ? "-allow_congestion" : ""}] \
  -congestion_report_file $reports/5_4_touchup_congestion.rpt

# The spacing rule, once the guides are made, so that the global route takes
# no detour for it, and before the router's first run in this session
set spaced 0
if {[llength $slow] && $spacing ne ""} {
  create_ndr -name touchup_spaced -spacing $spacing
  set rule [$block findNonDefaultRule touchup_spaced]
  foreach entry $slow {
    set net [lindex $entry 0]
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    incr spaced
  }
}
puts "touchup: $spaced slow nets get the spacing rule ($spacing), [dict size $reroute] nets to route"

# 3. Detailed routing of the nets without wires
#
# The router can stop at a pin that it finds no access point for
# (DRT-1231), on a net that was not touched. On the top of flow cd3e7dd it
# stopped so three times, each at the SE pin of another scan flop
# (u_snapshot_store.beat_data[47]$_DFF_P_/SE, then coef_data[72]$_DFFE_PP_/SE),
# and passed each pin once that pin's net had lost its wires. So the nets
# of the scan flops' SE pins are routed again from the start. Where the
# router still stops so, the error's text names the pin only in the log:
# the router's output is captured, that pin's net loses its wires too, and
# the routing runs again.
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $reroute [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set reroute [$net getName] $net
      incr scan_enable_nets
      break
    }
  }
}
puts "touchup: $scan_enable_nets nets of scan-enable pins routed again, [dict size $reroute] nets to route"
set attempt 0
while 1 {
  incr attempt
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/5_4_touchup_drc.rpt \
      -droute_end_iter $route_end_iteration -verbose 1]} message]} {
    break
  }
  puts "touchup: detailed routing stopped: $message"
  if {$attempt > $route_retries || ![string match "*DRT-1231*" $message]} {
    error "touchup: detailed routing failed after $attempt attempts: $message"
  }
  set ripped 0
  foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$slash < 0 || $inst eq "NULL"} {
      error "touchup: DRT-1231 names $pin_name, which is no pin of the block"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "touchup: DRT-1231 names $pin_name, which has no net"
    }
    set net [$iterm getNet]
    puts "touchup: $pin_name has no access point, its net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  if {$ripped == 0} {
    error "touchup: DRT-1231 named no pin of a routed net"
  }
}
set drc_count 0
if {[file exists $reports/5_4_touchup_drc.rpt]} {
  set drc_file [open $reports/5_4_touchup_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}
puts "touchup: routed in $attempt attempts, $drc_count violations left"

filler_placement $fill_masters
global_connect
check_placement
write_db $results/5_4_touchup_routed.odb

# 4. Setup by threshold-voltage swaps alone, on the new extraction
extract_routed_apart $kit $results/5_4_touchup_routed.odb $results/5_4_touchup_routed.spef
lassign [touchup_timing $reports/5_4_touchup_routed.rpt] setup hold slews caps
puts "touchup: routed, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance misses"

proc base_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
# The swaps are chosen in a child process (flow/vt_swap.tcl) and applied
# here with swapMaster, which keeps every wire: chosen by the repair in
# this session, one swap left 5 nets beside it without wires.
set swaps {}
if {$setup < $setup_margin_vt} {
  set swap_file $results/5_4_touchup_swaps.txt
  file delete $swap_file
  exec env VT_ODB=$results/5_4_touchup_routed.odb VT_SPEF=$results/5_4_touchup_routed.spef \
    VT_MARGIN=$setup_margin_vt VT_OUT=$swap_file \
    openroad -threads $::env(THREADS) -no_init -no_splash -exit flow/vt_swap.tcl \
    > $results/5_4_touchup_swaps.log 2>@1
  if {![file exists $swap_file]} {
    error "touchup: no swap list from flow/vt_swap.tcl, see $results/5_4_touchup_swaps.log"
  }
  set swap_in [open $swap_file]
  set swaps [split [string trim [read $swap_in]] "\n"]
  close $swap_in
}
set swapped 0
foreach swap $swaps {
  if {![regexp {^(\S+) (\S+)$} $swap -> name new]} {
    error "touchup: unparsed line of the swap list: $swap"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "touchup: the swap list names $name, which is not in the block"
  }
  set old [[$inst getMaster] getName]
  set old_master [$inst getMaster]
  set new_master [[ord::get_db] findMaster $new]
  if {$new_master eq "NULL" || [base_name $old] ne [base_name $new] ||
      [$old_master getWidth] != [$new_master getWidth] ||
      [$old_master getHeight] != [$new_master getHeight]} {
    error "touchup: the setup repair changed $name from $old to $new, not a threshold-voltage swap"
  }
  if {![$inst swapMaster $new_master]} {
    error "touchup: $name could not take $new"
  }
  puts "touchup: $name $old -> $new"
  incr swapped
}
puts "touchup: $swapped threshold-voltage swaps"

write_db $results/5_4_touchup.odb
lassign [touchup_timing $reports/5_4_touchup.rpt] setup hold slews caps
puts "touchup: after, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance misses"
