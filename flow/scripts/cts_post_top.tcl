# REPAIR AFTER THE TOP'S TREE
# With the trees built and the constraints read as after the tree, the trunk feeds the partitions'
# clock pins and balances them and the two register groups (flow/scripts/clock_trunk.tcl); ctrl_clk's
# tree is then balanced to clk's at the registers (flow/scripts/balance_clocks.tcl); the repair after
# the tree follows as at every level (flow/scripts/cts_post.tcl), which reads the constraints again.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
clock_trunk_build
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/scripts/balance_clocks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/cts_post.tcl
