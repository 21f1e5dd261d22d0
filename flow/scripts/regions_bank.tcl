set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc hold_in_box {name insts left bottom right top} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "Region %s: %d cells in (%.3f %.3f) (%.3f %.3f)" $name [llength $insts] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}

proc registers_of {cells} {
  set registers {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Holds registers in a strip under the pins of the given ports, from the given distance off the edge,
# deep enough for the registers to fill the given share of it. Returns the strip's far side.
proc hold_at_pins {name registers ports edge offset share} {
  upvar block block dbu dbu core core row_height row_height
  set area 0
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

  set depth [expr {int(ceil($area / $share / ($right - $left) / $row_height)) * $row_height}]
  if {$edge eq "bottom"} {
    set bottom [expr {[$core yMin] + $offset}]
    set top [expr {$bottom + $depth}]
    hold_in_box $name $registers $left $bottom $right $top
    return $top
  }
  set top [expr {[$core yMax] - $offset}]
  set bottom [expr {$top - $depth}]
  hold_in_box $name $registers $left $bottom $right $top
  return $bottom
}

# OUTPUT REGISTERS BY THEIR PINS
# Every bank output comes from a register, and the port budgets leave the register to pin path 269 to
# 314 ps. Left free, global placement pulls the wide registers (xb_rsp_rdata, fb_rsp_data, mu_req_data)
# towards the macros and line buffers that feed them, up to 220 um from their pins, and the outputs miss
# on wire alone. These registers are therefore held in a strip along their edge under their pins, deep
# enough to fill a quarter of it, so the port buffers and the input logic keep room there. The paths
# from the macros to them have most of a cycle for the distance. The narrow north outputs (the request
# header, the lookup hit and the credits) are chosen late in the cycle from logic in the middle of the
# bank and are left to the placer.
set outputs [get_ports -filter "direction == output" xb_*]
set south_strip_top [hold_at_pins crossbar_outputs [registers_of [get_fanin -to $outputs -startpoints_only -only_cells -flat]] \
  $outputs bottom 0 0.25]
set outputs [get_ports {fb_rsp_* mu_req_data*}]
set north_strip_bottom [hold_at_pins north_outputs [registers_of [get_fanin -to $outputs -startpoints_only -only_cells -flat]] \
  $outputs top 0 0.25]

# LOOKUP DATA BY ITS PINS
# The lookup entries' write data, byte enables and operation are registered straight from the north
# pins, with 219 ps for the wire after the input budget, and are read by the access stage a cycle or
# more later. The lookup's control registers within three levels of fb_lk_valid take it with the same
# budget: left free, they stood where four inverters were needed on the way and missed setup by up to
# 20 ps (runs/25). Both are held in a strip under the output strip, at half its area.
set inputs [get_ports {fb_lk_wdata* fb_lk_be* fb_lk_op*}]
set lookup_registers [registers_of [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
foreach inst [registers_of [get_fanout -from [get_ports fb_lk_valid] -endpoints_only -only_cells -flat -levels 3]] {
  if {$inst ni $lookup_registers} {
    lappend lookup_registers $inst
  }
}
hold_at_pins lookup_inputs $lookup_registers $inputs top [expr {[$core yMax] - $north_strip_bottom}] 0.5

# HEAD MAP INDEX BY THE ISSUE STAGE
# The core head's map index is kept one-hot, and the issue stage ANDs it with the registered busy
# flags of the map indices early in its cycle. Left free, the one-hot copy follows the busy flags'
# registers to their pins on the north edge, away from the crossbar ports that load it a third of a
# cycle before the edge. It is held in a strip just north of the tag and word-state macros, beside
# the issue stage, and the busy flags cross the bank from their registers instead, with most of a cycle.
set tag_left [$core xMax]
set tag_right [$core xMin]
set tag_top [$core yMin]
foreach master {fakeram7_256x32 fakeram7_128x64} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set tag_left [expr {min($tag_left, [$box xMin])}]
    set tag_right [expr {max($tag_right, [$box xMax])}]
    set tag_top [expr {max($tag_top, [$box yMax])}]
  }
}
set head_bottom [expr {$tag_top + 2 * $row_height}]
hold_in_box head_map [registers_of [get_cells u_input_queue.head_map_select*]] \
  $tag_left $head_bottom $tag_right [expr {$head_bottom + 20 * $row_height}]

# MAP UNIT INPUT REGISTERS BY THEIR PINS
# The command, coherent and busy registers are loaded straight from their pins in the middle of the
# north edge. Left free, global placement drew them up to 170 um south, towards the logic that reads
# them, and the wire from the pin then took 220 ps of the 259 ps that the input budget leaves. They are
# held in a strip under their pins, below the output strip, at half its area.
set inputs [get_ports {mu_cmd_map* mu_cmd_op* mu_cmd_pa_page* mu_cmd_page* mu_cmd_valid mu_coherent* mu_map_busy*}]
hold_at_pins map_inputs [registers_of [get_fanout -from $inputs -endpoints_only -only_cells -flat]] \
  $inputs top [expr {[$core yMax] - $north_strip_bottom}] 0.5
