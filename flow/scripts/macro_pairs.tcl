proc macros_of {master} {
  set insts {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro pins are all on the left edge, so the west macro of a pair is mirrored and both face the channel.
# The channel gets a soft blockage: global placement keeps logic out, hold buffers may still go in.
proc place_pair {west east left bottom channel} {
  lassign [size_of $west] west_width west_height
  place_macro -macro_name [$west getName] -location [list $left $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$left + $west_width + $channel}] $bottom] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] \
    [expr {max([$west_box yMin], [$east_box yMin])}] [$east_box xMin] \
    [expr {min([$west_box yMax], [$east_box yMax])}]]
  $blockage setSoft
}

proc report_macro {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  puts [format "Macro %-24s %-18s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
