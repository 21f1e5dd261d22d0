set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The net that the logic reads behind a port's input buffer. A port that the RTL left unread has no
# buffer yet, so it gets one at its pin.
proc inner_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} $port_name _]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  foreach load $loads {
    $load disconnect
  }
  set name [regsub -all {[^A-Za-z0-9_]} $port_name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block ${name}_inner]
  [$buffer findITerm Y] connect $inner
  foreach load $loads {
    $load connect $inner
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# A free chain's output port is still driven from the tie cell that the RTL's constant gave it.
proc tie_behind {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# FREE CHAINS
# Chains whose ports the RTL passes to a partition are left alone; the others are stitched here.
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports $index
  }
}
set free_chains {}
foreach index [lsort -integer $scan_ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set read [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  if {!$read && [tie_behind "scan_out\[$index\]"] ne ""} {
    lappend free_chains $index
  }
}

# FLOPS BY CLOCK
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops_of $root $inst
}

set wanted 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  incr wanted $count
  if {![dict exists $flops_of $clock]} {
    error "no flops on clock $clock"
  }
}
if {$wanted != [llength $free_chains]} {
  error "SCAN_CHAINS asks for $wanted chains, the ports give [llength $free_chains]"
}
if {[dict size $flops_of] != [llength $::env(SCAN_CHAINS)]} {
  error "flops found on clocks [dict keys $flops_of], SCAN_CHAINS names $::env(SCAN_CHAINS)"
}

# ORDER BY LOCATION
# Each clock's flops are cut by height into bands of equal count, one a chain. A band is walked in rows
# 10 um high that turn at the ends, starting at the west edge where the scan ports are. The flops of one
# clock net stay together, since a link between two branches of the tree takes their skew as hold time:
# the band walks the nets by the mean place of their flops, and each net's flops in the same rows.
proc serpentine {keyed} {
  set row_pitch [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach item $keyed {
    lassign $item x y value
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend rows [list $row $along $value]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc band_order {flops} {
  set members {}
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {net insts} $members {
    set x 0
    set y 0
    set keyed {}
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend keyed [list $inst_x $inst_y $inst]
    }
    set count [llength $insts]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $keyed]]
  }
  set ordered {}
  foreach group [serpentine $groups] {
    lappend ordered {*}$group
  }
  return $ordered
}

set scan_enable [inner_net scan_en]
set synchronizer $::env(SCAN_SYNCHRONIZER_PATTERN)
set chain_index 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [dict get $flops_of $clock]]
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set chain [band_order [lrange $by_height $first $last]]

    # No chain may end on a synchronizer's first stage, so such a flop is moved forward.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match $synchronizer [[lindex $chain $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
    }

    # STITCH
    set port [lindex $free_chains $chain_index]
    set previous [inner_net "scan_in\[$port\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [net_of [$inst findITerm QN]]
    }
    set tie [tie_behind "scan_out\[$port\]"]
    set tie_net [[$tie findITerm L] getNet]
    foreach load [$tie_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $previous
      }
    }
    foreach bterm [$tie_net getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    puts "Scan chain $port: clock $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr chain_index
  }
}

# CLOCK GATES
# A clock gate that synthesis added has its test enable tied low; it is opened by scan_en too.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    [$inst findITerm SE] connect $scan_enable
    continue
  }
  set driver [driver_of $enable]
  if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
  }
}
