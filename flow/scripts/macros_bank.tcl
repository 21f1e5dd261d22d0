set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_PIN_CHANNEL)

source $::env(PROJECT_ROOT)/flow/scripts/macro_pairs.tcl

# DATA MACROS
# Each of the west and east edges holds a column of two mirrored pairs, one above the other, centred
# on the bank's height. The east pairs stand one 48 nm step inside the edge, since place_macro may
# move a macro by one step to put its pins on the tracks.
set data [macros_of fakeram_256x128]
if {[llength $data] != 8} {
  error "expected 8 data macros, found [llength $data]"
}
lassign [size_of [lindex $data 0]] data_width data_height
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set pair_width [expr {2 * $data_width + $channel}]
set column_height [expr {2 * $data_height + $::env(MACRO_STACK_GAP)}]
set column_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $column_height) / 2 / $row_height) * $row_height}]
foreach {west east} $data row {0 0 1 1} column {west east west east} {
  set bottom [expr {$column_bottom + $row * ($data_height + $::env(MACRO_STACK_GAP))}]
  if {$column eq "west"} {
    place_pair $west $east $core_left $bottom $channel
  } else {
    place_pair $west $east [expr {$core_right - $pair_width - 0.048}] $bottom $channel
  }
}

# TAG AND STATE MACROS
# They stand in one row against the south edge, between the two data columns, near the issue stage:
# the word-state macros face each other across one channel, and the forward tag faces the reverse tag
# across another. As a group in the middle of the bank they split the logic, and a global route of the
# placed bank found 40% of it over what detailed routing can fill, against 31% with them here.
set state [macros_of fakeram7_256x32]
set forward_tag [macros_of fakeram7_128x64]
set reverse_tag [macros_of fakeram7_64x256]
if {[llength $state] != 2 || [llength $forward_tag] != 1 || [llength $reverse_tag] != 1} {
  error "expected 2 word-state, 1 forward-tag and 1 reverse-tag macros"
}
lassign [size_of [lindex $state 0]] state_width state_height
lassign [size_of $forward_tag] forward_width forward_height
lassign [size_of $reverse_tag] reverse_width reverse_height
set row_width [expr {2 * $state_width + $forward_width + $reverse_width + 2 * $channel + $::env(MACRO_STACK_GAP)}]
set state_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
place_pair {*}$state $state_left $core_bottom $channel
set forward_left [expr {$state_left + 2 * $state_width + $channel + $::env(MACRO_STACK_GAP)}]
set forward_left [expr {$core_left + round(($forward_left - $core_left) / $site_width) * $site_width}]
place_pair $forward_tag $reverse_tag $forward_left $core_bottom $channel

foreach inst [concat $data $state $forward_tag $reverse_tag] {
  report_macro $inst
}
