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
