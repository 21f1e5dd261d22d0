set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins take every other track of M5 and M7 on the south and north edges, 18.2 a micron, and of M4
# and M6 on the west edge. Each core's group gets CORE_PIN_SPAN times the edge that its pins need.
proc span_of {ports} {
  return [expr {[llength $ports] / 18.2 * $::env(CORE_PIN_SPAN)}]
}

# Places the named ports one by one, evenly from left to right on one edge, on M5 and M7 in turn, each
# on its layer's nearest track (the fabric ports below).
proc nearest_track {xs x} {
  set low 0
  set high [expr {[llength $xs] - 1}]
  while {$high - $low > 1} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $xs $mid] < $x} { set low $mid } else { set high $mid }
  }
  if {abs([lindex $xs $low] - $x) <= abs([lindex $xs $high] - $x)} {
    return [lindex $xs $low]
  }
  return [lindex $xs $high]
}
proc spread_pins {names left right edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {double($edge eq "top" ? [$die yMax] : [$die yMin]) / $dbu}]
  set tracks {}
  foreach layer {M5 M7} {
    set xs {}
    foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] {
      lappend xs [expr {double($x) / $dbu}]
    }
    dict set tracks $layer $xs
  }
  set pitch [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [nearest_track [dict get $tracks $layer] [expr {$left + $index * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
proc names_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
proc fabric_names {} {
  return [concat [names_of dma_*] rst_n [names_of l2_*]]
}

# CORE PORTS
# The four cores line up on the south edge in core order, around the centre line under the crossbar,
# so that requests and responses cross as little of the south strip as they can. Each core keeps a
# stretch of its own, in which the pins are placed against their cells. Spread one by one over twice
# the edge, the pins drew the crossbar's wires along the edge: a global route of the placed top
# without repair overflowed by 1,079 tracks there, against none (runs/16).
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
# clk enters between cores 1 and 2, on the centre line (CLOCK PORT below).
set clock_gap 1.0
set left [expr {$centre - ($total + $clock_gap) / 2}]
for {set core 0} {$core < 4} {incr core} {
  set span [span_of [get_ports core${core}_*]]
  set_io_pin_constraint -pin_names [get_ports core${core}_*] \
    -region [format "bottom:%.3f-%.3f" $left [expr {$left + $span}]]
  set left [expr {$left + $span}]
  if {$core == 1} {
    set clock_left $left
    set left [expr {$left + $clock_gap}]
  }
}

# CLOCK PORT
# clk enters at the middle of the south edge, between the core port groups. Every sink of its tree
# then lies within about 650 um: the crossbar's and cores' registers beside it, u_bank1 and u_bank2
# and, up the channel between them, u_map and the north strip's logic. From the west edge, the tree
# reached u_bank3's clock pin, 1,240 um away on its mirrored east side, and the registers balanced to
# it sat 1,240 ps from the port, so that 5% derates on either side cost each port path about 124 ps
# against the mean arrival (runs/16).
set_io_pin_constraint -pin_names [get_ports clk] \
  -region [format "bottom:%.3f-%.3f" $clock_left [expr {$clock_left + $clock_gap}]]

# FABRIC PORTS
# The L2 router's and the DMA port's pins stand on the north edge above u_map, with their logic in the
# band between u_map and the edge. u_map's control and fabric pins face them from its north edge, the
# buses to u_bank1 and u_bank2 drop over u_map on M7, and those to u_bank0 and u_bank3 run along the
# band to either side. Beside u_map, with the buses to every bank on one side, the channel below u_map
# overflowed thirty times over (runs/11).
set map_box [[sta::sta_to_db_inst [lindex [get_cells -filter "ref_name == spm_map"] 0]] getBBox]
set map_left [expr {double([$map_box xMin]) / $dbu}]
set map_right [expr {double([$map_box xMax]) / $dbu}]
# The pins spread over u_map's width less 5 um at each end, one by one in the order of their names so
# that each bus keeps its bits together, on M5 and M7 in turn. Packed into 104 um at the middle, they
# drew the L2, snoop and DMA logic and its hold buffers into one place above u_map's middle, and
# detailed routing left 71,000 of its 90,000 violations in the 100 um square there (runs/16).
# rst_n stands between the DMA and L2 groups. The DMA port's valid and ready signals are gated by the
# registered reset, so they fall on the edge after the one that samples rst_n low, and from the west
# edge that reset took 230 ps to reach u_map's north edge (run V).
spread_pins [fabric_names] [expr {$map_left + 5.0}] [expr {$map_right - 5.0}] top

# CONTROL, CONTROL CLOCK, CONTROL RESET AND SCAN
set_io_pin_constraint -pin_names [concat [get_ports csr_*] \
  [get_ports {ctrl_clk ctrl_rst_n scan_en test_mode scan_in* scan_out*}]] -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
