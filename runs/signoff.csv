name,figure,value
adm_pipe,bench_descriptors_per_pipe_cycle,1
adm_pipe,bench_sop_latency_cycles,15
adm_pipe,cell_area_um2,6295.5
adm_pipe,core_area_um2,12339.6
adm_pipe,die_area_um2,12481.4
adm_pipe,excepted_endpoints,0
adm_pipe,exceptions,4
adm_pipe,hold_slack_ns,0.013161
adm_pipe,period_ns,1.176
adm_pipe,power_mw,29.4501
adm_pipe,setup_slack_ns,0.011958
adm_pipe,synth_cells,40664
adm_pipe,timed_endpoints,24089
adm_pipe,wire_length_um,283902
adm_pool,bench_descriptors_per_pipe_cycle,1
adm_pool,bench_sop_latency_cycles,15
adm_pool,cell_area_um2,2990.2
adm_pool,core_area_um2,7043.19
adm_pool,die_area_um2,7106.64
adm_pool,excepted_endpoints,0
adm_pool,exceptions,4
adm_pool,hold_slack_ns,0.015904
adm_pool,period_ns,1.176
adm_pool,power_mw,19.1922
adm_pool,setup_slack_ns,0.017009
adm_pool,synth_cells,21158
adm_pool,timed_endpoints,8258
adm_pool,wire_length_um,123324
adm_pool_eco,bench_descriptors_per_pipe_cycle,1
adm_pool_eco,bench_sop_latency_cycles,15
adm_pool_eco,cell_area_um2,2919.16
adm_pool_eco,core_area_um2,6836.04
adm_pool_eco,die_area_um2,6897.62
adm_pool_eco,excepted_endpoints,0
adm_pool_eco,exceptions,4
adm_pool_eco,hold_slack_ns,0.016813
adm_pool_eco,period_ns,1.176
adm_pool_eco,power_mw,19.0718
adm_pool_eco,setup_slack_ns,0.014522
adm_pool_eco,synth_cells,21158
adm_pool_eco,timed_endpoints,8258
adm_pool_eco,wire_length_um,118111
adm_top,bench_descriptors_per_pipe_cycle,1
adm_top,bench_sop_latency_cycles,15
adm_top,cell_area_um2,921.077
adm_top,core_area_um2,75330.8
adm_top,die_area_um2,75694.7
adm_top,excepted_endpoints,392
adm_top,exceptions,12
adm_top,hold_slack_ns,0.01416
adm_top,max_delays_ns,13.176
adm_top,period_ns,1.176
adm_top,power_mw,140.254
adm_top,setup_slack_ns,0.094958
adm_top,synth_cells,4552
adm_top,timed_endpoints,6504
adm_top,wire_length_um,222250
adm_top_eco,bench_descriptors_per_pipe_cycle,1
adm_top_eco,bench_sop_latency_cycles,15
adm_top_eco,cell_area_um2,647.746
adm_top_eco,core_area_um2,75330.8
adm_top_eco,die_area_um2,75694.7
adm_top_eco,excepted_endpoints,400
adm_top_eco,exceptions,12
adm_top_eco,hold_slack_ns,0.013948
adm_top_eco,max_delays_ns,13.176
adm_top_eco,period_ns,1.176
adm_top_eco,power_mw,140.534
adm_top_eco,setup_slack_ns,0.196523
adm_top_eco,synth_cells,2532
adm_top_eco,timed_endpoints,5876
adm_top_eco,wire_length_um,201901
