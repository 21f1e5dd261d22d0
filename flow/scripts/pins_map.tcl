set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# BANK SIDES
# Bank 0 and bank 3 reach the map unit's west and east edges through the north strip. Banks 1 and 2
# rise straight into the south edge, where their ports stand above the two banks' north clusters,
# either side of the centre line, with the broadcasts to all banks and the crossbar handshake between
# them. The map unit is centred on the line between the two banks, which stand 11.88 um apart.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports b0_*] -region left:*
set_io_pin_constraint -pin_names [get_ports b3_*] -region right:*
set_io_pin_constraint -pin_names [get_ports b1_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 76.0}] [expr {$middle - 6.0}]]
set_io_pin_constraint -pin_names [get_ports b2_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle + 6.0}] [expr {$middle + 76.0}]]
set_io_pin_constraint -pin_names [concat [get_ports bank_*] [get_ports xb_*]] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 5.5}] [expr {$middle + 5.5}]]

# CONTROL AND FABRIC
# The control registers stand west of the map unit and the L2 logic just west of it.
set cfg [get_ports cfg_*]
set_io_pin_constraint -pin_names $cfg \
  -region [format "bottom:%.3f-%.3f" 0.5 [expr {0.5 + [llength $cfg] / 24.3 * 1.2}]]
set_io_pin_constraint -pin_names [concat [get_ports fab_*] \
  [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]] -region left:*

# Side pins take every other track of M4 and M6, 18.2 a micron; south pins those of M3 and M5.
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 0.5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
