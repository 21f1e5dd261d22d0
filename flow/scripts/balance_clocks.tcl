# CLOCKS BALANCED AT THE CROSSING REGISTERS
# The tree builder builds each clock alone. At the top, ctrl_clk's tree reaches its 445 registers at
# about 677 ps and clk's registers sit at about 1,050 ps, balanced to the banks' own trees, so that a
# crossing into the control registers saw 370 ps of skew against it and missed setup by 432 ps
# (runs/16). The plan asks for ctrl_clk's tree to be balanced to clk's at the crossing registers.
#
# For each pair LATE:EARLY in CLOCK_BALANCE (here ctrl_clk:clk), buffers are put in series at the
# root of LATE's tree, beside its first buffer, one at a time, until the mean arrival at LATE's
# registers comes within half a buffer's delay of EARLY's mean arrival. Arrivals are the slow corner's
# late rise at the registers' clock pins, on placement wires, as the repair that follows sees them.

proc clock_mean_arrival {clock_name {step 1}} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {$index % $step == 0} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    incr index
  }
  if {!$count} {
    error "balance_clocks: clock $clock_name reaches no register"
  }
  return [expr {$sum / $count}]
}

proc balance_clock {late early buffer_master limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "balance_clocks: no cell $buffer_master"
  }
  set port [$block findBTerm $late]
  if {$port eq "NULL"} {
    error "balance_clocks: no port $late"
  }
  set target [clock_mean_arrival $early 16]
  set before [clock_mean_arrival $late]
  set mean $before
  set added 0
  set step 0.0
  while {$added < $limit} {
    if {$target - $mean <= $step / 2.0} {
      break
    }
    # The net from the port, and its loads (the first buffer of the tree).
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      error "balance_clocks: port $late drives nothing"
    }
    set anchor [[lindex $loads 0] getInst]
    lassign [$anchor getLocation] x y
    set name "clkbalance_${late}_$added"
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setOrient [$anchor getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set now [clock_mean_arrival $late]
    set step [expr {$now - $mean}]
    set mean $now
  }
  puts [format "Clock balance: %s from %.1f to %.1f ps against %s at %.1f ps, %d buffers %s" \
    $late $before $mean $early $target $added $buffer_master]
  if {$target - $mean > $step} {
    error [format "balance_clocks: %s stays %.1f ps before %s after %d buffers" $late [expr {$target - $mean}] $early $added]
  }
}

foreach pair $::env(CLOCK_BALANCE) {
  lassign [split $pair :] late early
  balance_clock $late $early BUFx4_ASAP7_75t_L 60
}
