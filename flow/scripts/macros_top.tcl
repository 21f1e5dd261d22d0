set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

source $::env(PROJECT_ROOT)/flow/scripts/macro_pairs.tcl

# BANKS
# The four banks stand in one row on the south strip, bank 0 to the west and bank 3 near the east
# edge, placed from the east. Banks 2 and 3 are mirrored, so that all four banks' pin clusters face
# the centre line. place_macro moves a macro by up to one 48 nm step to put its pins on the M4 and M5
# tracks, so each position is taken one step inside the channel.
set banks [macros_of spm_bank]
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set channel $::env(PARTITION_CHANNEL)
set bottom [expr {$die_bottom + $::env(OUTLINE_SOUTH_STRIP)}]
set right [expr {$die_right - $::env(PARTITION_EAST_MARGIN)}]
foreach bank [lreverse $banks] orientation {MY MY R0 R0} {
  set left [expr {floor(($right - $bank_width) / 0.048) * 0.048}]
  place_macro -macro_name [$bank getName] -location [list $left $bottom] -orientation $orientation
  $bank setPlacementStatus FIRM
  set right [expr {ceil((double([[$bank getBBox] xMin]) / $dbu - $channel) / 0.048 + 1) * 0.048}]
}

# MAP UNIT
# It is centred on the line between banks 1 and 2, one channel above the row. The buses to the far
# banks pass in the channel below it and in the band above it.
set map [macros_of spm_map]
if {[llength $map] != 1} {
  error "expected 1 map unit, found [llength $map]"
}
lassign [size_of $map] map_width map_height
set centre [expr {([[[lindex $banks 1] getBBox] xMax] + [[[lindex $banks 2] getBBox] xMin]) / 2.0 / $dbu}]
set map_left [expr {floor(($centre - $map_width / 2) / 0.048) * 0.048}]
set map_bottom [expr {$bottom + $bank_height + $::env(MAP_ROW_GAP)}]
place_macro -macro_name [$map getName] -location [list $map_left $map_bottom] -orientation R0
$map setPlacementStatus FIRM

foreach inst [concat $banks $map] {
  report_macro $inst
}
