# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. The layout tool's -case_ports buffers the nets of ports under case
# analysis too, which gives scan_en its tree. Sized on placement wires with a quarter of its slew limit
# in hand, the routed tree still reached 0.27 ns at the inputs of its own buffers against 0.16 (the map,
# runs/13), so it keeps two thirds in hand and no net of it is longer than 120 um.
repair_design -case_ports -slew_margin 65 -cap_margin 50 -max_wire_length 120
