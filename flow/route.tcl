source [file join [file dirname [info script]] stage.tcl]

load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

# UNLOADED BUFFERS
# The SPI clock tap at global route can leave the buffer that fed the SPI mux without a load (run H:
# clkbuf_leaf_20_clk_core_p2c_far0), and the router stops on an output pin that no guide reaches (DRT-0222).
# Buffers and inverters that drive nothing are removed, again until none is left.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 220 "$removed buffers and inverters without a load removed"

# FILL CELLS
# Only the plain fillers are used, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set route_arguments [list -output_drc $::env(FLOW_DIR)/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

save_stage 5_2_route_first.odb

# ANTENNAS
# Each repair puts diodes on the routed wires and routes again, at most three times. The fillers leave no room
# for a diode, so they come out for the repair and go back before the router runs.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $::env(FLOW_DIR)/5_2_route_antenna.rpt
save_stage 5_2_route.odb
