source [file join [file dirname [info script]] stage.tcl]

load_stage 5_1_tap.odb
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

# GLOBAL ROUTE
set congestion $::env(FLOW_DIR)/5_1_grt_congestion.rpt
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion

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
