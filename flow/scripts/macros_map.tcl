set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

source $::env(PROJECT_ROOT)/flow/scripts/macro_pairs.tcl

# DESCRIPTOR AND TLB MACROS
# The two upright macros fill the core's height, so logic on either side of one can meet only through
# the short rows under it or over it on M5 and M6. They stand at the two ends against the north edge,
# pins facing inward, and the logic keeps one unbroken stretch between them. A pair in the middle
# split the logic in two, and 2,700 nets then crossed the pair's 5 um of rows.
set tables [macros_of fakeram7_64x256]
if {[llength $tables] != 2} {
  error "expected 2 descriptor and TLB macros, found [llength $tables]"
}
lassign $tables west east
lassign [size_of $west] table_width table_height
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set bottom [expr {$core_top - ceil($table_height / $row_height) * $row_height}]
set east_left [expr {$core_left + floor(($core_right - $core_left - $table_width) / $site_width) * $site_width}]
place_macro -macro_name [$west getName] -location [list $core_left $bottom] -orientation MY
place_macro -macro_name [$east getName] -location [list $east_left $bottom] -orientation R0

foreach inst $tables {
  $inst setPlacementStatus FIRM
  report_macro $inst
}
