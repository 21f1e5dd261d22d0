name,figure,value
spm_bank,bench_bank_accesses_per_cycle,1
spm_bank,bench_dma_hit_latency_cycles,8
spm_bank,bench_fill_interval_cycles,11.83
spm_bank,bench_load_hit_latency_cycles,7
spm_bank,bench_snoop_hit_latency_cycles,8
spm_bank,cell_area_um2,17030.4
spm_bank,core_area_um2,44559.4
spm_bank,die_area_um2,45488.9
spm_bank,excepted_endpoints,8
spm_bank,exceptions,4
spm_bank,hold_slack_ns,0.001091
spm_bank,period_ns,0.814
spm_bank,power_mw,102.745
spm_bank,setup_slack_ns,0.012002
spm_bank,synth_cells,65809
spm_bank,timed_endpoints,101364
spm_bank,wire_length_um,1.58471e+06
spm_map,bench_bank_accesses_per_cycle,1
spm_map,bench_dma_hit_latency_cycles,8
spm_map,bench_fill_interval_cycles,11.83
spm_map,bench_load_hit_latency_cycles,7
spm_map,bench_snoop_hit_latency_cycles,8
spm_map,cell_area_um2,9185.47
spm_map,core_area_um2,17651.4
spm_map,die_area_um2,18426.3
spm_map,excepted_endpoints,4
spm_map,exceptions,4
spm_map,hold_slack_ns,0.005341
spm_map,period_ns,0.814
spm_map,power_mw,25.2936
spm_map,setup_slack_ns,0.034271
spm_map,synth_cells,38095
spm_map,timed_endpoints,63486
spm_map,wire_length_um,515200
