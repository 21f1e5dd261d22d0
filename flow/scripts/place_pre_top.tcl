# Before the top's global placement: the cells on the bank pins under u_map are held above u_map, and
# the port registers of the groups in TOP_PORT_REGION_GROUPS are held under their pins.
source $::env(PROJECT_ROOT)/flow/scripts/under_map.tcl
under_map_setup
source $::env(PROJECT_ROOT)/flow/scripts/regions_top.tcl
