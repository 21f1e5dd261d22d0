# REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can measure
# only once the tree is built, so they are read again before setup and hold are repaired. The SRAMs
# stay on the tree that the builder balances with the registers.
estimate_parasitics -placement

# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. This repair buffers the nets of ports under case analysis too, which
# gives scan_en its tree. Its slews and loads keep a quarter of their limits in hand: sized on these
# placement wires alone, the tree's slew reached 0.26 ns against 0.16 once routed.
repair_design -case_ports -slew_margin 25 -cap_margin 25

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
report_tns
report_wns
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
