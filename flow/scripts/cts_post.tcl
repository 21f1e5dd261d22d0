# REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can measure
# only once the tree is built, so they are read again before setup and hold are repaired. The SRAMs
# stay on the tree that the builder balances with the registers.
estimate_parasitics -placement

# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. The case analysis is lifted for one repair of slews and loads, which
# gives the net its buffer tree, and comes back with the constraints below.
unset_case_analysis [get_ports scan_en]
repair_design_helper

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
