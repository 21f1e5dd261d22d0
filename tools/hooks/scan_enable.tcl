# SCAN ENABLE
# The constraints hold scan_en at 0, so repair leaves its net as the stitching left it, one driver for
# every scan flop and clock gate. Under that case analysis the layout tool computes no slew on the
# net's pins, and repair_design -case_ports, which buffers it, sized the tree for load alone: on
# placement wires the bank kept 1,085 SE pins over the 160 ps limit, up to 0.26 ns, and 0.31 ns once
# routed. The case analysis is therefore lifted for this repair and set again after it, and the
# constraints, read again after this hook, set it once more. The tree's slews and loads keep a
# quarter of their limits in hand for the routed wires.
set scan_ports [get_ports {scan_en test_mode}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 $scan_ports

# Timing repair sees no slew on the held net either, so it may size or remove the tree's buffers for
# area. The tree's buffers are kept as this repair left them. Those below x4 become x4 first: nets of
# 50 to 80 um behind BUFx2 and BUFx3 came out longer once routed than on placement wires, and ten SE
# pins stayed up to 16 ps over the limit at SS.
set scan_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_upsized 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name]} {
      if {[regexp {^(BUF|INV)x(1|2|3|p\w*)_(ASAP7_75t_\w+)$} $master_name -> kind size flavour]} {
        set stronger [[ord::get_db] findMaster ${kind}x4_$flavour]
        if {$stronger ne "NULL" && $stronger ne ""} {
          $inst swapMaster $stronger
          incr scan_upsized
        }
      }
      $inst setDoNotTouch 1
      incr scan_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend scan_nets [$output getNet]
        }
      }
    }
  }
}
puts "Scan enable: $scan_buffers buffers in its tree, $scan_upsized of them made x4"
