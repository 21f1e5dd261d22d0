# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. The layout tool's -case_ports buffers the nets of ports under case
# analysis too, which gives scan_en its tree. Its slews and loads keep a quarter of their limits in
# hand: sized on placement wires alone, the tree's slew reached 0.26 ns against 0.16 once routed.
repair_design -case_ports -slew_margin 25 -cap_margin 25
