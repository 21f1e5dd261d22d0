# Before the top's global placement: the cells on the bank pins under u_map are held above u_map.
source $::env(PROJECT_ROOT)/flow/scripts/under_map.tcl
under_map_setup
