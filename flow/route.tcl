source [file join [file dirname [info script]] stage.tcl]

load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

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
