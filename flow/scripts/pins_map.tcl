set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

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

# BANKS 0 AND 3
# The buses of u_bank0 and u_bank3 leave by the west and east edges into the open north strip beside
# u_map. Along the south edge they filled the 10 um channel above the bank row, which the other buses
# need (runs/13). The side pins take every other M6 track clear of the grid's M6 straps (pitch 5.4 um,
# a pair from 0.369 to 1.041 um above the core's edge and every pitch after), in the order of their
# names, and reach the logic over the end macros on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set free_tracks {}
foreach track [[$block findTrackGrid $m6] getGridY] {
  set y [expr {double($track) / $dbu}]
  set in_pitch [expr {fmod($y - $core_bottom, 5.4)}]
  if {$y < 1.0 || $y > $die_top - 1.0 || ($in_pitch > 0.305 && $in_pitch < 1.105)} {
    continue
  }
  lappend free_tracks $y
}
set side_tracks {}
foreach {y skipped} $free_tracks {
  lappend side_tracks $y
}

proc place_side {ports x tracks} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  if {[llength $names] > [llength $tracks]} {
    error "[llength $names] side pins on [llength $tracks] M6 tracks"
  }
  set offset [expr {([llength $tracks] - [llength $names]) / 2}]
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer M6 -location [list $x [lindex $tracks $offset]] -force_to_die_boundary
    incr offset
  }
}
place_side [get_ports b0_*] 0 $side_tracks
place_side [get_ports b3_*] $die_width $side_tracks

# CONTROL AND FABRIC
# The L2 logic stands above u_map under its pins on the die's north edge, and the control registers
# beside it, so their buses leave by the north edge at the middle. Pins on the north and south edges
# take every other track of M3 and M5, 24.3 a micron.
proc edge_span {ports edge from} {
  set to [expr {$from + [llength $ports] / 24.3 * 1.1 + 0.5}]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $from $to]
  return $to
}
# The broadcasts to all four banks and the crossbar handshake follow them. At the south edge's middle,
# in the top's channel where no row stands, their first buffers could stand no nearer than u_map's
# ends or the rows above it, and the broadcasts missed setup by up to 434 ps at the top's placement
# (runs/16); from the north edge their buffers stand beside the pins and drive u_bank1 and u_bank2
# over u_map on M7 and u_bank0 and u_bank3 along the band.
set middle [expr {$die_width / 2}]
set broadcast [concat [get_ports bank_*] [get_ports xb_*]]
set north [concat [get_ports cfg_*] [get_ports fab_*] $broadcast]
set next [expr {$middle - ([llength $north] / 24.3 * 1.1 + 1.5) / 2}]
set next [edge_span [get_ports cfg_*] top $next]
set next [edge_span [get_ports fab_*] top $next]
edge_span $broadcast top $next

# CLOCK, RESET AND SCAN
edge_span [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] bottom [expr {$west_macro + 2.0}]

# BANKS 1 AND 2
# Banks 1 and 2 rise straight into the south edge, where their ports stand above the two banks' north
# clusters, either side of the centre line. The map unit is centred on the line between the two banks,
# which stand 11.88 um apart.
set_io_pin_constraint -pin_names [get_ports b1_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 76.0}] [expr {$middle - 6.0}]]
set_io_pin_constraint -pin_names [get_ports b2_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle + 6.0}] [expr {$middle + 76.0}]]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 0.5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
