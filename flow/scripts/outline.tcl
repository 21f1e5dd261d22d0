set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA OF CELLS AND MACROS
# Flops are counted at the size of their scan twin, which the floorplan swaps in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
set margin [expr {round($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
if {[info exists ::env(OUTLINE_SOUTH_STRIP)]} {
  # The top is sized from its strips and the partitions' height, not from its own cells. The strips
  # count from the die's edges, so the core margin comes out of them.
  set partition_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set partition_height [expr {max($partition_height, double([$master getHeight]) / $dbu)}]
    }
  }
  set die_height [expr {$::env(OUTLINE_SOUTH_STRIP) + $partition_height + $::env(OUTLINE_NORTH_STRIP)}]
  set die_width [expr {$die_height * $::env(OUTLINE_WIDTH_RATIO) / $::env(OUTLINE_HEIGHT_RATIO)}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {$die_width - 2 * $margin}]
} elseif {[info exists ::env(OUTLINE_CORE_WIDTH)]} {
  # A partition's core is fixed from RTL freeze, so later changes to its cells leave it in place.
  set core_width $::env(OUTLINE_CORE_WIDTH)
  set core_height $::env(OUTLINE_CORE_HEIGHT)
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set taps [expr {$core_height / $row_height * (4 + $core_width / 25) * double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
} else {
  # Taps count toward the utilization. Each row gets about four endcaps, at its ends and at the
  # macros' edges, and a tap each 25 um, so the outline is worked out twice.
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
  set taps 0.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps) / $::env(OUTLINE_UTILIZATION)}]
    if {[info exists ::env(OUTLINE_CORE_HEIGHT)]} {
      set core_height $::env(OUTLINE_CORE_HEIGHT)
      set core_width [expr {$core_area / $core_height}]
    } else {
      set ratio [expr {double($::env(OUTLINE_HEIGHT_RATIO)) / $::env(OUTLINE_WIDTH_RATIO)}]
      set core_width [expr {sqrt($core_area / $ratio)}]
      set core_height [expr {$core_width * $ratio}]
    }
    set taps [expr {$core_height / $row_height * (4 + $core_width / 25) * $tap_area}]
  }
}

# Every port needs two tracks of the pin layers on the edge.
set port_count [llength [$block getBTerms]]
set least_half_perimeter [expr {$port_count * 0.096 / 2}]
if {[info exists ::env(OUTLINE_CORE_WIDTH)]} {
  if {$core_width + $core_height < $least_half_perimeter} {
    error "Outline: the fixed core of $core_width x $core_height um has too little edge for $port_count ports"
  }
} elseif {[info exists ::env(OUTLINE_CORE_HEIGHT)]} {
  set core_width [expr {max($core_width, $least_half_perimeter - $core_height)}]
} elseif {$core_width + $core_height < $least_half_perimeter} {
  set scale [expr {$least_half_perimeter / ($core_width + $core_height)}]
  set core_width [expr {$core_width * $scale}]
  set core_height [expr {$core_height * $scale}]
}

if {[info exists ::env(OUTLINE_CORE_WIDTH)]} {
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
} else {
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

if {![info exists taps]} {
  set taps 0.0
}
puts [format "Outline: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $taps $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $taps + $macro_area) / ($core_width * $core_height)}]]
