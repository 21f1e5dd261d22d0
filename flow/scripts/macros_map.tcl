set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_PIN_CHANNEL)

source $::env(PROJECT_ROOT)/flow/scripts/macro_pairs.tcl

# DESCRIPTOR AND TLB MACROS
# The two upright macros stand side by side in the middle against the north edge, facing one channel,
# so the logic keeps the south side where the banks' ports are.
set tables [macros_of fakeram7_64x256]
if {[llength $tables] != 2} {
  error "expected 2 descriptor and TLB macros, found [llength $tables]"
}
lassign [size_of [lindex $tables 0]] table_width table_height
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set pair_width [expr {2 * $table_width + $channel}]
set left [expr {$core_left + round(($core_right - $core_left - $pair_width) / 2 / $site_width) * $site_width}]
set bottom [expr {$core_top - ceil($table_height / $row_height) * $row_height}]
place_pair {*}$tables $left $bottom $channel

foreach inst $tables {
  report_macro $inst
}
