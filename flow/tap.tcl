source [file join [file dirname [info script]] stage.tcl]

load_stage 5_cts.odb
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

# GLOBAL ROUTE
# This session only measures the tree on routed wires and moves the SPI mux's input. The global-route stage
# routes again in a session of its own: in one session, the repair after a second global route stopped with
# EST-0104 (inconsistent parasitics state), and so did an estimate after an incremental one.
set congestion $::env(FLOW_DIR)/5_1_tap_congestion.rpt
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion

# SPI CLOCK TAP
# In shift the SPI flops take clk_core behind the SPI clock mux. The tree stage chose the mux's clk_core input
# on placement estimates, and on run A's final database that input hung on the first buffer after the pad: the
# SPI registers arrived at 1.59 ns, and the falling-edge miso register 3.01 ns after its edge, against a median
# of 2.92 ns for the core registers, so the port skew in shift was 1.260 ns against 1.2. With the routed wires
# estimated, the input moves to the clk_core tree net whose arrival puts the middle of the SPI registers' span
# on the median of the core registers. Candidates are nets of the core tree with room under the fanout limit;
# of those within 0.1 ns of the wanted arrival, the one nearest the mux is taken.
set block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
# Nets below a net through buffers and inverters, and the register clock pins that they reach, through clock
# gates too. Nets behind a gate are not listed, since a tap there would stop when the gate closes.
proc tree_below {net nets_name sinks_name {gated 0}} {
  upvar $nets_name nets $sinks_name sinks
  if {!$gated} {
    lappend nets $net
  }
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst] || [regexp {^sg13g2_s?lgcp_} $master]} {
      set below [expr {$gated || ![is_repeater $inst]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          tree_below [$iterm getNet] nets sinks $below
        }
      }
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      lappend sinks $load
    }
  }
}
proc edge_arrival {iterm half} {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  return [expr {$arrival > $half ? $arrival - $half : $arrival}]
}
proc spi_span {mux half} {
  set nets {}
  set sinks {}
  tree_below [[$mux findITerm X] getNet] nets sinks
  set arrivals {}
  foreach sink $sinks {
    lappend arrivals [edge_arrival $sink $half]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

read_mode $::env(FLOW_ROOT)/constraints/shift.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set spi_mux [$block findInst u_core/u_clk_rst.u_spi_clock_mux.u_cell]
set spi_input [$spi_mux findITerm A1]
lassign [spi_span $spi_mux $half] spi_min spi_max spi_count
set core_nets {}
set core_sinks {}
tree_below [$block findNet clk_core_p2c] core_nets core_sinks
set core_arrivals {}
foreach sink $core_sinks {
  lappend core_arrivals [edge_arrival $sink $half]
}
set core_arrivals [lsort -real $core_arrivals]
set core_median [lindex $core_arrivals [expr {[llength $core_arrivals] / 2}]]
set now [get_property [get_pins [$spi_input getName]] arrival_max_rise]
set want [expr {$now + $core_median - ($spi_min + $spi_max) / 2.0}]
lassign [$spi_mux getLocation] mux_x mux_y
set best {}
foreach net $core_nets {
  set loads [net_loads $net]
  set driver [net_driver $net]
  if {$loads eq "" || [llength $loads] >= 8 || $driver eq "NULL" || $net eq [$spi_input getNet]} {
    continue
  }
  set arrival [get_property [get_pins [[lindex $loads 0] getName]] arrival_max_rise]
  set miss [expr {abs($arrival - $want)}]
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  set key [expr {$miss <= 0.1 ? $distance : 1e12 + $miss}]
  if {$best eq "" || $key < [lindex $best 0]} {
    set best [list $key $net $arrival]
  }
}
utl::info FLW 206 [format \
  "SPI registers %d at %.3f to %.3f ns, core median %.3f ns, mux input at %.3f ns wants %.3f ns" \
  $spi_count $spi_min $spi_max $core_median $now $want]
if {$best ne ""} {
  $spi_input disconnect
  $spi_input connect [lindex $best 1]
  global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing
  lassign [spi_span $spi_mux $half] spi_min spi_max spi_count
  utl::info FLW 207 [format "SPI clock mux input on %s (%.3f ns): SPI registers at %.3f to %.3f ns" \
    [[lindex $best 1] getName] [lindex $best 2] $spi_min $spi_max]
}

save_stage 5_1_tap.odb
