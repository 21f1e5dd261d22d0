name,figure,value
spm_map,bench_bank_accesses_per_cycle,1
spm_map,bench_dma_hit_latency_cycles,8
spm_map,bench_fill_interval_cycles,11.83
spm_map,bench_load_hit_latency_cycles,7
spm_map,bench_snoop_hit_latency_cycles,8
spm_map,cell_area_um2,9173.23
spm_map,core_area_um2,17641.8
spm_map,die_area_um2,18416.3
spm_map,excepted_endpoints,4
spm_map,exceptions,4
spm_map,hold_slack_ns,0.004589
spm_map,period_ns,0.814
spm_map,power_mw,25.5047
spm_map,setup_slack_ns,0.02547
spm_map,synth_cells,37863
spm_map,timed_endpoints,63486
spm_map,wire_length_um,496435
