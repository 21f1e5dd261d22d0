set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# PIN GROUPS ALONG THE SOUTH EDGE
# The macros stand at both ends and fill the core's height, so every pin is on the south edge between
# them, where the logic is. South pins take every other track of M3 and M5, 24.3 a micron.
proc south_span {ports from} {
  set to [expr {$from + [llength $ports] / 24.3 * 1.1 + 0.5}]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $from $to]
  return $to
}

set west_macro 0
set east_macro $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
      set west_macro [expr {max($west_macro, double([$box xMax]) / $dbu)}]
    } else {
      set east_macro [expr {min($east_macro, double([$box xMin]) / $dbu)}]
    }
  }
}

# CONTROL, FABRIC AND BANK 0
# The control registers and the L2 logic stand west of the map unit, and bank 0 reaches it through the
# north strip from the west, so their pins come first after the west macro.
set next [expr {$west_macro + 2.0}]
set next [south_span [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] $next]
set next [south_span [get_ports cfg_*] $next]
set next [south_span [get_ports fab_*] $next]
south_span [get_ports b0_*] $next

# BANKS 1 AND 2
# Banks 1 and 2 rise straight into the south edge, where their ports stand above the two banks' north
# clusters, either side of the centre line, with the broadcasts to all banks and the crossbar handshake
# between them. The map unit is centred on the line between the two banks, which stand 11.88 um apart.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports b1_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 76.0}] [expr {$middle - 6.0}]]
set_io_pin_constraint -pin_names [get_ports b2_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle + 6.0}] [expr {$middle + 76.0}]]
set_io_pin_constraint -pin_names [concat [get_ports bank_*] [get_ports xb_*]] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 5.5}] [expr {$middle + 5.5}]]

# BANK 3
set b3 [get_ports b3_*]
south_span $b3 [expr {$east_macro - 2.0 - [llength $b3] / 24.3 * 1.1 - 0.5}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 0.5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
