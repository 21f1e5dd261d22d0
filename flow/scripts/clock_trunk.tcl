# CLOCK TRUNK OF THE TOP
# The top's registers stand in the south strip and the north strip, on either side of the bank row, and
# the partitions' clock pins stand on the partitions' edges. Left to itself the tree builder put the
# root of clk's tree near the middle of all its sinks, over the bank row where there are no rows, at
# (471, 225) um in the west strip, and brought the clock back from there to registers beside the port:
# the registers came at about 1,075 ps, the partitions' pins at about 720 ps, and each port path lost
# about 105 ps to the 5% derates on both of its sides (runs/16, runs/17). The trunk gives the tree
# builder one root in each strip, and feeds the partitions' pins by chains of their own:
#
# clock_trunk_prepare, before the tree is built:
#   1. takes every partition's clock pin off the clock port's net;
#   2. splits the port's other sinks into those below and those above the middle of the partitions'
#      span, and puts a root buffer for each group at the free place nearest to the group's centre,
#      fed from the port by a chain (below). The chains are kept (dont_touch) while the tree builder
#      builds below the two roots and balances them through the chains.
# clock_trunk_build, after the tree is built:
#   3. feeds each partition's clock pin by a chain from the port that ends within CLOCK_TRUNK_REACH um
#      of the pin;
#   4. balances: each group's mean register arrival, and each partition's own mean insertion delay
#      (the midpoint of its view's min_clock_tree_path and max_clock_tree_path) added to the arrival at
#      its pin, are brought to the latest of them by CLOCK_TRUNK_PAD buffers in series at the head of
#      the earlier ones' chains.
#
# A chain follows the shortest way from the port through rows, on a grid of CLOCK_TRUNK_GRID um. Where
# no row stands (the channels between the partitions), the way may cross up to CLOCK_TRUNK_BRIDGE um
# in a straight line, with a buffer at each end. A CLOCK_TRUNK_BUFFER stands at the start of the way,
# at most every CLOCK_TRUNK_STEP um along it, and at its end. Arrivals are the slow corner's late rise
# on placement wires, as the repair that follows sees them. The trunk's cells and nets stay out of
# repair (dont_touch); detailed placement legalizes them.

proc clock_trunk_port {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(CLOCK_TRUNK_CLOCK)]
  if {$port eq "NULL"} {
    error "clock_trunk: no port $::env(CLOCK_TRUNK_CLOCK)"
  }
  return $port
}

# The clock input ITerm of each hardened block instance: those on the given net, or those with no net.
proc clock_trunk_block_pins {net} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::env(CLOCK_TRUNK_PIN)]
    if {$iterm eq "NULL"} {
      error "clock_trunk: [$inst getName] has no pin $::env(CLOCK_TRUNK_PIN)"
    }
    set pin_net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$pin_net eq "NULL"} {
        lappend pins $iterm
      }
    } elseif {$pin_net ne "NULL" && [$pin_net getName] eq [$net getName]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# GRID
# {grid nx ny free}: grid cells whose centre lies in a row, where the chains' cells may stand.
proc clock_trunk_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round($::env(CLOCK_TRUNK_GRID) * $dbu)}]
  set die [$block getDieArea]
  set nx [expr {[$die xMax] / $grid + 1}]
  set ny [expr {[$die yMax] / $grid + 1}]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gy [expr {[$box yMin] / $grid}]
    set centre [expr {$gy * $grid + $grid / 2}]
    if {$centre < [$box yMin] || $centre >= [$box yMax]} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - $grid / 2 + $grid - 1) / $grid)}]
    for {set gx $first} {$gx * $grid + $grid / 2 < [$box xMax]} {incr gx} {
      dict set free "$gx,$gy" 1
    }
  }
  return [list $grid $nx $ny $free]
}

proc clock_trunk_centre {gridinfo cell} {
  lassign $gridinfo grid
  lassign [split $cell ,] gx gy
  return [list [expr {$gx * $grid + $grid / 2}] [expr {$gy * $grid + $grid / 2}]]
}

proc clock_trunk_nearest {gridinfo x y} {
  lassign $gridinfo grid nx ny free
  set best ""
  set best_d 0
  dict for {cell _} $free {
    lassign [clock_trunk_centre $gridinfo $cell] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $cell
      set best_d $d
    }
  }
  return $best
}

# {start dist parent}: shortest ways, in grid steps, from the free cell nearest to (x, y), over free
# cells and straight crossings of up to CLOCK_TRUNK_BRIDGE um between free cells.
proc clock_trunk_spread {gridinfo x y} {
  lassign $gridinfo grid nx ny free
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bridge [expr {int($::env(CLOCK_TRUNK_BRIDGE) * $dbu / $grid)}]
  set start [clock_trunk_nearest $gridinfo $x $y]
  set dist [dict create $start 0]
  set parent [dict create]
  set buckets [dict create 0 [list $start]]
  for {set cost 0} {[dict size $buckets]} {incr cost} {
    if {![dict exists $buckets $cost]} {
      continue
    }
    set cells [dict get $buckets $cost]
    dict unset buckets $cost
    foreach cell $cells {
      if {[dict get $dist $cell] != $cost} {
        continue
      }
      lassign [split $cell ,] gx gy
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set n "[expr {$gx + $dx}],[expr {$gy + $dy}]"
        set length 1
        if {![dict exists $free $n]} {
          # A straight crossing to the first free cell beyond.
          set n ""
          for {set k 2} {$k <= $bridge} {incr k} {
            set x2 [expr {$gx + $k * $dx}]
            set y2 [expr {$gy + $k * $dy}]
            if {$x2 < 0 || $y2 < 0 || $x2 >= $nx || $y2 >= $ny} {
              break
            }
            if {[dict exists $free "$x2,$y2"]} {
              set n "$x2,$y2"
              set length $k
              break
            }
          }
          if {$n eq ""} {
            continue
          }
        }
        set d [expr {$cost + $length}]
        if {![dict exists $dist $n] || $d < [dict get $dist $n]} {
          dict set dist $n $d
          dict set parent $n $cell
          dict lappend buckets $d $n
        }
      }
    }
  }
  return [list $start $dist $parent]
}

# The way from the start to the free cell from which a wire of at most reach um gets to (px, py), at
# the least length with the last wire counted twice, since an unbuffered wire is slower than a chain.
proc clock_trunk_way {gridinfo spread px py reach} {
  lassign $gridinfo grid
  lassign $spread start dist parent
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set best ""
  set best_cost 0
  dict for {cell d} $dist {
    lassign [clock_trunk_centre $gridinfo $cell] cx cy
    set wire [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$wire > $reach} {
      continue
    }
    set cost [expr {$d * $grid + 2 * $wire}]
    if {$best eq "" || $cost < $best_cost} {
      set best $cell
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error [format "clock_trunk: no way to within %.1f um of (%.1f, %.1f)" \
      [expr {double($reach) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  set way [list $best]
  while {$best ne $start} {
    set best [dict get $parent $best]
    set way [linsert $way 0 $best]
  }
  return $way
}

# CELLS AND NETS
proc clock_trunk_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set w [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $w))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_trunk_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $name"
  }
  return $master
}

# A chain along a way, from the port's net: returns {head last_inst buffers length_um}. The last
# buffer's output net is left without loads.
proc clock_trunk_chain {tag way gridinfo port_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $gridinfo grid
  set step [expr {max(1, int($::env(CLOCK_TRUNK_STEP) * $dbu / $grid))}]
  # Lengths of the way's steps, in grid steps; a step over 1 is a crossing.
  set lengths {}
  for {set i 1} {$i < [llength $way]} {incr i} {
    lassign [split [lindex $way [expr {$i - 1}]] ,] x1 y1
    lassign [split [lindex $way $i] ,] x2 y2
    lappend lengths [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set last [expr {[llength $way] - 1}]
  set places [list 0]
  set since 0
  for {set i 1} {$i <= $last} {incr i} {
    set length [lindex $lengths [expr {$i - 1}]]
    if {$length > 1 && [lindex $places end] != $i - 1} {
      # A crossing starts from a buffer.
      lappend places [expr {$i - 1}]
      set since 0
    }
    incr since $length
    set next [expr {$i < $last ? [lindex $lengths $i] : 0}]
    if {$i == $last || $length > 1 || $since + $next > $step} {
      lappend places $i
      set since 0
    }
  }
  set master [clock_trunk_master $::env(CLOCK_TRUNK_BUFFER)]
  set input $port_net
  set head ""
  set inst ""
  set count 0
  foreach i $places {
    lassign [split [lindex $way $i] ,] gx gy
    set inst [odb::dbInst_create $block $master "clktrunk_${tag}_$count"]
    clock_trunk_place $inst [expr {$gx * $grid}] [expr {$gy * $grid}]
    [$inst findITerm A] connect $input
    set output [clock_trunk_new_net "clktrunk_${tag}_${count}_net"]
    [$inst findITerm Y] connect $output
    if {$head eq ""} {
      set head $inst
    }
    set input $output
    incr count
  }
  set length [expr {double([tcl::mathop::+ 0 {*}$lengths] * $grid) / $dbu}]
  return [list $head $inst $count $length]
}

# Sets (1) or clears (0) dont_touch on the trunk's cells and nets, but for nets whose names match skip.
proc clock_trunk_keep {on {skip {^$}}} {
  set block [ord::get_db_block]
  set command [expr {$on ? "set_dont_touch" : "unset_dont_touch"}]
  foreach inst [$block getInsts] {
    if {[string match clktrunk_* [$inst getName]]} {
      $command [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string match clktrunk_* [$net getName]] && ![regexp $skip [$net getName]]} {
      $command [get_nets [$net getName]]
    }
  }
}

# BEFORE THE TREE
proc clock_trunk_prepare {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [clock_trunk_port]
  set port_net [$port getNet]
  set pins [clock_trunk_block_pins $port_net]
  if {![llength $pins]} {
    error "clock_trunk: no partition clock pin on [$port_net getName]"
  }
  set low ""
  set high ""
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    $iterm disconnect
  }
  puts "Clock trunk: [llength $pins] partition clock pins taken off [$port_net getName] before the tree is built"
  set middle [expr {($low + $high) / 2}]

  set groups [dict create south {} north {}]
  foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [expr {$y < $middle ? "south" : "north"}] $iterm
  }
  set gridinfo [clock_trunk_grid]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set spread [clock_trunk_spread $gridinfo [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {group sinks} $groups {
    if {![llength $sinks]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cell [clock_trunk_nearest $gridinfo [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
    lassign [clock_trunk_centre $gridinfo $cell] cx cy
    set way [clock_trunk_way $gridinfo $spread $cx $cy 0]
    lassign [clock_trunk_chain $group $way $gridinfo $port_net] head root count length
    $root rename "clktrunk_${group}_root"
    set net [[$root findITerm Y] getNet]
    $net rename "clktrunk_${group}_root_net"
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "Clock trunk: %d %s sinks from a root at (%.0f, %.0f) um, fed by %d buffers over %.0f um" \
      [llength $sinks] $group [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $count $length]
  }
  set ::clock_trunk_spread $spread
  set ::clock_trunk_gridinfo $gridinfo

  # The chains are kept as they stand while the tree builder builds below the roots, and balances the
  # two groups through them.
  clock_trunk_keep 1 {_root_net$}
}

# AFTER THE TREE
# A partition's own mean insertion delay, from its slow view: the midpoint of the rise values of
# min_clock_tree_path and max_clock_tree_path at input slews of 40 and 80 ps.
proc clock_trunk_insertion {master} {
  foreach file $::env(SLOW_VIEW_LIBS) {
    if {[file rootname [file tail $file]] ne "${master}_slow"} {
      continue
    }
    set fh [open $file]
    set text [read $fh]
    close $fh
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
      if {![regexp $pattern $text -> template row]} {
        error "clock_trunk: no $kind rise table in $file"
      }
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> index]} {
        error "clock_trunk: no template $template in $file"
      }
      set slews [split $index ,]
      set delays [split $row ,]
      foreach slew {40 80} {
        set at [lsearch -real $slews $slew]
        if {$at < 0} {
          error "clock_trunk: $file has no slew point $slew in $template"
        }
        lappend values [lindex $delays $at]
      }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  error "clock_trunk: no slow view of $master in SLOW_VIEW_LIBS"
}

# The group root (clktrunk_GROUP_*) above a register's clock pin, found by walking up the drivers.
proc clock_trunk_group_of {iterm} {
  set seen 0
  while {$seen < 200} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[dict exists $::clock_trunk_net_group [$net getName]]} {
      return [dict get $::clock_trunk_net_group [$net getName]]
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clktrunk_(south|north)_(root|\d+)$} $name -> group]} {
      dict set ::clock_trunk_net_group [$net getName] $group
      return $group
    }
    set iterm ""
    foreach it [[$driver getInst] getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] in {A CLK}} {
        set iterm $it
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# {group mean}: each group's mean late arrival over every eighth register.
proc clock_trunk_group_means {clock_name} {
  set ::clock_trunk_net_group [dict create]
  set sums [dict create]
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[incr index] % 8} {
      continue
    }
    set group [clock_trunk_group_of [sta::sta_to_db_pin $pin]]
    if {$group eq ""} {
      error "clock_trunk: [get_full_name $pin] hangs on no group root"
    }
    dict lappend sums $group [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Puts n buffers in series in front of the given load, beside it. Buffers in series add the same
# delay wherever they stand in a chain, so later rounds pad in front of the same load.
proc clock_trunk_pad {tag load n} {
  set block [ord::get_db_block]
  set master [clock_trunk_master $::env(CLOCK_TRUNK_PAD)]
  lassign [[$load getInst] getLocation] x y
  for {set i 0} {$i < $n} {incr i} {
    set net [$load getNet]
    set name "clktrunk_pad_${tag}_[incr ::clock_trunk_pads]"
    set inst [odb::dbInst_create $block $master $name]
    set output [clock_trunk_new_net "${name}_net"]
    $load disconnect
    $load connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    clock_trunk_place $inst $x $y
    set load [$inst findITerm A]
  }
}

proc clock_trunk_build {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [clock_trunk_port]
  set port_net [$port getNet]
  set pins [clock_trunk_block_pins NULL]
  if {![llength $pins]} {
    error "clock_trunk: no detached partition clock pin"
  }
  set ::clock_trunk_pads 0
  clock_trunk_keep 0
  set gridinfo $::clock_trunk_gridinfo
  set spread $::clock_trunk_spread

  # Heads of the chains: {end head_iterm}, with the partitions' pins named by their pin.
  set heads [dict create]
  foreach group {south north} {
    foreach name [list "clktrunk_${group}_0" "clktrunk_${group}_root"] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dict set heads $group [$inst findITerm A]
        break
      }
    }
  }
  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok px py
    set way [clock_trunk_way $gridinfo $spread $px $py $::env(CLOCK_TRUNK_REACH)]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [clock_trunk_chain "pin$index" $way $gridinfo $port_net] head last count length
    $iterm connect [[$last findITerm Y] getNet]
    lassign [clock_trunk_centre $gridinfo [lindex $way end]] cx cy
    set wire [expr {double(abs($cx - $px) + abs($cy - $py)) / $dbu}]
    puts [format "Clock trunk: %s fed by %d buffers over %.0f um, the last wire %.0f um" $name $count $length $wire]
    dict set heads $name [$head findITerm A]
    incr index
  }

  # Balance, in up to three rounds.
  set clock $::env(CLOCK_TRUNK_CLOCK)
  set pad_delay 0.0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set ends [clock_trunk_group_means $clock]
    dict for {group at} $ends {
      puts [format "Clock trunk: round %d, the %s registers at %.1f ps" $round $group $at]
    }
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $name] arrival_max_rise]
      set insertion [clock_trunk_insertion [[[$iterm getInst] getMaster] getName]]
      dict set ends $name [expr {$arrival + $insertion}]
      puts [format "Clock trunk: round %d, %s at %.1f ps, its own tree %.1f ps, its registers at %.1f ps" \
        $round $name $arrival $insertion [expr {$arrival + $insertion}]]
    }
    set target [tcl::mathfunc::max {*}[dict values $ends]]
    if {$pad_delay == 0.0} {
      # One pad in front of the earliest end measures a pad's delay.
      set first ""
      dict for {end at} $ends {
        if {$first eq "" || $at < [dict get $ends $first]} {
          set first $end
        }
      }
      set pin [sta::find_pin [[[dict get $heads $first] getInst] getName]/Y]
      set before [get_property $pin arrival_max_rise]
      clock_trunk_pad [string map {/ _} $first] [dict get $heads $first] 1
      estimate_parasitics -placement
      set pad_delay [expr {[get_property $pin arrival_max_rise] - $before}]
      if {$pad_delay <= 0.0} {
        error "clock_trunk: a pad added no delay"
      }
      dict set ends $first [expr {[dict get $ends $first] + $pad_delay}]
      puts [format "Clock trunk: a %s adds %.1f ps; the latest end at %.1f ps" $::env(CLOCK_TRUNK_PAD) $pad_delay $target]
    }
    set padded 0
    dict for {end at} $ends {
      set n [expr {int(floor(($target - $at) / $pad_delay + 0.5))}]
      if {$n > 0} {
        clock_trunk_pad [string map {/ _} $end] [dict get $heads $end] $n
        incr padded $n
      }
    }
    if {!$padded} {
      break
    }
  }

  clock_trunk_keep 1
  puts "Clock trunk: $::clock_trunk_pads pads in all"
}
