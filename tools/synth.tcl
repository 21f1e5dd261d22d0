# LIBRARIES
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The first library sets the time unit (ps), so the macros' views, which count in ns, come last.
foreach lib [concat $cell_libs $env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
source $env(PLATFORM_DIR)/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so every flop stays a DFFHQN that the floorplan swaps for an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFASRHQN*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $env(SYNTH_THREADS)

# DESIGN
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)

# Registers keep their names and polarity, so that sign-off's RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A gate drives at most 32 registers, so that layout builds no tree behind it and its clock arrives
# with its registers' own; a gate with a tree behind it stood that tree's depth ahead of them, which
# cost its enable, often a port, up to 190 ps. Barring gates behind the RTL's own gates
# (-not_behind_gates) kept the multiplexers of 12,000 registers.
set_clock_gating -auto -max_bits 32 -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $env(SYNTH_OUTPUT_DIR)/stages

# REPORTS
set out $env(SYNTH_OUTPUT_DIR)
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
write_netlist $out/$env(SYNTH_TOP).v
