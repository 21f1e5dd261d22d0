create_clock -name clk -period 814 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports data_in]
set_load 5 [get_ports data_out]
set_input_delay -clock clk -max 500 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 400 [get_ports data_out]
set_output_delay -clock clk -min -30 [get_ports data_out]
