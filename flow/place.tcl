source [file join [file dirname [info script]] stage.tcl]

load_stage 4_1_global_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# ELECTRICAL REPAIR
# Slew and capacitance keep the same 20% margin as at global route, because the routed wires come out longer
# than the placement estimate and the repair there has little room left in the macro bands.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Setup is repaired in the functional mode as written. With the test pins released, clk_core reaches the SPI
# flops through the clock muxes and the SPI budgets fail by 37 ns. The margin covers part of what the clock
# tree and the routed wires will take from the placement estimate. Rebuffering is left out, because it built
# chains of 14 to 26 minimum buffers on the worst paths, and legalizing them cost up to 0.5 ns.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/4_place_timing.rpt
report_tns -max -digits 3 > $reports
report_worst_slack -max -digits 3 >> $reports
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 >> $reports
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 -digits 3 >> $reports

# SRAM read paths, from each macro's A_DOUT to the wrapper's capture register
set read_pins {}
foreach inst [macro_insts] {
  lappend read_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
report_checks -path_delay max -corner slow -from $read_pins -group_path_count 9 -format end -digits 3 >> $reports
report_checks -path_delay max -corner slow -from $read_pins -digits 3 >> $reports
report_design_area >> $reports
save_stage 4_place.odb
