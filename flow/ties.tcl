source [file join [file dirname [info script]] outline.tcl]

set tie_fanout 8            ;# the kit's default_max_fanout
set tie_reach 60.0          ;# um, Manhattan, tie output to load pin
set tie_group_reach 40.0    ;# um, leaves room for the legalizer's move
set tie_settled_reach 50.0  ;# um, a pin beyond it is grouped again before a later legalization

proc tie_cells {} {
  return [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc tie_loads {tie port} {
  set output [$tie findITerm $port]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lsearch -all -inline -not [$net getITerms] $output]
}

# A tie for a macro pin can only stand outside the macro's halo, so the pin is grouped from the nearest point
# on the halo's edge. Grouping from the pin itself left A_BIST_BM ties 70 um from their pins after legalization.
proc tie_site {iterm} {
  lassign [pin_point $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo}]
  set y_low [expr {[$box yMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  set sides [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
    [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# Centre of the sites' bounding box and its largest distance to the pins
proc group_centre {sites pins} {
  set xs [lmap site $sites {lindex $site 0}]
  set ys [lmap site $sites {lindex $site 1}]
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set reach 0
  foreach pin $pins {
    set reach [expr {max($reach, [pin_distance $centre $pin])}]
  }
  return [list $centre $reach]
}

# A placed tie that drives 2 to 8 pins keeps those within the settled reach. Its other pins and those of
# every other tie are free: each joins the nearest kept tie with room within the given group reach, and the
# rest are grouped from seeds taken west to east, each group taking the nearest free pins while its centre
# stays within the group reach of all of them. The free tie that already drives most of a group keeps it and
# moves to the centre, and free ties left without pins are removed. The caller legalizes.
proc share_ties {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group_reach [expr {round($reach * $dbu)}]
  set settled_reach [expr {round($::tie_settled_reach * $dbu)}]
  foreach {cell port} [tie_cells] {
    set master [[ord::get_db] findMaster $cell]

    # SETTLED AND FREE TIES
    set settled {}
    set free_ties {}
    set loads {}
    array unset driven
    array unset kept
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set output [$inst findITerm $port]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        continue
      }
      set pins [tie_loads $inst $port]
      set tie_point [pin_point $output]
      set free $pins
      if {[$inst isPlaced] && [llength $pins] >= 2 && [llength $pins] <= $::tie_fanout} {
        set free {}
        foreach pin $pins {
          if {[pin_distance $tie_point [pin_point $pin]] > $settled_reach} {
            lappend free $pin
          }
        }
      }
      if {[llength $free] < [llength $pins]} {
        lappend settled [list $inst [expr {[llength $pins] - [llength $free]}] {*}$tie_point]
        set kept($inst) 1
      } else {
        lappend free_ties $inst
        set driven($inst) [llength $pins]
      }
      foreach pin $free {
        lappend loads [list $pin [pin_point $pin] [tie_site $pin] $inst]
      }
    }
    set free_pins [llength $loads]

    # JOINING SETTLED TIES
    array unset nearby
    array unset room
    set index 0
    foreach entry $settled {
      lassign $entry tie count x y
      lappend nearby([expr {$x / $group_reach}],[expr {$y / $group_reach}]) $index
      set room($index) [expr {$::tie_fanout - $count}]
      incr index
    }
    set joined 0
    set rest {}
    foreach load $loads {
      lassign $load pin point
      set column [expr {[lindex $point 0] / $group_reach}]
      set row [expr {[lindex $point 1] / $group_reach}]
      set best {}
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key [expr {$column + $i}],[expr {$row + $j}]
          if {![info exists nearby($key)]} {
            continue
          }
          foreach index $nearby($key) {
            set distance [pin_distance [lrange [lindex $settled $index] 2 3] $point]
            if {$room($index) > 0 && $distance <= $group_reach && ($best eq "" || $distance < [lindex $best 1])} {
              set best [list $index $distance]
            }
          }
        }
      }
      if {$best eq ""} {
        lappend rest $load
        continue
      }
      set index [lindex $best 0]
      set tie [lindex $settled $index 0]
      $pin disconnect
      $pin connect [[$tie findITerm $port] getNet]
      incr room($index) -1
      incr joined
    }
    set loads $rest

    # GROUPS
    array unset bucket
    set order {}
    set index 0
    foreach load $loads {
      lassign [lindex $load 2] x y
      lappend bucket([expr {$x / $group_reach}],[expr {$y / $group_reach}]) $index
      lappend order [list $index $x $y]
      incr index
    }
    array unset taken
    set groups {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
      lassign $entry seed seed_x seed_y
      if {[info exists taken($seed)]} {
        continue
      }
      set taken($seed) 1
      set members [list $seed]
      set sites [list [list $seed_x $seed_y]]
      set pins [list [lindex $loads $seed 1]]
      set column [expr {$seed_x / $group_reach}]
      set row [expr {$seed_y / $group_reach}]
      set near {}
      for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
          set key [expr {$column + $i}],[expr {$row + $j}]
          if {![info exists bucket($key)]} {
            continue
          }
          foreach index $bucket($key) {
            if {![info exists taken($index)]} {
              lappend near [list $index [pin_distance [lindex $loads $index 2] [list $seed_x $seed_y]]]
            }
          }
        }
      }
      foreach candidate [lsort -integer -index 1 $near] {
        if {[llength $members] == $::tie_fanout} {
          break
        }
        set index [lindex $candidate 0]
        set grown_sites [concat $sites [list [lindex $loads $index 2]]]
        set grown_pins [concat $pins [list [lindex $loads $index 1]]]
        if {[lindex [group_centre $grown_sites $grown_pins] 1] <= $group_reach} {
          set sites $grown_sites
          set pins $grown_pins
          lappend members $index
          set taken($index) 1
        }
      }
      lappend groups [list $members [lindex [group_centre $sites $pins] 0]]
    }

    # ONE TIE A GROUP
    set moved 0
    set created 0
    foreach group $groups {
      lassign $group members centre
      array unset votes
      foreach index $members {
        incr votes([lindex $loads $index 3])
      }
      set keeper NULL
      # Equal votes go by name, because the handles' order changes from run to run.
      set candidates [lmap tie [array names votes] {list $tie [$tie getName] $votes($tie)}]
      foreach candidate [lsort -integer -index 2 -decreasing [lsort -index 1 $candidates]] {
        set tie [lindex $candidate 0]
        if {![info exists kept($tie)]} {
          set keeper $tie
          break
        }
      }
      if {$keeper eq "NULL"} {
        foreach tie $free_ties {
          if {![info exists kept($tie)]} {
            set keeper $tie
            break
          }
        }
      }
      if {$keeper eq "NULL"} {
        set suffix 1
        while {[$block findInst tie_shared_$suffix] ne "NULL"} {
          incr suffix
        }
        set keeper [odb::dbInst_create $block $master tie_shared_$suffix]
        incr created
        set driven($keeper) 0
      }
      set kept($keeper) 1
      set output [$keeper findITerm $port]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$keeper getName]_net]
        $output connect $net
      }

      # A tie that already drives exactly its group stays where it is.
      if {[info exists votes($keeper)] && $votes($keeper) == [llength $members]
          && $driven($keeper) == [llength $members] && [$keeper isPlaced]} {
        set tie_point [pin_point $output]
        set farthest 0
        foreach index $members {
          set farthest [expr {max($farthest, [pin_distance $tie_point [lindex $loads $index 1]])}]
        }
        if {$farthest <= $settled_reach} {
          continue
        }
      }
      foreach index $members {
        set pin [lindex $loads $index 0]
        if {[$pin getNet] ne $net} {
          $pin disconnect
          $pin connect $net
        }
      }
      lassign $centre x y
      $keeper setPlacementStatus PLACED
      $keeper setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
    }

    # SPARE TIES
    set removed 0
    foreach tie $free_ties {
      if {[info exists kept($tie)]} {
        continue
      }
      set net [[$tie findITerm $port] getNet]
      odb::dbInst_destroy $tie
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    utl::info FLW 400 "$cell: [llength $settled] ties kept, $free_pins free pins, $joined joined a kept tie,\
      [llength $groups] groups ($moved ties placed at their pins, $created added), $removed ties removed"
  }
}

# Largest distance from a tie to one of its pins, in um
proc tie_farthest {} {
  set block [ord::get_db_block]
  set farthest 0
  foreach {cell port} [tie_cells] {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set tie_point [pin_point [$inst findITerm $port]]
      foreach load [tie_loads $inst $port] {
        set farthest [expr {max($farthest, [pin_distance $tie_point [pin_point $load]])}]
      }
    }
  }
  return [expr {double($farthest) / [$block getDbUnitsPerMicron]}]
}

# Groups the pins that legalization left beyond the settled reach and legalizes their new ties, again while
# pins remain beyond it. Where a full macro band sends a tie back to the same far site every round, the tie
# trades places with the nearest movable cell of its width to its pins.
proc settle_ties {reach rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    share_ties $reach
    detailed_placement
    set farthest [tie_farthest]
    utl::info FLW 404 [format "tie round %d: largest distance %.1f um" $round $farthest]
    if {$farthest <= $::tie_settled_reach} {
      return
    }
  }
  swap_far_ties
}

proc swap_far_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set settled [expr {round($::tie_settled_reach * $dbu)}]
  set search [expr {round($::tie_group_reach * $dbu)}]
  set swapped 0
  foreach {cell port} [tie_cells] {
    set master [[ord::get_db] findMaster $cell]
    foreach tie [$block getInsts] {
      if {[$tie getMaster] ne $master} {
        continue
      }
      set pins [tie_loads $tie $port]
      set tie_point [pin_point [$tie findITerm $port]]
      set far 0
      foreach pin $pins {
        set far [expr {max($far, [pin_distance $tie_point [pin_point $pin]])}]
      }
      if {$far <= $settled} {
        continue
      }

      # Nearest movable cell of the same width, not a tie and not on a clock net, that leaves every pin within
      # the settled reach
      set sites [lmap pin $pins {tie_site $pin}]
      lassign [group_centre $sites [lmap pin $pins {pin_point $pin}]] centre
      set best {}
      foreach inst [$block getInsts] {
        set other [$inst getMaster]
        if {[$other getWidth] != [$master getWidth] || [$inst getPlacementStatus] ne "PLACED"
            || [regexp {^sg13g2_tie} [$other getName]] || ![$other isCore]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [pin_distance $centre [list $x $y]]
        if {$distance > $search || ($best ne "" && $distance >= [lindex $best 0])} {
          continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        set reach 0
        foreach pin $pins {
          set reach [expr {max($reach, [pin_distance [list $x $y] [pin_point $pin]])}]
        }
        if {!$clocked && $reach <= $settled} {
          set best [list $distance $inst]
        }
      }
      if {$best eq ""} {
        continue
      }
      set other [lindex $best 1]
      lassign [$tie getLocation] tie_x tie_y
      set tie_orient [$tie getOrient]
      lassign [$other getLocation] x y
      set orient [$other getOrient]
      # setOrient keeps the origin and moves the box, so the orientation is set first.
      $tie setOrient $orient
      $tie setLocation $x $y
      $other setOrient $tie_orient
      $other setLocation $tie_x $tie_y
      incr swapped
    }
  }
  utl::info FLW 405 [format "%d ties traded places with a cell of their width, largest distance now %.1f um" \
    $swapped [tie_farthest]]
}

proc set_tie_status {status} {
  foreach {cell port} [tie_cells] {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getMaster] eq $master} {
        $inst setPlacementStatus $status
      }
    }
  }
}

# Counts the ties and stops the stage on a tie over the fanout limit or a pin beyond the reach. Returns the
# summary line for the stage's report.
proc check_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set pins 0
  set widest {0 none}
  set farthest {0 none none}
  foreach {cell port} [tie_cells] {
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      incr count
      set loads [tie_loads $inst $port]
      incr pins [llength $loads]
      if {[llength $loads] > [lindex $widest 0]} {
        set widest [list [llength $loads] [$inst getName]]
      }
      set tie_point [pin_point [$inst findITerm $port]]
      foreach load $loads {
        set distance [expr {double([pin_distance $tie_point [pin_point $load]]) / $dbu}]
        if {$distance > [lindex $farthest 0]} {
          set farthest [list $distance [$inst getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
    lappend counts "$count $cell"
  }
  set ties [expr [join [lmap entry $counts {lindex $entry 0}] +]]
  set summary [format "ties: %d (%s) for %d pins, largest fanout %d (%s), largest distance %.1f um (%s to %s)" \
    $ties [join $counts ", "] $pins {*}$widest {*}$farthest]
  utl::info FLW 401 $summary
  if {[lindex $widest 0] > $::tie_fanout} {
    utl::error FLW 402 "tie [lindex $widest 1] drives [lindex $widest 0] pins, over the limit of $::tie_fanout"
  }
  if {[lindex $farthest 0] > $::tie_reach} {
    utl::error FLW 403 [format "tie %s is %.1f um from %s, beyond the limit of %.1f um" \
      [lindex $farthest 1] [lindex $farthest 0] [lindex $farthest 2] $::tie_reach]
  }
  return $summary
}
