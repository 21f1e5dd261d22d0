set block [ord::get_db_block]

# CROSSBAR AND MAP SIDES
# The crossbar cluster stands at the east end of the south edge, so that the mirrored banks 2 and 3
# bring theirs to the west end and all four banks' clusters face the centre line of the die. The map
# and fabric cluster stands in the middle of the north edge, between the two columns of data macros:
# at the east end it put 2,900 registers and the wires to them over the north-east data macros, and a
# global route found 3,900 nets to cross the edge of that corner on 3,800 tracks. The pins take every
# M5 track, 20.8 a micron, with a tenth to spare. A second layer of another pitch cannot be used:
# pins on M3 and M5 together cannot all land on the top's tracks once the bank is mirrored.
proc cluster_width {ports} {
  return [expr {[llength $ports] * 0.048 * 1.1}]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set crossbar [get_ports xb_*]
set_io_pin_constraint -pin_names $crossbar \
  -region [format "bottom:%.3f-%.3f" [expr {$die_right - [cluster_width $crossbar]}] $die_right]
set north [concat [get_ports mu_*] [get_ports fb_*]]
set north_left [expr {($die_right - [cluster_width $north]) / 2}]
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.3f-%.3f" $north_left [expr {$north_left + [cluster_width $north]}]]

# CLOCK, RESET AND SCAN
# rst_n enters one register, whose tree reaches every control register of the bank in the next cycle.
# Its pin sits at the middle of the west edge.
set_io_pin_constraint -pin_names [get_ports {clk scan_en test_mode scan_in* scan_out*}] -region left:*
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names [get_ports rst_n] -region [format "left:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0.5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
