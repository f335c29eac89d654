# Scan stitching, clock tree and timing repair at SS (setup) and FF (hold)

set_thread_count $::env(THREADS)
source $::env(SETTINGS)
source flow/libraries.tcl
source flow/scan.tcl
set kit $::env(KIT)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

read_db $results/3_place.odb
read_corner_libraries $kit $::env(MACRO_LIBS)
read_sdc $::env(SDC)
source $kit/setRC.tcl
# The kit's clock wire is 51 ohm/um; the tree is routed on M5 and above,
# whose resistance is 19 ohm/um.
set_wire_rc -clock -layer M5
set_flow_dont_use

# Scan chains
#
# The scan enable is left free in the stages after placement, so that the
# shift paths (QN to the next SI) get hold repair. Sign-off's modes hold it
# by case analysis.
scan_stitch $scan_chains $scan_row_height $scan_out_buffer $results/scan_chains.txt
file copy -force $results/scan_chains.txt $reports/scan_chains.txt
global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# Memories off the tree
#
# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers, which clocks the memories well before the flops
# that they talk to. Their clock pins are taken off the net here, and after
# the tree each one joins the net of the leaf buffer nearest to it.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $detached] memory clock pins taken off the tree"

# Regional roots
#
# At the top, the slices fill the middle of the core. The tree builder puts
# its branch points at the centres of its sink groups, over the slices, and
# legalization moves them into the south strip, so registers at the west
# and east edges hung below 300 um of repeated wire, up to 450 ps after the
# others. The free registers are therefore split by a grid first, each part
# gets a buffer at the centre of its registers, and the tree is built below
# those buffers. The wires from the port to them are repeated after the
# tree, and the parts are balanced like the gated branches. The roots are
# kept off the port's net while the tree is built, as the builder would put
# the net's own root at the centre of the core, over the slices, and it was
# legalized into the north strip, 200 um from the port.
if {[info exists clock_region_grid]} {
  lassign $clock_region_grid columns rows
  set port_net [[$block findBTerm $clock_port] getNet]
  set core [$block getCoreArea]
  set column_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set row_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set regions {}
  set region_roots {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $row_height))}]
    dict lappend regions "${column}_$row" $iterm
  }
  set region_master [[ord::get_db] findMaster $cts_buffer]
  dict for {region iterms} $regions {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $region_master clkbuf_region_$region]
    $buffer setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    lappend region_roots $buffer
    set net [odb::dbNet_create $block clknet_region_$region]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts: region $region, [llength $iterms] registers"
  }
  detailed_placement -max_displacement $max_displacement
}

# With regional roots, the builder is given every root by name: the clock
# ports, the gates' outputs and the regions' nets. The regions' roots hang
# on the port once their trees are built.
set cts_roots {}
if {[info exists clock_region_grid]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend cts_roots [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend cts_roots [$net getName]
      }
    }
  }
  foreach buffer $region_roots {
    lappend cts_roots [[[$buffer findITerm Y] getNet] getName]
  }
  puts "cts: roots [join $cts_roots {, }]"
}
clock_tree_synthesis -root_buf $cts_buffer -buf_list [list $cts_buffer] {*}[expr {[llength $cts_roots] ? [list -clk_nets $cts_roots] : {}}] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load
if {[info exists clock_region_grid]} {
  foreach buffer $region_roots {
    [$buffer findITerm A] connect $port_net
  }
}

# Leaf buffers: tree buffers whose output reaches a register clock pin
proc leaf_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isSequential]
          && [[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The net that a tree buffer descends from: the clock port's or a gate's
proc tree_root {buffer} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match clkbuf* [$driver getName]] || [string match clkload* [$driver getName]])} {
      return [$net getName]
    }
    set buffer $driver
  }
  error "cts: no root above [$buffer getName]"
}

set leaves [leaf_buffers]
set memory_buffers 0
puts "cts: [llength $leaves] leaf buffers"
foreach entry $detached {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach buffer $leaves {
    # Only buffers on the tree of the memory's own clock net
    if {[tree_root $buffer] ne $net_name} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer on $net_name for [[$iterm getInst] getName]"
  }
  # A buffer of its own beside the pin, fed from the leaf's input, keeps the
  # memory's pin and wire off the leaf net, whose slew they broke.
  set parent [[$best findITerm A] getNet]
  set name clkbuf_memory_[incr memory_buffers]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName] clock gets $name, beside [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

# Wide leaves
#
# Along the port columns at the top, the builder put up to eight leaf
# buffers at one spot, each driving its registers over 50 to 60 um. Clock
# slew reached 75 ps at TT there, and the port registers were clocked up to
# 70 ps after the mean. A leaf wider than clock_leaf_span is split by
# position, the far half driven by a copy of its buffer on the same parent
# net, and every buffer goes to the centre of its registers.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
  $inst setPlacementStatus PLACED
}

proc split_leaf {block buffer limit} {
  set net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [sink_span $sinks] width height
  if {[llength $sinks] < 4 || $width + $height <= $limit} {
    place_at_centre $buffer $sinks
    return 0
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  set name clkbuf_split_[incr ::split_count]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  return [expr {1 + [split_leaf $block $buffer $limit] + [split_leaf $block $copy $limit]}]
}

if {[info exists clock_leaf_span]} {
  set ::split_count 0
  set added 0
  set limit [expr {int($clock_leaf_span * 1000)}]
  foreach buffer [leaf_buffers] {
    incr added [split_leaf $block $buffer $limit]
  }
  puts "cts: $added leaf buffers added by splitting leaves wider than $clock_leaf_span um"
}

# Legalization moves the buffers that the tree builder put over a macro to
# the nearest rows, up to 100 um away at the top. The long clock wires that
# this leaves are buffered again, since their delay hardly changes between
# corners and would unbalance the tree at FF.
detailed_placement -max_displacement $max_displacement
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement -max_displacement $max_displacement

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable $scan_enable_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches and slices brought to the free clock's latency
source flow/balance.tcl
set insertions {}
foreach corner $::flow_corners {
  dict set insertions $corner {}
  if {[info exists slice_master]} {
    set slice_view [lsearch -inline -glob $::env(MACRO_LIBS) *_$corner.lib]
    set slice_insertion [view_insertion $slice_view $clock_port]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $slice_master} {
        dict set insertions $corner [$inst getName] $slice_insertion
      }
    }
  }
}
balance_clock $clock_port ss $cts_buffer $balance_step $insertions $reports/4_cts_balance.rpt
detailed_placement -max_displacement $max_displacement

# The port budgets were fixed from the mean arrival before balancing, which
# raised it by up to 270 ps at the top, so the SDC is read once more.
# Without this, hold repair put about 220 ps of buffers on inputs that
# met hold by 147 ps at FF alone.
read_sdc $::env(SDC)
free_scan_enable $scan_enable_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_worst_slack -max -digits 1 > $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_before_repair.rpt
report_tns -digits 1 >> $reports/4_cts_before_repair.rpt

# Electrical and timing repair
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
repair_hold $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $results/4_cts.odb

report_worst_slack -max -digits 1 > $reports/4_cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.rpt
report_tns -digits 1 >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/4_cts_paths.rpt
report_design_area > $reports/4_cts_area.rpt
report_cell_usage -file $reports/4_cts_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
puts "cts: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
