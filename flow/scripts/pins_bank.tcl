set block [ord::get_db_block]

# CROSSBAR AND MAP SIDES
# The crossbar cluster stands at the east end of the south edge, so that the mirrored banks 2 and 3
# bring theirs to the west end and all four banks' clusters face the centre line of the die. The map
# and fabric cluster stands in the middle of the north edge, between the two columns of data macros:
# at the east end it put 2,900 registers and the wires to them over the north-east data macros, and a
# global route found 3,900 nets to cross the edge of that corner on 3,800 tracks. The crossbar pins
# take every M5 track, 20.8 a micron, with a tenth to spare; the north pins every other one, since on
# every track detailed routing left 155 shorts and spacing faults under them that further calls of the
# router did not clear. A second layer of another pitch cannot be used: pins on M3 and M5 together
# cannot all land on the top's tracks once the bank is mirrored.
proc cluster_width {ports} {
  return [expr {[llength $ports] * 0.048 * 1.1}]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set crossbar [get_ports xb_*]
set_io_pin_constraint -pin_names $crossbar \
  -region [format "bottom:%.3f-%.3f" [expr {$die_right - [cluster_width $crossbar]}] $die_right]

# The north pins are placed one by one in the order of their names, so that each bus keeps its bits
# together, on every other M5 track across the middle of the edge.
set north {}
foreach port [concat [get_ports mu_*] [get_ports fb_*]] {
  lappend north [get_full_name $port]
}
set north [lsort -dictionary $north]
set north_left [expr {($die_right - ([llength $north] - 1) * 0.096) / 2}]
set index 0
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list [expr {$north_left + $index * 0.096}] $die_top] \
    -force_to_die_boundary
  incr index
}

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
