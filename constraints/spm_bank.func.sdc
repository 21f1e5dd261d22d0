# CLOCKS
create_clock -name clk -period 814 [get_ports clk]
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

# FUNCTIONAL MODE
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# A mid-size buffer of the top drives each input, and each output sees about 25 um of wire and a buffer input (5 fF) before the top's repeaters.
# The partition's timing views are written without the driver, which the top's own cells replace.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# Slews are held to about a fifth of the clock period, so that cell delays stay near the planning figures.
set_max_transition 160 [current_design]

# PORT BUDGETS
# Budget version 2. Its setup side is version 1's, set for the banks farthest from the crossbar and the map unit (u_bank0 and u_bank3), so it holds for all four.
source /opt/signoff/sdc.tcl
# Every signal between the levels keeps its value until 20 ps after the mean clock arrival. Each input counts on that, whether
# a register of the top or the other partition drives it, and each output must provide it, hence its minimum delay of -20 ps.
set core_clock [at_mean_arrival clk]

# RESET
# rst_n comes from a reset register of the top at the centre of the bank row, about 360 um from the pin of u_bank0 or u_bank3, and fans out unregistered inside.
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 20 [get_ports rst_n]

# CROSSBAR
set crossbar_inputs [get_ports -filter "direction == input" xb_*]
set crossbar_outputs [get_ports -filter "direction == output" xb_*]
set_input_delay {*}$core_clock -max 440 $crossbar_inputs
set_input_delay {*}$core_clock -min 20 $crossbar_inputs
set_output_delay {*}$core_clock -max 520 $crossbar_outputs
set_output_delay {*}$core_clock -min -20 $crossbar_outputs

# MAP UNIT
# These paths cross the top between two partitions, so each side keeps its own share and the top's wires take the rest.
set map_inputs [get_ports -filter "direction == input" mu_*]
set map_outputs [get_ports -filter "direction == output" mu_*]
set_input_delay {*}$core_clock -max 530 $map_inputs
set_input_delay {*}$core_clock -min 20 $map_inputs
set_output_delay {*}$core_clock -max 475 $map_outputs
set_output_delay {*}$core_clock -min -20 $map_outputs

# FILLS, SNOOPS AND DMA
set fabric_inputs [get_ports -filter "direction == input" fb_*]
set fabric_outputs [get_ports -filter "direction == output" fb_*]
set_input_delay {*}$core_clock -max 540 $fabric_inputs
set_input_delay {*}$core_clock -min 20 $fabric_inputs
set_output_delay {*}$core_clock -max 500 $fabric_outputs
set_output_delay {*}$core_clock -min -20 $fabric_outputs

# SCAN PORTS
# With scan_en low the chains carry no functional data, so their ports keep the shift mode's budgets and are cut here.
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# With scan_en held low a scan flop's next state is its D input alone, so scan_in reaches no register state and its setup is timed in the shift mode alone.
# Its hold stays, since the layout repairs hold in this mode only and the shift mode needs it.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is read only while the chains shift with scan_en and test_mode high, so the setup of the paths from each chain's last register is timed in the shift mode alone.
# Their hold stays for the same reason.
set_false_path -setup -to [get_ports scan_out*]
