source [file join [file dirname [info script]] timing_levels.tcl]

# DESIGN
link_levels

# The derates are taken off, so each latency is the tree's own at this corner.
unset_timing_derate

proc owner {pin} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  expr {[dict exists $::instances $instance] ? $instance : $::top}
}

proc latency {pin edge clock} {
  set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  list [expr {[get_property $pin arrival_min_$edge] - $offset}] [expr {[get_property $pin arrival_max_$edge] - $offset}]
}

# LATENCIES
# Each register clock pin with its active edge, each memory clock pin, and at the top each partition's
# clock pin, read at the loads of its net inside the partition.
set latencies [open $out/latencies.csv w]
puts $latencies "clock,kind,owner,pin,latency_min,latency_max"
set clocks [get_clocks -filter "is_virtual == 0" *]
foreach clock $clocks {
  set name [get_name $clock]
  set count 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
      puts $latencies [join [list $name register [owner $pin] [get_full_name $pin] {*}[latency $pin $edge $clock]] ,]
      incr count
    }
  }
  if {!$count} { fail "clock $name reaches no register" }
}
foreach cell [get_cells -hierarchical -filter "is_memory" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    foreach clock [get_property $pin clocks] {
      puts $latencies [join [list [get_name $clock] memory [owner $pin] [get_full_name $pin] {*}[latency $pin rise $clock]] ,]
    }
  }
}
dict for {instance module} $instances {
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    set loads [lsearch -all -inline -not -exact [get_fanout -from $pin -pin_levels 1] $pin]
    set clocks_here {}
    foreach load $loads {
      foreach clock [get_property $load clocks] {
        if {$clock ni $clocks_here} { lappend clocks_here $clock }
      }
    }
    foreach clock $clocks_here {
      set times [lmap load $loads { latency $load rise $clock }]
      set early [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
      set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
      puts $latencies [join [list [get_name $clock] partition $instance [get_full_name $pin] $early $late] ,]
    }
  }
}
close $latencies
puts "latencies written ([elapsed] s)"

# CROSSINGS
# The worst path into each register of one clock from the other clock's registers.
set crossings [open $out/crossings.csv w]
puts $crossings "launch_clock,capture_clock,launch_pin,capture_pin,launch_latency,capture_latency"
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach end [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} continue
      set launch_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock"]
      set capture_pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock"]
      if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1} continue
      puts $crossings [join [list [get_name $launch] [get_name $capture] [get_full_name $launch_pin] \
        [get_full_name $capture_pin] [lindex [latency $launch_pin rise $launch] 1] \
        [lindex [latency $capture_pin rise $capture] 0]] ,]
    }
  }
}
close $crossings
puts "crossings written ([elapsed] s)"

# SKEW AS THE TIMER REPORTS IT
report_clock_skew -setup -digits 2 > $out/skew_setup.rpt
report_clock_skew -hold -digits 2 > $out/skew_hold.rpt

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "top $top"
puts $summary "instances [dict keys $instances]"
puts $summary "unannotated_loaded_drivers [llength $missing]"
puts $summary "seconds [elapsed]"
close $summary
puts "clock tree $corner done ([elapsed] s)"
