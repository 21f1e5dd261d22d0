# SLEW AFTER TIMING REPAIR
# Setup repair at global route buffers long nets after the slew repair that comes before it, and
# once routed the inputs of some of its buffers came out over the slew limit (the bank, up to 0.187 ns
# at SS against 0.16, runs/21). Slew is repaired once more with a fifth of the limit in hand, the
# nets that this changed are routed again, and the guides are written afresh.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max

# SETUP AFTER THE SLEW REPAIR
# Routed again around the new buffers, the bank's long nets took detours that cost up to 55 ps of setup,
# which no later step repairs. Setup is repaired once more on those routes, with the slew limit kept.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
