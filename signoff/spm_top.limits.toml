kind = "block"
kit = "asap7"
cells = 70000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.814
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.628
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_bank_accesses_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fill_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_max_load_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_snoop_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_dma_hit_latency_cycles"
max = 10
