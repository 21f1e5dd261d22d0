# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sets ::clock_tree_built and reads this file again after the tree is built, so the port budgets then count from the registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view alone, so they are derated by 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# SHIFT MODE
# Every register takes its scan input, and test mode is on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# The pins, wires and slew limit are those of the functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

# PORT BUDGETS
# The top and the tester take 3 ns of the 10 ns shift cycle at every port.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SCAN PORTS
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set inputs [get_ports -filter "direction == input" {rst_n xb_* mu_* fb_*}]
set outputs [get_ports -filter "direction == output" {xb_* mu_* fb_*}]
# As in the functional mode, each input counts on its value until 20 ps after the mean clock arrival, and
# each output provides it.
set_input_delay {*}$core_clock -max 3000 $inputs
set_input_delay {*}$core_clock -min 20 $inputs
set_output_delay {*}$core_clock -max 3000 $outputs
set_output_delay {*}$core_clock -min -20 $outputs
