name,figure,value
sundance_scd,bench_cycles,49325
sundance_scd,bench_region_interval_cycles,128
sundance_scd,bench_samples_per_cycle,4
sundance_scd,bench_strip_latency_cycles,168
sundance_scd,cell_area_um2,15511.8
sundance_scd,core_area_um2,107944
sundance_scd,die_area_um2,110880
sundance_scd,excepted_endpoints,0
sundance_scd,exceptions,2
sundance_scd,hold_slack_ns,0.009555
sundance_scd,period_ns,0.74
sundance_scd,power_mw,117.212
sundance_scd,setup_slack_ns,0.025692
sundance_scd,synth_cells,80965
sundance_scd,timed_endpoints,101124
sundance_scd,wire_length_um,1.18737e+06
