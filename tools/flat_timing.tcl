source [file join [file dirname [info script]] timing_levels.tcl]

# BUDGETS
# Each partition is linked alone once and its constraints are written back port by port, so the budgets
# are the partition's constraints exactly as the timer reads them.
set budgets {}
dict for {module files} $partitions {
  if {![link_design -hier -no_black_boxes $module]} { fail "$module does not link alone" }
  set ::clock_tree_built 0
  read_sdc [dict get $files sdc]
  set written $out/budget_$module.sdc
  write_sdc $written
  set handle [open $written]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) } $line -> side value]} {
      dict set budgets $module uncertainty_$side $value
      continue
    }
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) .*\[get_ports \{(.*)\}\]$} $line -> direction value port]} continue
    set sides {max min}
    if {[regexp { -max } $line]} { set sides max }
    if {[regexp { -min } $line]} { set sides min }
    foreach side $sides {
      dict set budgets $module port $port ${direction}_$side $value
    }
  }
  close $handle
  if {![dict exists $budgets $module port]} { fail "$module has no port delays in [dict get $files sdc]" }
  set period [get_property [lindex [get_clocks clk] 0] period]
  dict set budgets $module period $period
}

# DESIGN
link_levels

# SUMMARY
proc violations {side} {
  llength [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1]
}

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "top $top"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "setup_failing_endpoints [violations max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
puts $summary "hold_failing_endpoints [violations min]"
puts $summary "unannotated_loaded_drivers [llength $missing]"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance} -digits 2 > $out/hold.rpt

# CLOCK AT THE PARTITIONS' REGISTERS
# A partition's budgets count from the clock at its register whose latency, midway between early and
# late, is nearest the mean of its registers, as its own constraints pick it. Macros and clock gates
# are no registers of the tree.
set clock_times {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $instances $instance]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  dict lappend clock_times $instance [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set clock_reference {}
dict for {instance module} $instances {
  if {![dict exists $clock_times $instance]} { fail "$instance has no register on clk" }
  set times [dict get $clock_times $instance]
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]] / [llength $times]}]
  set ranked [lsort -real -index 0 [lmap time $times {list [expr {abs(([lindex $time 0] + [lindex $time 1]) / 2 - $mean)}] {*}$time}]]
  lassign [lindex $ranked 0] gap early late reference
  dict set clock_reference $instance [list $early $late]
  puts $summary "clock_reference $instance $reference $early $late mean $mean registers [llength $times]"
}

# PORTS OF EACH INSTANCE
# The net that crosses a partition's boundary counts to the partition, as in its own timing: an input is
# read at its driver outside, an output at the loads of its net outside.
proc pin_times {pin direction} {
  if {$direction eq "input"} {
    return [lmap property {arrival_max required_max arrival_min required_min} { get_property $pin $property }]
  }
  set loads {}
  foreach load [get_fanout -from $pin -pin_levels 1] {
    if {[get_property $load is_port] ? [get_property $load direction] eq "output" : [get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  if {![llength $loads]} { return {INF -INF INF -INF} }
  set times {}
  foreach property {arrival_max required_max arrival_min required_min} pick {max min min max} {
    lappend times [tcl::mathfunc::$pick {*}[lmap load $loads { get_property $load $property }]]
  }
  return $times
}

set ports [open $out/ports.csv w]
puts $ports "instance,module,port,direction,budget_max,budget_min,period,uncertainty_setup,uncertainty_hold,clock_early,clock_late,arrival_max,required_max,slack_max,arrival_min,required_min,slack_min"
dict for {instance module} $instances {
  set budget [dict get $budgets $module]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {![dict exists $budget port $port]} continue
    set direction [get_property $pin direction]
    set values [list $instance $module $port $direction]
    set delays [dict get $budget port $port]
    foreach side {max min} {
      lappend values [expr {[dict exists $delays ${direction}_$side] ? [dict get $delays ${direction}_$side] : ""}]
    }
    lappend values [dict get $budget period] [dict get $budget uncertainty_setup] \
      [dict get $budget uncertainty_hold] {*}[dict get $clock_reference $instance]
    lassign [pin_times $pin $direction] arrival_max required_max arrival_min required_min
    lappend values $arrival_max $required_max [get_property $pin slack_max] \
      $arrival_min $required_min [get_property $pin slack_min]
    puts $ports [join $values ,]
  }
}
close $ports
puts $summary "seconds [elapsed]"
close $summary
puts "flat timing $corner done ([elapsed] s)"
