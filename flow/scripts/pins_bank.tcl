set block [ord::get_db_block]

# CROSSBAR AND MAP SIDES
# Both clusters stand at the east end of their edge, so that the mirrored banks 2 and 3 bring theirs
# to the west end and all four banks' clusters face the centre line of the die. The pins take every
# M5 track, 20.8 a micron, with a tenth to spare. A second layer of another pitch cannot be used:
# pins on M3 and M5 together cannot all land on the top's tracks once the bank is mirrored.
proc east_cluster {edge ports} {
  set die [[ord::get_db_block] getDieArea]
  set right [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set width [expr {[llength $ports] * 0.048 * 1.1}]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge [expr {$right - $width}] $right]
}
east_cluster bottom [get_ports xb_*]
east_cluster top [concat [get_ports mu_*] [get_ports fb_*]]

# CLOCK, RESET AND SCAN
# rst_n reaches every control register of the bank unregistered, with about 360 ps after its input
# budget, and the output registers stand in the east corners. Its pin sits at the middle of the west
# edge, where the farthest register is nearest.
set_io_pin_constraint -pin_names [get_ports {clk scan_en test_mode scan_in* scan_out*}] -region left:*
set die [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names [get_ports rst_n] -region [format "left:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0.5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
