set views $::env(FLOW_DIR)/handoff
set design $::env(DESIGN_NAME)
set mode $::env(READ_MODE)

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# CONSTRAINTS
# The mode is read from the hand-off folder alone, so bist.sdc must find func.sdc beside it. Each mode has a
# session of its own because a second read_sdc adds to the first.
read_sdc $views/$mode.sdc
set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
if {$clocks eq ""} {
  utl::error FLW 372 "$mode.sdc defines no clock"
}
puts "$mode.sdc read: [join $clocks {, }]"
