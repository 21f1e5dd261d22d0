# FURTHER CALLS OF THE DETAILED ROUTER
# A call ends when its count of violations stops falling, and a further call goes on from the wires
# that it left. Up to ROUTE_FURTHER_CALLS more calls are made while the report of the last one lists
# violations.
proc route_violations {} {
  set count 0
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

for {set call 1} {$call <= $::env(ROUTE_FURTHER_CALLS)} {incr call} {
  set count [route_violations]
  puts "Detailed routing: $count violations before further call $call"
  if {$count == 0} {
    break
  }
  detailed_route {*}$::all_args
}
puts "Detailed routing: [route_violations] violations left"

# REPAIR ON THE ROUTED LAYOUT
# Where a level sets ROUTED_SETUP_MARGIN, setup and hold are repaired once more on the routed layout,
# on extracted parasitics, in rounds that are routed again and undone if they lose.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  repair_routed_timing -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt -fixed_pairs off -fixed_pairs_spacing off
  puts "Detailed routing: [route_violations] violations left after the repair on the routed layout"
}
