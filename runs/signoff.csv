name,figure,value
sundance_scd,bench_cycles,49325
sundance_scd,bench_samples_per_cycle,4
sundance_scd,bench_strip_latency_cycles,168
sundance_scd,cell_area_um2,16338.2
sundance_scd,core_area_um2,109747
sundance_scd,die_area_um2,112707
sundance_scd,excepted_endpoints,0
sundance_scd,exceptions,2
sundance_scd,hold_slack_ns,0.006572
sundance_scd,period_ns,0.74
sundance_scd,power_mw,118.048
sundance_scd,setup_slack_ns,0.023049
sundance_scd,synth_cells,81635
sundance_scd,timed_endpoints,101946
sundance_scd,wire_length_um,1.21869e+06
