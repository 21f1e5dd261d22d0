# BEFORE THE TOP'S TREE
# The settings of every level (flow/scripts/cts_pre.tcl), then the trunk's roots in the south and north
# strips, with the partitions' clock pins taken off clk until the trunk feeds them after the tree is
# built (flow/scripts/clock_trunk.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_trunk.tcl
clock_trunk_prepare
