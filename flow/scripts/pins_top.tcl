set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins take every other track of M5 and M7 on the south and north edges, 18.2 a micron, and of M4
# and M6 on the west edge. Each group gets a tenth more edge than its pins need.
proc span_of {ports} {
  return [expr {[llength $ports] / 18.2 * 1.1}]
}

# CORE PORTS
# The four cores line up on the south edge in core order, packed around the centre line under the
# crossbar, so that requests and responses cross as little of the south strip as they can.
set banks [get_cells -filter "ref_name == spm_bank"]
set bank_edges {}
foreach bank $banks {
  set box [[sta::sta_to_db_inst $bank] getBBox]
  lappend bank_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
set bank_edges [lsort -real $bank_edges]
set centre [expr {([lindex $bank_edges 3] + [lindex $bank_edges 4]) / 2}]
set total 0.0
for {set core 0} {$core < 4} {incr core} {
  set total [expr {$total + [span_of [get_ports core${core}_*]]}]
}
set left [expr {$centre - $total / 2}]
for {set core 0} {$core < 4} {incr core} {
  set span [span_of [get_ports core${core}_*]]
  set_io_pin_constraint -pin_names [get_ports core${core}_*] \
    -region [format "bottom:%.3f-%.3f" $left [expr {$left + $span}]]
  set left [expr {$left + $span}]
}

# FABRIC PORTS
# The L2 router's and the DMA port's pins stand on the north edge above u_map, with their logic in the
# band between u_map and the edge. u_map's control and fabric pins face them from its north edge, the
# buses to u_bank1 and u_bank2 drop over u_map on M7, and those to u_bank0 and u_bank3 run along the
# band to either side. Beside u_map, with the buses to every bank on one side, the channel below u_map
# overflowed thirty times over (runs/11).
set map_box [[sta::sta_to_db_inst [lindex [get_cells -filter "ref_name == spm_map"] 0]] getBBox]
set map_centre [expr {double([$map_box xMin] + [$map_box xMax]) / 2 / $dbu}]
set fabric [concat [get_ports dma_*] [get_ports l2_*]]
set left [expr {$map_centre - [span_of $fabric] / 2}]
foreach prefix {dma_ l2_} {
  set ports [get_ports ${prefix}*]
  set right [expr {$left + [span_of $ports]}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $left $right]
  set left $right
}

# CONTROL, CLOCKS, RESETS AND SCAN
set_io_pin_constraint -pin_names [concat [get_ports csr_*] \
  [get_ports {clk ctrl_clk rst_n ctrl_rst_n scan_en test_mode scan_in* scan_out*}]] -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
