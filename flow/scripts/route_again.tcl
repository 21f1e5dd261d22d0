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
# on extracted parasitics, in rounds that are routed again and undone if they lose; ROUTED_REPAIR_ROUNDS
# bounds the rounds.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set rounds {}
  if {[info exists ::env(ROUTED_REPAIR_ROUNDS)]} {
    set rounds [list -rounds $::env(ROUTED_REPAIR_ROUNDS)]
  }
  repair_routed_timing -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    {*}$rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt -fixed_pairs off -fixed_pairs_spacing off
  puts "Detailed routing: [route_violations] violations left after the repair on the routed layout"
}

# SCAN ENABLE ON THE ROUTED LAYOUT
# The constraints hold scan_en at 0, so no repair sees the slew on its tree, which the scan enable hook
# sized on placement wires. Where a level sets SCAN_ENABLE_ROUTED_SLEW (ps), every buffer of the tree
# that drives a pin over it on the extracted wires becomes the x12f cell of its kind, and the changed
# cells are placed and their nets routed again. On the bank two clock gates' SE pins read 164 and 166 ps
# against the 160 ps limit (runs/25).
if {[info exists ::env(SCAN_ENABLE_ROUTED_SLEW)]} {
  set block [ord::get_db_block]
  set scan_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $scan_ports
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  follow_edits
  set scan_nets [list [[$block findBTerm scan_en] getNet]]
  set scan_swapped 0
  while {[llength $scan_nets]} {
    set net [lindex $scan_nets 0]
    set scan_nets [lrange $scan_nets 1 end]
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend scan_nets [$output getNet]
          }
        }
      }
    }
    if {$driver eq "" || $worst <= $::env(SCAN_ENABLE_ROUTED_SLEW)} {
      continue
    }
    if {![regexp {^(BUF|INV)x\w+_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind flavour]} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${kind}x12f_$flavour]
    if {$stronger eq "NULL" || [$stronger getName] eq [[$driver getMaster] getName]} {
      continue
    }
    puts [format "Scan enable: %s (%s) drives a pin at %.1f ps, made %s" [$driver getName] \
      [[$driver getMaster] getName] $worst [$stronger getName]]
    $driver setDoNotTouch 0
    $driver swapMaster $stronger
    $driver setDoNotTouch 1
    incr scan_swapped
  }
  if {$scan_swapped} {
    puts "Scan enable: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  }
  global_route -end_incremental
  set_case_analysis 0 $scan_ports
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt -fixed_pairs off -fixed_pairs_spacing off
  puts "Detailed routing: [route_violations] violations left after $scan_swapped scan enable buffers were made stronger"
}
