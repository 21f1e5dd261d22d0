# PINS UNDER u_map
# u_bank1's and u_bank2's north pins stand 11.88 um below u_map, where no row stands. Left to the
# placer, the top's cells on those pins went to the nearest rows, at u_map's two ends, and their wires
# ran along the channel below u_map on the horizontal layers: three quarters of the top's global-route
# overflow lay there, and repair put 24 buffers on one net from u_map to u_bank1, alternately above
# u_map and at its end (runs/15). u_map blocks M1 to M6 only, so a wire can drop over it on M7.
#
# Before global placement this script
# - keeps a net whose pins are all partition pins within 20 um of u_map's ends free of the top's
#   buffers (dont_touch): such a net runs across the 11.88 um channel, and a buffer could only stand
#   70 um away;
# - places the top's cells on the pins under u_map in the rows just above u_map, each over its pin in
#   the order of the pins, and holds them there while global placement puts their logic round them;
# - keeps a net from one such cell to one such pin free of buffers, so that it drops straight over
#   u_map on M7.
# The post-placement hook (place_post_top.tcl) lets detailed placement legalize the held cells.

proc under_map_setup {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set banks {}
  set map ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "spm_bank"} {
      lappend banks $inst
    } elseif {$master eq "spm_map"} {
      set map $inst
    }
  }
  if {$map eq "" || [llength $banks] != 4} {
    error "under_map: expected u_map and four banks, found '$map' and [llength $banks]"
  }
  set map_box [$map getBBox]
  set reach [expr {20 * $dbu}]

  # The pins under u_map: bank pins on the bank's north edge within u_map's width.
  set pins {}
  foreach bank $banks {
    set top [[$bank getBBox] yMax]
    foreach iterm [$bank getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok || $y < $top - $dbu} {
        continue
      }
      if {$x >= [$map_box xMin] && $x <= [$map_box xMax]} {
        lappend pins [list $iterm $x]
      }
    }
  }

  set partition_nets 0
  set direct_nets 0
  array set targets {}
  foreach entry $pins {
    lassign $entry iterm x
    set net [$iterm getNet]
    set cells {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
    set ports [llength [$net getBTerms]]
    if {[llength $cells] == 0 && $ports == 0} {
      # A net that reaches a bank beyond u_map's ends, such as a broadcast to all four banks, is left
      # to repair.
      set near 1
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] ok px py
        if {!$ok || $px < [$map_box xMin] - $reach || $px > [$map_box xMax] + $reach} {
          set near 0
        }
      }
      if {$near && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr partition_nets
      }
      continue
    }
    foreach inst $cells {
      lappend targets([$inst getName]) $x
    }
    if {[llength $cells] == 1 && $ports == 0 && [llength [$net getITerms]] == 2} {
      $net setDoNotTouch 1
      incr direct_nets
    }
  }
  puts [format "Under u_map: %d bank pins, %d partition nets and %d direct nets kept free of buffers" \
    [llength $pins] $partition_nets $direct_nets]

  # Each cell's target is the mean of its pins' x, in the rows from u_map's top edge upward.
  set cells {}
  foreach name [array names targets] {
    set inst [$block findInst $name]
    if {[$inst isFixed]} {
      continue
    }
    set sum 0.0
    foreach x $targets($name) {
      set sum [expr {$sum + $x}]
    }
    lappend cells [list $inst [expr {$sum / [llength $targets($name)]}]]
  }
  set cells [lsort -real -index 1 $cells]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$map_box yMax] && [$box xMin] < [$map_box xMin] && [$box xMax] > [$map_box xMax]} {
      lappend rows [list $row [$box yMin]]
    }
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 39]
  if {[llength $rows] == 0} {
    error "under_map: no row above u_map"
  }
  set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
  set cursors {}
  foreach entry $rows {
    lappend cursors [[[lindex $entry 0] getBBox] xMin]
  }

  # Greedy packing: each cell goes to the row where it lands nearest its target, a row's height
  # counting as much as a site's width of sideways displacement.
  set moved 0
  set worst 0
  foreach entry $cells {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set want [expr {round($target - $width / 2.0)}]
    set best -1
    set best_cost 0
    set best_x 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex [lindex $rows $index] 0]
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set x [expr {max([lindex $cursors $index], $want)}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
      set cost [expr {abs($x - $want) + $index * $row_height / 4.0}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    set row [lindex [lindex $rows $best] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst under_map 1
    lset cursors $best [expr {$best_x + $width}]
    set worst [expr {max($worst, abs($best_x - $want))}]
    incr moved
  }
  puts [format "Under u_map: %d cells held above u_map, up to %.2f um from their pins' x" \
    $moved [expr {double($worst) / $dbu}]]
}

# Lets detailed placement legalize the cells held above u_map.
proc under_map_release {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst under_map] ne "NULL"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "Under u_map: $released cells released to detailed placement"
}
