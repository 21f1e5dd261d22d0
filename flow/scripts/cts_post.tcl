# REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can measure
# only once the tree is built, so they are read again before setup and hold are repaired. The SRAMs
# stay on the tree that the builder balances with the registers.
estimate_parasitics -placement

# SCAN ENABLE
# scan_en is held by case analysis, so its tree needs a repair of the layout tool's own.
source $::env(SCAN_ENABLE_REPAIR_TCL)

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
