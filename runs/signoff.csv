name,figure,value
sundance_scd,bench_cycles,49325
sundance_scd,bench_region_interval_cycles,128
sundance_scd,bench_samples_per_cycle,4
sundance_scd,bench_strip_latency_cycles,168
sundance_scd,cell_area_um2,15141.2
sundance_scd,core_area_um2,107495
sundance_scd,die_area_um2,110425
sundance_scd,excepted_endpoints,0
sundance_scd,exceptions,2
sundance_scd,hold_slack_ns,0.005379
sundance_scd,period_ns,0.74
sundance_scd,power_mw,117.079
sundance_scd,setup_slack_ns,0.021908
sundance_scd,synth_cells,76910
sundance_scd,timed_endpoints,101124
sundance_scd,wire_length_um,1.14386e+06
sundance_scd_eco,bench_cycles,49325
sundance_scd_eco,bench_region_interval_cycles,128
sundance_scd_eco,bench_samples_per_cycle,4
sundance_scd_eco,bench_strip_latency_cycles,168
sundance_scd_eco,cell_area_um2,15141.2
sundance_scd_eco,core_area_um2,107495
sundance_scd_eco,die_area_um2,110425
sundance_scd_eco,excepted_endpoints,0
sundance_scd_eco,exceptions,2
sundance_scd_eco,hold_slack_ns,0.005379
sundance_scd_eco,period_ns,0.74
sundance_scd_eco,power_mw,117.079
sundance_scd_eco,setup_slack_ns,0.021908
sundance_scd_eco,synth_cells,77750
sundance_scd_eco,timed_endpoints,101124
sundance_scd_eco,wire_length_um,1.14389e+06
