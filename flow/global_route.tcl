# Global routing and repair on routed estimates

set_thread_count $::env(THREADS)
source $::env(SETTINGS)
source flow/libraries.tcl
set kit $::env(KIT)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

read_db $results/4_cts.odb
read_corner_libraries $kit $::env(MACRO_LIBS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable $scan_enable_port
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_flow_dont_use

# Global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $min_routing_layer $routing_adjustment_bottom
pin_access

# Channels between hardened blocks (flow/channels.tcl)
source flow/channels.tcl
close_channels

# Resistance-aware routing of the timing-critical nets (GRT_CRITICAL_NETS, a
# percentage of nets by worst slack, 0 or unset for none): the router biases
# those nets onto the low-resistance upper layers. At the top, nets between
# the south and north bands cross a slice, where only M7 is free; in a
# channel on M3 such a net has about three times the resistance.
set critical_nets [expr {[info exists ::env(GRT_CRITICAL_NETS)] ? $::env(GRT_CRITICAL_NETS) : 0}]
set timing_args {}
if {$critical_nets > 0} {
  estimate_parasitics -placement
  set timing_args [list -resistance_aware -critical_nets_percentage $critical_nets]
}
global_route -congestion_iterations $congestion_iterations {*}[expr {$allow_congestion ? "-allow_congestion" : ""}] \
  {*}$timing_args -congestion_report_file $reports/5_global_route_congestion.rpt -verbose

# Repair on global-route parasitics
#
# Skipped where global routing leaves overflow: the repair's incremental
# re-route of the overflowed top ran over 20 minutes without finishing.
if {$global_route_repair} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $reports/5_global_route_before_repair.rpt
  report_worst_slack -min -digits 1 >> $reports/5_global_route_before_repair.rpt
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $reports/5_global_route_repair_congestion.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
  repair_hold $hold_margin
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $reports/5_global_route_timing_congestion.rpt
  check_placement -verbose
  global_connect
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_global_route.rpt
report_worst_slack -min -digits 1 >> $reports/5_global_route.rpt
report_tns -digits 1 >> $reports/5_global_route.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/5_global_route.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/5_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_drv.rpt
puts "global route: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
write_db $results/5_1_global_route.odb

