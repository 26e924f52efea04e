source [file join [file dirname [info script]] stage.tcl]

load_stage 4_scan.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced only coarsely against the registers, and the
# read path cannot take a late macro clock. The macro pins leave the net here and are fed after the tree.
foreach macro [macro_insts] {
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] disconnect
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so a leaf takes at most 8 sinks. Buffers stand 200 um
# apart, because a longer tree loses more to the 5% derates. The builder balances the gated trees against the
# ungated registers with delay buffers of its own. The tree gets no non-default rule, because repair after the
# tree can stop with ODB-0445 when it has one.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NET FANOUT
# The builder can drive 16 leaf buffers from one root buffer in a gated tree. Such a net is split by position
# into groups of at most 8 loads, each behind a buffer of its own.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match clkbuf_* [$inst getName]]}]
}

set split_count 0
foreach net [$block getNets] {
  set loads [net_loads $net]
  if {[llength $loads] <= 8 || ![is_clock_buffer [net_driver $net]]} {
    continue
  }
  set sorted {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend sorted [list $x $y $load]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[[net_driver $net] getName]_split$group"
    set buffer [odb::dbInst_create $block $clock_buffer_master $name]
    set branch [odb::dbNet_create $block clknet_$name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y load
      $load disconnect
      $load connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
utl::info FLW 202 "$split_count clock buffers added to split nets of more than 8 loads"
estimate_parasitics -placement

# LONG CLOCK LEAVES
# The builder can give one leaf buffer registers that lie far apart: in solver lane 1 a leaf buffer at y 1659 um
# fed a register at y 1811 um and three at y 2442 um, and the far clock pins read 268 ps of slew at the typical
# corner, where the specification allows 150 ps. On run A's final database the clock pins over 150 ps were 286
# to 800 um from their buffer, and those at 125 um or less were under it. Each clock buffer's register and clock
# gate loads more than 150 um from it are grouped by position, and each group gets a buffer of the same cell at
# its centre. The new buffer is fed from the leaf buffer's own input where that net has room under the fanout
# limit of 8, so that the group keeps its depth in the tree, and from the leaf net otherwise.
set far_limit [expr {150 * $dbu}]
proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set far_buffers 0
set far_loads 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {![is_clock_buffer $driver]} {
    continue
  }
  set origin [inst_centre $driver]
  set far {}
  foreach load [net_loads $net] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      continue
    }
    if {[manhattan $origin [inst_centre [$load getInst]]] > $far_limit} {
      lappend far $load
    }
  }
  if {$far eq ""} {
    continue
  }
  # Groups: each takes the loads within the limit of its first load, at most 8.
  set groups {}
  while {[llength $far] > 0} {
    set seed [inst_centre [[lindex $far 0] getInst]]
    set group {}
    set rest {}
    foreach load $far {
      if {[llength $group] < 8 && [manhattan $seed [inst_centre [$load getInst]]] <= $far_limit} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set far $rest
  }
  set parent [[$driver findITerm A] getNet]
  set index 0
  foreach group $groups {
    set feed $net
    if {$parent ne "NULL" && [llength [net_loads $parent]] < 8} {
      set feed $parent
    }
    set name "[$driver getName]_far$index"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block clknet_$name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [inst_centre [$load getInst]] x y
      $load disconnect
      $load connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
    incr far_loads [llength $group]
    incr index
  }
}
utl::info FLW 205 "$far_buffers clock buffers added for $far_loads loads more than 150 um from their clock buffer"
estimate_parasitics -placement

# MACRO CLOCK FEED
# Each macro gets its own buffer at its clock pin, fed two tree levels above its earliest capture register,
# so the macro is clocked about one buffer ahead of its read data's capture. The address and write-data
# paths into the macro pay for this and have several nanoseconds to spare.
proc clock_parent {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    return [[$driver findITerm A] getNet]
  }
  return NULL
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Arrivals read before the first timing update crash the timer, so one is forced here.
report_worst_slack -max -digits 3

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set macro_buffers {}
foreach macro [macro_insts] {
  set role [macro_role $macro]
  set earliest {}
  foreach pin [$macro getITerms] {
    if {![string match {A_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {[$load getInst] eq $macro || $clock_pin eq "NULL"} {
        continue
      }
      set arrival [clock_arrival $clock_pin]
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $clock_pin]
      }
    }
  }
  set tap [[lindex $earliest 1] getNet]
  set levels 0
  while {$levels < 2 || [llength [$tap getITerms]] > 8} {
    set parent [clock_parent $tap]
    if {$parent eq "NULL"} {
      break
    }
    set tap $parent
    incr levels
  }
  set buffer [odb::dbInst_create $block $buffer_master ${role}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${role}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $clock_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $clock_net
  }
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}]
  set y [expr {[[$macro getBBox] yMax] + round($macro_halo * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $macro $role [lindex $earliest 1] $levels]
  utl::info FLW 200 [format "%s clock taken from %s, %d levels above its earliest capture register (%.3f ns)" \
    $role [$tap getName] $levels [lindex $earliest 0]]
}
estimate_parasitics -placement

# A macro that still arrives after its earliest capture register is moved one level further up.
foreach entry $macro_buffers {
  lassign $entry macro role capture levels
  set buffer [$block findInst ${role}_clock_buffer]
  set input [$buffer findITerm A]
  if {[clock_arrival [$macro findITerm A_CLK]] > [clock_arrival $capture]} {
    set parent [clock_parent [$input getNet]]
    if {$parent ne "NULL"} {
      $input disconnect
      $input connect $parent
      utl::info FLW 201 "$role clock buffer moved to [$parent getName]"
    }
  }
}
estimate_parasitics -placement

# TEST CLOCK TAPS
# In shift the link and SPI trees hang behind their clock muxes, and the builder feeds each mux from a leaf of
# the clk_core tree, so those flops were clocked 1.0 to 1.5 ns after the core registers. Each mux's clk_core
# input is moved up the core tree to the net whose arrival, plus the mux and its own tree, meets the median
# arrival of the ungated core registers. The shift constraints are read for this, so that only clk_core passes
# the muxes.
read_mode $::env(FLOW_ROOT)/constraints/shift.sdc
report_worst_slack -max -digits 3

proc median_arrival {net_pattern} {
  set arrivals {}
  foreach net [$::block getNets] {
    if {![string match $net_pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [clock_arrival $iterm]
      }
    }
  }
  if {$arrivals eq ""} {
    utl::error FLW 204 "no registers on nets $net_pattern"
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

set core_median [median_arrival clknet_leaf_*clk_core_p2c]
foreach {mux tree} {u_link_clock_mux link_clk u_spi_clock_mux spi_clk} {
  set cell [$block findInst u_core/u_clk_rst.$mux.u_cell]
  set input [$cell findITerm A1]
  set behind [expr {[median_arrival clknet_*$tree*] - [clock_arrival $input]}]
  set target [expr {$core_median - $behind}]
  set tap [$input getNet]
  while {[clock_arrival $input] > $target} {
    set parent [clock_parent $tap]
    if {$parent eq "NULL"} {
      break
    }
    set tap $parent
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
  }
  utl::info FLW 203 [format "%s clk_core input on %s, %.3f ns, %.3f ns to its registers, core registers at %.3f ns" \
    $mux [$tap getName] [clock_arrival $input] $behind $core_median]
}
read_mode $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
detailed_placement
save_stage 5_cts_tree.odb

# TIMING REPAIR
# The constraints are read again so that port budgets follow the built tree and the test pins are held low
# again for the functional repair.
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# SRAM inputs need up to 1.4 ns of hold at the slow corner. The margin covers part of what the routed wires
# take from the placement estimate. The hold buffers and their legalization cost some setup, which a short
# second pass takes back.
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -skip_buffering
detailed_placement

# SCAN SHIFT HOLD
# In shift the link and SPI flops take clk_core behind their clock muxes, so their trees meet the core tree with
# a skew that the functional repair never sees. Hold is repaired again with the shift constraints and their case
# analysis.
read_mode $::env(FLOW_ROOT)/constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement
check_placement -verbose
global_connect
save_stage 5_cts.odb

# REPORTS
read_mode $::env(FLOW_SDC)
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/5_cts_timing.rpt
report_tns -max -digits 3 > $reports
report_tns -min -digits 3 >> $reports
report_worst_slack -max -digits 3 >> $reports
report_worst_slack -min -digits 3 >> $reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 3 >> $reports
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3 >> $reports
}
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $reports
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap fanout} >> $reports
report_clock_skew -setup -digits 3 >> $reports
report_clock_skew -hold -digits 3 >> $reports
report_clock_latency -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 -digits 3 >> $reports
report_modes $reports

# Macro clock against its capture registers
set out [open $reports a]
foreach entry $macro_buffers {
  lassign $entry macro role capture levels
  set pin [get_pins [[$macro findITerm A_CLK] getName]]
  set captured [get_pins [$capture getName]]
  puts $out [format "%-8s macro clock %.3f / %.3f ns, earliest capture %.3f / %.3f ns (max / min)" $role \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $captured arrival_max_rise] [get_property $captured arrival_min_rise]]
}
close $out

# SRAM read paths, from each macro's A_DOUT to the wrapper's capture register
set read_pins {}
foreach inst [macro_insts] {
  lappend read_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
report_checks -path_delay max -corner slow -from $read_pins -group_path_count 9 -format end -digits 3 >> $reports
report_checks -path_delay max -corner slow -from $read_pins -format full_clock_expanded -digits 3 >> $reports
report_design_area >> $reports
