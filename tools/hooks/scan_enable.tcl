# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. The layout tool's -case_ports buffers the nets of ports under case
# analysis too, which gives scan_en its tree, and the first pass repairs every other net with a quarter
# of its limits in hand.
repair_design -case_ports -slew_margin 25 -cap_margin 25

# Sized on placement wires, the routed scan_en tree still reached 0.27 ns at the inputs of its own
# buffers against 0.16 (the map, runs/13). The second pass takes the tree alone, every other net held,
# with two thirds of the slew limit in hand and no wire of it longer than 120 um. Run on every net,
# these settings put 212,000 buffers into the top.
set block [ord::get_db_block]
set tree {}
set next [list [[$block findBTerm scan_en] getNet]]
while {[llength $next]} {
  set net [lindex $next 0]
  set next [lrange $next 1 end]
  if {[dict exists $tree [$net getName]]} {
    continue
  }
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Scan enable tree: [dict size $tree] nets"
repair_design -case_ports -slew_margin 65 -cap_margin 50 -max_wire_length 120
foreach net $held {
  $net setDoNotTouch 0
}
