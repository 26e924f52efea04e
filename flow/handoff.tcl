set flow_dir $::env(FLOW_DIR)
set handoff_dir $flow_dir/handoff
set design $::env(DESIGN_NAME)
file mkdir $handoff_dir

read_db $flow_dir/6_final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# LAYOUT AND NETLIST
file copy -force $flow_dir/6_final.gds $handoff_dir/$design.gds
file copy -force $flow_dir/6_final.v $handoff_dir/$design.v

# CONSTRAINTS
# The mode files are handed over as written and side by side, because bist.sdc reads func.sdc from its own
# folder.
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  file copy -force $sdc $handoff_dir
}

# PARASITICS
# The kit's extraction rules hold a single corner, so one SPEF serves the slow, typical and fast views.
# This session never writes the database, because extract_parasitics drops the router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff_dir/$design.spef
