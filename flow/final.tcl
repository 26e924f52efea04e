source [file join [file dirname [info script]] stage.tcl]

load_stage 5_4_port_skew.odb

# DATABASE
# The routed database is written as the router left it. Extraction would drop the router's patches, so
# parasitics are extracted only in the hand-off sessions, which never write a database.
save_stage 6_final.odb

# CONSTRAINTS
# load_stage releases the test pins for repair. The written constraints take the functional mode again.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_DIR)/6_final.sdc

# NETLIST
# Pads, macros and antenna diodes stay in the netlist. Core and pad fillers, pad corners and bond pads are
# left out, since they have no logic.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(FLOW_DIR)/6_final.v
write_def $::env(FLOW_DIR)/6_final.def
