source [file join [file dirname [info script]] stage.tcl]

load_stage 5_cts.odb
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

# GLOBAL ROUTE
set congestion $::env(FLOW_DIR)/5_1_grt_congestion.rpt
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
# The moved input is routed by a second global route of the whole design, which takes about a minute. Routed
# incrementally, the next estimate after the mode change stopped with EST-0104 (inconsistent parasitics state).
if {$best ne ""} {
  $spi_input disconnect
  $spi_input connect [lindex $best 1]
  global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing
  lassign [spi_span $spi_mux $half] spi_min spi_max spi_count
  utl::info FLW 207 [format "SPI clock mux input on %s (%.3f ns): SPI registers at %.3f to %.3f ns" \
    [[lindex $best 1] getName] [lindex $best 2] $spi_min $spi_max]
}
read_mode $::env(FLOW_SDC)

# REPAIR ON ROUTED WIRES
# Some routed nets are far longer than their placement estimate, and a nor2_1 then drives 0.25 pF with a 3 ns
# slew, still inside the kit's limit. The repair is therefore held to a 1 ns slew, which buffers those nets.
# The limit is the flow's own and stays out of the constraints. Sign-off's extraction read 16% more load than
# the router's estimate on the SRAM capture registers, so slew and capacitance keep a 20% margin. Slew and
# capacitance are mended first, then setup and hold, each followed by legalization and a reroute of the nets
# that it moved.
# The test pins are released for this repair, as at placement: under their case analysis the resizer left the
# net from the test_mode pad to the link clock mux select on a buf_1 at 1.5 mm, and run A's sign-off read a
# 2.687 ns slew there against 2.507.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

read_mode $::env(FLOW_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Scan shift hold, with the shift constraints and their case analysis
read_mode $::env(FLOW_ROOT)/constraints/shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
read_mode $::env(FLOW_SDC)

# ANTENNAS
# The macros' LEF gives antenna areas for their pins, so the router's own check covers the nets into them.
# The repair legalizes its diodes and reroutes their nets itself.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(FLOW_DIR)/5_1_grt_antenna.rpt
check_placement -verbose
global_connect
save_stage 5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set reports $::env(FLOW_DIR)/5_1_grt_timing.rpt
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
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 -digits 3 >> $reports
report_modes $reports

# SRAM read paths
set read_pins {}
foreach inst [macro_insts] {
  lappend read_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
report_checks -path_delay max -corner slow -from $read_pins -group_path_count 9 -format end -digits 3 >> $reports
report_design_area >> $reports
