set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set input_odb [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$flow_dir/4_place.odb"}]
set output_odb [expr {[info exists ::env(SCAN_OUTPUT)] ? $::env(SCAN_OUTPUT) : "$flow_dir/4_scan.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file rootname $output_odb].chains"}]
set chain_count 8
set latch_cell sg13g2_dllrq_1
set tie_cell sg13g2_tiehi
set tie_pin L_HI

read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS AND GEOMETRY
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follows a clock net up through buffers, inverters and clock gates to the pad or clock mux that starts its
# tree. Returns the root and whether the net is inverted against it.
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set inverted 0
  set current $net
  while {1} {
    set source [driver $current]
    if {$source eq "NULL"} {
      set root [list [$current getName] $inverted]
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|buf|clkbuf|inv)_} $master -> kind]} {
      set pin [expr {$kind in {lgcp slgcp} ? "CLK" : "A"}]
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set current [[$inst findITerm $pin] getNet]
      continue
    }
    set root [list [$inst getName] $inverted]
    break
  }
  dict set ::clock_roots $name $root
  return $root
}
set clock_roots [dict create]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
foreach flop $flops {
  lassign [clock_root [[$flop findITerm CLK] getNet]] root inverted
  set tree($flop) $root
  set negative($flop) $inverted
}

# SYNCHRONIZERS
# Each synchronizer is kept whole and in stage order, so that a stage is always followed in its chain by
# the next stage and no chain can end on a first stage.
set next_stage [dict create]
set later_stage [dict create]
foreach flop $flops {
  if {![string match *sync* [$flop getName]]} {
    continue
  }
  set output [[$flop findITerm Q] getNet]
  foreach load [$output getITerms] {
    set receiver [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && $receiver ne $flop && [string match *sync* [$receiver getName]]
        && [$receiver findITerm SCD] ne "NULL"} {
      dict set next_stage $flop $receiver
      dict set later_stage $receiver 1
    }
  }
}

# ELEMENTS
# An element is a flop, or a whole synchronizer, and goes into one chain in one piece.
set elements {}
foreach flop $flops {
  if {[dict exists $later_stage $flop]} {
    continue
  }
  set members [list $flop]
  while {[dict exists $next_stage [lindex $members end]]} {
    lappend members [dict get $next_stage [lindex $members end]]
  }
  lassign [center $flop] x y
  lappend elements [list $members $x $y]
}
utl::info FLW 101 "[llength $flops] scan flops in [llength $elements] elements,\
  [dict size $later_stage] synchronizer stages kept behind their first stage"

# CHAIN ENDS
set starts {}
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set pad [$block findInst u_pad_smp_data_$k]
  if {$pad eq "NULL"} {
    utl::error FLW 102 "no pad u_pad_smp_data_$k"
  }
  set mux NULL
  foreach inst [$block getInsts] {
    if {[regexp "(^|/)u_scan_mux$k\$" [$inst getName]]} {
      set mux $inst
    }
  }
  if {$mux eq "NULL"} {
    utl::error FLW 103 "no instance u_scan_mux$k"
  }
  set scan_in($k) [[$pad findITerm p2c] getNet]
  set scan_out($k) $mux
  lappend starts [center $pad]
  lappend ends [center $mux]
}

# REGIONS
# The core is cut into eight bands of equal flop count from south to north. Band k takes chain k, whose
# input pad and output mux are the k-th from the south on the west and east edges.
set elements [lsort -integer -index 2 $elements]
set total [llength $flops]
set placed 0
foreach element $elements {
  set size [llength [lindex $element 0]]
  set band [expr {min($chain_count - 1, (2 * $placed + $size) * $chain_count / (2 * $total))}]
  lappend band_elements($band) $element
  incr placed $size
}

# Orders points along horizontal strips that run alternately east and west, starting in the strip nearest
# to the start point. The strip count is odd, so the path ends at the east edge, where the outputs are, and
# the strip height balances the climbs within a strip against the runs between strips.
proc serpentine {items start} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set strip [expr {sqrt(3.0 * ($high - $low) * $width / [llength $items])}]
  set strips [expr {max(1, 2 * int(($high - $low) / $strip / 2.0) + 1)}]
  set step [expr {double($high - $low) / $strips}]
  set from_top [expr {abs([lindex $start 1] - $high) < abs([lindex $start 1] - $low)}]
  for {set s 0} {$s < $strips} {incr s} {
    set rows($s) {}
  }
  foreach item $items {
    set s [expr {min($strips - 1, int(([lindex $item 2] - $low) / $step))}]
    if {$from_top} {
      set s [expr {$strips - 1 - $s}]
    }
    lappend rows($s) $item
  }
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set direction [expr {$s % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $rows($s)]
  }
  return $order
}

# Windowed 2-opt: reverses a stretch of the path wherever that shortens it, with both ends held.
proc shorten {items start end window} {
  set points [list $start {*}[lmap item $items {lrange $item 1 2}] $end]
  set last [llength $items]
  for {set pass 0} {$pass < 8} {incr pass} {
    set gained 0
    for {set i 0} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 2}]} {$j <= min($last, $i + $window)} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $b] + [distance $c $d] > [distance $a $c] + [distance $b $d]} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          set items [lreplace $items $i [expr {$j - 1}] {*}[lreverse [lrange $items $i [expr {$j - 1}]]]]
          incr gained
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $items
}

# Splits one clock tree's elements within a band into clusters of neighbours closer than the limit.
proc clusters {items limit} {
  set groups {}
  set open $items
  while {[llength $open]} {
    set group [list [lindex $open 0]]
    set open [lrange $open 1 end]
    for {set i 0} {$i < [llength $group]} {incr i} {
      set here [lrange [lindex $group $i] 1 2]
      set rest {}
      foreach item $open {
        if {[distance $here [lrange $item 1 2]] < $limit} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set open $rest
    }
    lappend groups $group
  }
  return $groups
}

# ORDER
# Flops of the core tree form the backbone of each chain. The link and SPI trees, which clk_core drives
# through the test clock muxes, join as whole clusters at the cheapest place, so that a chain changes tree
# as seldom as possible. A tree with negative-edge flops goes first, behind the input pad, with those flops
# in front of its rising-edge ones. A falling-to-rising shift path loses nothing, but a rising-to-falling one
# overwrites the rising-edge flop's captured bit before the next flop takes it.
set cluster_limit [expr {150 * $dbu}]
foreach flop $flops {
  incr tree_count($tree($flop),$negative($flop))
}
set core_key [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get tree_count]] 0]
for {set k 0} {$k < $chain_count} {incr k} {
  set start [lindex $starts $k]
  set end [lindex $ends $k]
  array unset groups
  foreach element $band_elements($k) {
    set first [lindex $element 0 0]
    lappend groups($tree($first),$negative($first)) $element
  }
  set head {}
  set head_point $start
  foreach key [lsort [array names groups]] {
    lassign [split $key ,] root inverted
    if {$inverted && $key ne $core_key} {
      set ordered [serpentine $groups($key) $start]
      if {[info exists groups($root,0)] && "$root,0" ne $core_key} {
        lappend ordered {*}[serpentine $groups($root,0) [lrange [lindex $ordered end] 1 2]]
        unset groups($root,0)
      }
      foreach element $ordered {
        lappend head {*}[lindex $element 0]
      }
      set head_point [lrange [lindex $ordered end] 1 2]
      unset groups($key)
    }
  }
  set items {}
  if {[info exists groups($core_key)]} {
    foreach element [shorten [serpentine $groups($core_key) $head_point] $head_point $end 40] {
      set point [lrange $element 1 2]
      lappend items [list [lindex $element 0] $point $point]
    }
  }
  foreach key [lsort [array names groups]] {
    if {$key eq $core_key} {
      continue
    }
    foreach group [clusters $groups($key) $cluster_limit] {
      set ordered [serpentine $group $start]
      set members [concat {*}[lmap element $ordered {lindex $element 0}]]
      set entry [lrange [lindex $ordered 0] 1 2]
      set exit [lrange [lindex $ordered end] 1 2]
      set best_cost {}
      for {set i 0} {$i <= [llength $items]} {incr i} {
        set before [expr {$i == 0 ? $head_point : [lindex $items [expr {$i - 1}] 2]}]
        set after [expr {$i == [llength $items] ? $end : [lindex $items $i 1]}]
        set base [distance $before $after]
        foreach reversed {0 1} {
          if {$reversed} {
            set cost [expr {[distance $before $exit] + [distance $entry $after] - $base}]
          } else {
            set cost [expr {[distance $before $entry] + [distance $exit $after] - $base}]
          }
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $i $reversed]
          }
        }
      }
      lassign $best position reversed
      # A reversed group takes its elements in reverse order, each element's members still in stage order.
      # Reversing the members themselves put a synchronizer's first stage behind its second in run E, and
      # then in front of a lock-up latch, which the crossings check rejects.
      if {$reversed} {
        set item [list [concat {*}[lreverse [lmap element $ordered {lindex $element 0}]]] $exit $entry]
      } else {
        set item [list $members $entry $exit]
      }
      set items [linsert $items $position $item]
    }
  }
  set chain($k) [concat $head {*}[lmap item $items {lindex $item 0}]]
}

# LOCK-UP LATCHES AND STITCHING
# A shift path between two rising-edge flops of different trees gets a latch that is open while the
# launching clock is low, which adds half a period of hold margin against the skew between the trees.
# Paths that change clock edge already have half a period both ways and get no latch.
set latch_master [$db findMaster $latch_cell]
set tie_master [$db findMaster $tie_cell]
set latches {}
set chain_report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net $scan_in($k)
  set previous NULL
  set previous_point [lindex $starts $k]
  set wire 0
  set chain_latches 0
  set negative_flops 0
  foreach flop $chain($k) {
    set point [center $flop]
    if {$previous ne "NULL" && $tree($previous) ne $tree($flop) && $negative($previous) == $negative($flop)} {
      set name scan_lockup${k}_[incr chain_latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set latched [odb::dbNet_create $block ${name}_q]
      [$tie findITerm $tie_pin] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latched
      foreach inst [list $latch $tie] {
        $inst setLocation {*}[lrange $previous_point 0 1]
        $inst setPlacementStatus PLACED
      }
      lappend latches $name
      set previous_net $latched
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set wire [expr {$wire + [distance $previous_point $point]}]
    incr negative_flops $negative($flop)
    set previous $flop
    set previous_point $point
    set previous_net [[$flop findITerm Q] getNet]
  }

  # Remove the tie that held the mux's scan input low, unless its net has other loads.
  set scan_pin [$scan_out($k) findITerm A1]
  set old_net [$scan_pin getNet]
  $scan_pin disconnect
  if {$old_net ne "NULL"} {
    set old_driver [driver $old_net]
    if {[llength [$old_net getITerms]] == 1 && $old_driver ne "NULL"
        && [string match *tielo* [[[$old_driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$old_driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $scan_pin connect $previous_net
  set wire [expr {$wire + [distance $previous_point [lindex $ends $k]]}]

  set length [llength $chain($k)]
  lappend chain_report [list $k $length [expr {$length - $negative_flops}] $chain_latches $wire]
  utl::info FLW 104 [format "chain %d: %d flops, %d shift cycles, %d lock-up latches, %.0f um from\
    [$scan_in($k) getName] to [$scan_out($k) getName], last flop [[lindex $chain($k) end] getName]" \
    $k $length [expr {$length - $negative_flops}] $chain_latches [expr {double($wire) / $dbu}]]
}

# BALANCE
set lengths [lmap row $chain_report {lindex $row 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 105 [format "chains of %d to %d flops (%.2f%% apart), %d lock-up latches" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] [llength $latches]]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHAIN LIST
# Read by the shift simulation. Shift cycles count rising-edge flops only, because a negative-edge flop at
# the head of a chain hands its bit to the next flop half a period after taking it.
set out [open $chain_file w]
puts $out "# generated by flow/scan_stitch.tcl from [file tail $input_odb]"
foreach row $chain_report {
  lassign $row k length cycles latch_count wire
  puts $out [format "chain %d in smp_data\[%d\] out [$scan_out($k) getName] flops %d cycles %d latches %d wire_um %.0f" \
    $k $k $length $cycles $latch_count [expr {double($wire) / $dbu}]]
}
for {set k 0} {$k < $chain_count} {incr k} {
  foreach flop $chain($k) {
    puts $out "$k [$flop getName]"
  }
}
close $out

write_db $output_odb
