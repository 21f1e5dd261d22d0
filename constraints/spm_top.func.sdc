# CLOCKS
create_clock -name clk -period 814 [get_ports clk]

# ctrl_clk is clk divided by two outside the block, so its rising edges fall on every other clk edge and the two are timed together.
create_clock -name ctrl_clk -period 1628 -waveform {0 814} [get_ports ctrl_clk]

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

# FUNCTIONAL MODE
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# A mid-size buffer drives each input, and each output sees about 25 um of wire and a buffer input (5 fF) before the receiver's repeaters.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# Slews are held to about a fifth of the clock period, so that cell delays stay near the planning figures.
set_max_transition 160 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctrl_clk]

# CLK: RESET
# rst_n crosses the cluster from the SoC's reset controller as the core signals do. It enters on the north edge beside the DMA port and is registered beside its pin.
set_input_delay {*}$core_clock -max 530 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# CLK: CORE PORTS
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$core_clock -max 530 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 530 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CLK: L2 ROUTER CHANNELS
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_clock -max 370 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 370 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# CLK: DMA SLAVE
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core_clock -max 410 $dma_inputs
set_input_delay {*}$core_clock -min 0 $dma_inputs
set_output_delay {*}$core_clock -max 410 $dma_outputs
set_output_delay {*}$core_clock -min 0 $dma_outputs

# CTRL_CLK: RESET
# ctrl_rst_n comes from the far side of the cluster with the control port, and is registered beside its pin.
set_input_delay {*}$control_clock -max 900 [get_ports ctrl_rst_n]
set_input_delay {*}$control_clock -min 0 [get_ports ctrl_rst_n]

# CTRL_CLK: CONTROL PORT
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$control_clock -max 900 $csr_inputs
set_input_delay {*}$control_clock -min 0 $csr_inputs
set_output_delay {*}$control_clock -max 900 $csr_outputs
set_output_delay {*}$control_clock -min 0 $csr_outputs

# SCAN PORTS
# With scan_en low the chains carry no functional data, so their ports keep the shift mode's budgets and are cut here.
# Chains 0 to 20 shift on clk and chain 21 on ctrl_clk.
set core_scan_in [get_ports {scan_in[20:0]}]
set core_scan_out [get_ports {scan_out[20:0]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$control_clock -max 3000 [get_ports {scan_in[21]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$control_clock -max 3000 [get_ports {scan_out[21]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[21]}]

# With scan_en held low a scan flop's next state is its D input alone, so scan_in reaches no register state and its setup is timed in the shift mode alone.
# Its hold stays, since the layout repairs hold in this mode only and the shift mode needs it.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is read only while the chains shift with scan_en and test_mode high, so the setup of the paths from each chain's last register is timed in the shift mode alone.
# Their hold stays for the same reason.
set_false_path -setup -to [get_ports scan_out*]
