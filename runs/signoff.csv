name,figure,value
adm_pool,bench_descriptors_per_pipe_cycle,1
adm_pool,bench_sop_latency_cycles,15
adm_pool,cell_area_um2,2804.39
adm_pool,core_area_um2,6836.04
adm_pool,die_area_um2,6897.62
adm_pool,excepted_endpoints,0
adm_pool,exceptions,2
adm_pool,hold_slack_ns,-0.000152
adm_pool,period_ns,1.176
adm_pool,power_mw,7.05867
adm_pool,setup_slack_ns,0.000529
adm_pool,synth_cells,20642
adm_pool,timed_endpoints,10128
adm_pool,wire_length_um,112286
