# PORT REGISTERS BY THEIR PINS
# Each core port registers its request beside its pins and drives its response from a register
# (spm_core_port), and the DMA port does the same on the north edge (spm_dma). Left free, global
# placement drew every core's input registers towards the crossbar near the middle of the south strip,
# which their outputs feed, and left core 3's, at the east end of the core pins, up to 200 um from its
# pins; its port paths then missed setup by 217.6 ps in sign-off (runs/21, run S; runs/22). The DMA
# port's read data registers stood up to 130 um east of their pins, and dma_rready, which enables all
# 256 of them, missed setup by 130.7 ps in the flow's final report (runs/23, run T).
#
# For each PREFIX:EDGE in TOP_PORT_REGION_GROUPS, the registers that the ports named PREFIX* load and
# those that drive them are held in a region along EDGE (bottom or top) under those ports' pins, as
# deep as the registers need to fill TOP_PORT_REGION_SHARE of it, so that the port buffers and hold
# buffers keep room there. The paths from these registers inward have a whole cycle for the distance.
# Other cells may still stand in the region.

proc top_port_registers {cells} {
  set registers {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort [dict keys $registers]] {
    lappend sorted [dict get $registers $name]
  }
  return $sorted
}

proc top_port_region {name registers ports edge share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[llength $registers] == 0} {
    error "regions_top: no register found for $name"
  }

  set area 0.0
  foreach inst $registers {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set left [$core xMax]
  set right [$core xMin]
  foreach port $ports {
    foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
      set box [$pin getBBox]
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  set left [expr {max($left, [$core xMin])}]
  set right [expr {min($right, [$core xMax])}]
  if {$right <= $left} {
    error "regions_top: the pins of $name span no width"
  }
  set depth [expr {int(ceil($area / $share / ($right - $left) / $row_height)) * $row_height}]
  if {$edge eq "bottom"} {
    set bottom [$core yMin]
    set top [expr {$bottom + $depth}]
  } elseif {$edge eq "top"} {
    set top [$core yMax]
    set bottom [expr {$top - $depth}]
  } else {
    error "regions_top: edge $edge is neither bottom nor top"
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $registers {
    $region addInst $inst
  }
  puts [format "Region %s: %d registers in (%.3f %.3f) (%.3f %.3f)" $name [llength $registers] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}

foreach group $::env(TOP_PORT_REGION_GROUPS) {
  lassign [split $group :] prefix edge
  set inputs [get_ports -filter "direction == input" ${prefix}*]
  set outputs [get_ports -filter "direction == output" ${prefix}*]
  set registers [top_port_registers [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]]
  top_port_region ${prefix}ports $registers [concat $inputs $outputs] $edge $::env(TOP_PORT_REGION_SHARE)
}
