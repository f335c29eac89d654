name,figure,value
core,bench_idle_end_ns,34941
core,bench_idle_start_ns,31779
core,bench_latency_cycles,48
core,bench_load_end_ns,6408
core,bench_load_start_ns,2242
core,bench_sample_interval_cycles,35
core,cell_area_um2,4579.68
core,core_area_um2,131132
core,die_area_um2,132748
core,excepted_endpoints,4598
core,exceptions,14
core,hold_slack_ns,0.004716
core,max_delays_ns,0.93
core,period_ns,0.93
core,power_mw,281.81
core,setup_slack_ns,0.011825
core,synth_cells,28524
core,timed_endpoints,23010
core,wire_length_um,449898
core14,bench_idle_end_ns,34941
core14,bench_idle_start_ns,31779
core14,bench_latency_cycles,48
core14,bench_load_end_ns,6408
core14,bench_load_start_ns,2242
core14,bench_sample_interval_cycles,35
core14,cell_area_um2,4579.68
core14,core_area_um2,131132
core14,die_area_um2,132748
core14,excepted_endpoints,4610
core14,exceptions,14
core14,hold_slack_ns,0.003778
core14,max_delays_ns,0.93
core14,period_ns,0.93
core14,power_mw,272.574
core14,setup_slack_ns,0.011728
core14,synth_cells,28604
core14,timed_endpoints,23024
core14,wire_length_um,450586
core_eco,bench_idle_end_ns,34941
core_eco,bench_idle_start_ns,31779
core_eco,bench_latency_cycles,48
core_eco,bench_load_end_ns,6408
core_eco,bench_load_start_ns,2242
core_eco,bench_sample_interval_cycles,35
core_eco,cell_area_um2,4579.68
core_eco,core_area_um2,131132
core_eco,die_area_um2,132748
core_eco,excepted_endpoints,4602
core_eco,exceptions,14
core_eco,hold_slack_ns,0.004739
core_eco,max_delays_ns,0.93
core_eco,period_ns,0.93
core_eco,power_mw,281.814
core_eco,setup_slack_ns,0.011728
core_eco,synth_cells,28567
core_eco,timed_endpoints,23014
core_eco,wire_length_um,450212
core_fix,bench_idle_end_ns,34941
core_fix,bench_idle_start_ns,31779
core_fix,bench_latency_cycles,48
core_fix,bench_load_end_ns,6408
core_fix,bench_load_start_ns,2242
core_fix,bench_sample_interval_cycles,35
core_fix,cell_area_um2,4579.68
core_fix,core_area_um2,131132
core_fix,die_area_um2,132748
core_fix,excepted_endpoints,4610
core_fix,exceptions,14
core_fix,hold_slack_ns,0.004194
core_fix,max_delays_ns,0.93
core_fix,period_ns,0.93
core_fix,power_mw,281.824
core_fix,setup_slack_ns,0.011728
core_fix,synth_cells,28604
core_fix,timed_endpoints,23024
core_fix,wire_length_um,450586
slice,bench_idle_end_ns,34941
slice,bench_idle_start_ns,31779
slice,bench_latency_cycles,48
slice,bench_load_end_ns,6408
slice,bench_load_start_ns,2242
slice,bench_sample_interval_cycles,35
slice,cell_area_um2,4399.92
slice,core_area_um2,19771.2
slice,die_area_um2,19987
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.007057
slice,period_ns,0.93
slice,power_mw,64.8443
slice,setup_slack_ns,0.013577
slice,synth_cells,30544
slice,timed_endpoints,13216
slice,wire_length_um,187035
slice14,bench_idle_end_ns,34941
slice14,bench_idle_start_ns,31779
slice14,bench_latency_cycles,48
slice14,bench_load_end_ns,6408
slice14,bench_load_start_ns,2242
slice14,bench_sample_interval_cycles,35
slice14,cell_area_um2,3649.33
slice14,core_area_um2,19771.2
slice14,die_area_um2,19987
slice14,excepted_endpoints,0
slice14,exceptions,1
slice14,hold_slack_ns,0.011347
slice14,period_ns,0.93
slice14,power_mw,62.5337
slice14,setup_slack_ns,0.013491
slice14,synth_cells,31746
slice14,timed_endpoints,13216
slice14,wire_length_um,171430
