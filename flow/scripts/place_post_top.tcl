# After the top's global placement: the cells held above u_map go back to detailed placement, and the
# scan chains are stitched by location.
source $::env(PROJECT_ROOT)/flow/scripts/under_map.tcl
under_map_release
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
