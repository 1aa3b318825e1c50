name,figure,value
sundance_scd,bench_cycles,49325
sundance_scd,bench_region_interval_cycles,128
sundance_scd,bench_samples_per_cycle,4
sundance_scd,bench_strip_latency_cycles,168
sundance_scd,cell_area_um2,15595
sundance_scd,core_area_um2,107495
sundance_scd,die_area_um2,110425
sundance_scd,excepted_endpoints,0
sundance_scd,exceptions,1
sundance_scd,hold_slack_ns,0.008547
sundance_scd,period_ns,0.74
sundance_scd,power_mw,117.486
sundance_scd,setup_slack_ns,0.093824
sundance_scd,synth_cells,79534
sundance_scd,timed_endpoints,124024
sundance_scd,wire_length_um,1.18139e+06
sundance_scd_1500,bench_cycles,49325
sundance_scd_1500,bench_region_interval_cycles,128
sundance_scd_1500,bench_samples_per_cycle,4
sundance_scd_1500,bench_strip_latency_cycles,168
sundance_scd_1500,cell_area_um2,15595
sundance_scd_1500,core_area_um2,107495
sundance_scd_1500,die_area_um2,110425
sundance_scd_1500,excepted_endpoints,0
sundance_scd_1500,exceptions,1
sundance_scd_1500,hold_slack_ns,0.008547
sundance_scd_1500,period_ns,0.666
sundance_scd_1500,power_mw,130.352
sundance_scd_1500,setup_slack_ns,0.019824
sundance_scd_1500,synth_cells,79534
sundance_scd_1500,timed_endpoints,124024
sundance_scd_1500,wire_length_um,1.18139e+06
