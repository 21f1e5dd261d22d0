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
