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
# They stand as one group in the middle, a fifth of the height up from the south edge, near the issue stage.
# Each word-state macro faces its twin across one channel, the forward tag stands on the west one
# and the reverse tag on the east one.
set state [macros_of fakeram7_256x32]
set forward_tag [macros_of fakeram7_128x64]
set reverse_tag [macros_of fakeram7_64x256]
if {[llength $state] != 2 || [llength $forward_tag] != 1 || [llength $reverse_tag] != 1} {
  error "expected 2 word-state, 1 forward-tag and 1 reverse-tag macros"
}
lassign [size_of [lindex $state 0]] state_width state_height
lassign [size_of $forward_tag] forward_width forward_height
set tag_bottom [expr {$core_bottom + round(0.2 * ($core_top - $core_bottom) / $row_height) * $row_height}]
lassign [size_of $reverse_tag] reverse_width reverse_height
set west_column [expr {max($state_width, $forward_width)}]
set cluster_width [expr {$west_column + $channel + max($state_width, $reverse_width)}]
set cluster_left [expr {($core_left + $core_right - $cluster_width) / 2}]
set state_left [expr {round(($cluster_left + $west_column - $state_width - $core_left) / $site_width) * $site_width + $core_left}]
place_pair {*}$state $state_left $tag_bottom $channel
set forward_left [expr {$state_left + $state_width - $forward_width}]
place_pair $forward_tag $reverse_tag $forward_left [expr {$tag_bottom + $state_height}] $channel

foreach inst [concat $data $state $forward_tag $reverse_tag] {
  report_macro $inst
}
