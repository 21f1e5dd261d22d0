# TIMING VIEW AND ABSTRACT OF A PARTITION
# One corner a session: with several corners loaded, the fast view took the slow corner's
# clock-to-output. The constraints leave out their input drivers here, since a view that counted a
# driving cell into every arc would show the top hold margins that flat timing does not.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::partition_view 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
