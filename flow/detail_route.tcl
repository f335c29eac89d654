# Detailed routing, then the post-route ECO in the same session

set_thread_count $::env(THREADS)
source $::env(SETTINGS)
set results $::env(RESULTS)
set reports $results/reports

read_db $results/5_1_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ASAP7 states no antenna rules, so check_antennas has nothing to repair.
check_antennas -report_file $reports/5_antenna.rpt

# Detailed routing
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
write_db $results/5_2_detail_route.odb

# Run again in the session that routed them, the router starts from its
# routed state: a patch of 8 nets on the slice began at 222 violations. In a
# new session it assigns tracks to every guide afresh over the existing
# wires (324,107 violations on the slice), so the ECO stage runs here.
source flow/eco.tcl

# A second ECO pass, where ECO_PASSES is 2 and the first pass leaves a miss
# on its extraction. The first pass repairs new nets on placement
# estimates and its full reroute moves wires, so a few misses can remain:
# on the top of flow e707e34 it ended at setup -8.8 ps and 9 slew pins. The
# second pass repairs on the extraction of every net and routes its patch
# incrementally in this session. On that top it inserted 82 buffers,
# routed clean (2,012 violations, then 0 after three iterations) and left
# setup -12.6 ps, hold +6.1 ps and 5 slew pins on the flow's extraction,
# so it is off by default (runs/closure.rst, Fourth round).
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
if {$eco_passes > 1 && ($setup < 0 || $hold < 0 || $slew_misses > 0 || $cap_misses > 0)} {
  set eco_pass 2
  source flow/eco.tcl
}
