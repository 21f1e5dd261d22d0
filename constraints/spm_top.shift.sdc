# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# Both clocks shift at 10 ns with their edges together, so the chains on clk and on ctrl_clk are timed as one domain.
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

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

# SHIFT MODE
# Every register takes its scan input, and test mode is on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# The pins, wires and slew limit are those of the functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

# PORT BUDGETS
# The tester and the SoC take 3 ns of the 10 ns shift cycle at every port.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctrl_clk]

# CLK: SCAN CHAINS 0 TO 20
set core_scan_in [get_ports {scan_in[20:0]}]
set core_scan_out [get_ports {scan_out[20:0]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# CLK: FUNCTIONAL PORTS
set core_inputs [get_ports -filter "direction == input" {rst_n core* l2_* dma_*}]
set core_outputs [get_ports -filter "direction == output" {core* l2_* dma_*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CTRL_CLK: SCAN CHAIN 21
set_input_delay {*}$control_clock -max 3000 [get_ports {scan_in[21]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$control_clock -max 3000 [get_ports {scan_out[21]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[21]}]

# CTRL_CLK: FUNCTIONAL PORTS
set control_inputs [get_ports -filter "direction == input" {ctrl_rst_n csr_*}]
set control_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$control_clock -max 3000 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 3000 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs
