# HOLD AT GLOBAL ROUTE
# The top repairs setup and slew at global route and leaves hold to the repair after the tree, so the
# hold repair there aims at -1 ns, which no end misses by. On global-route wires that repair put 30,148
# buffers into the rows by the core ports, which the repair after the tree had left about three
# quarters full, and still ended 97 ps worse than it began. Detailed routing then kept over 12,000
# violations in the 45 x 40 um by the clock port (runs/21).
set ::env(HOLD_SLACK_MARGIN) -1000
