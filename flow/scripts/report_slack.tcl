# SLACK AFTER DETAILED PLACEMENT
# Ideal clocks and wire estimates from the placement, at the slow corner for setup.
estimate_parasitics -placement
report_wns
report_tns
