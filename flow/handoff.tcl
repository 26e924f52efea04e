set flow_dir $::env(FLOW_DIR)
set handoff_dir $flow_dir/handoff
set design $::env(DESIGN_NAME)
file mkdir $handoff_dir

read_db $flow_dir/6_final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# LAYOUT
file copy -force $flow_dir/6_final.gds $handoff_dir/$design.gds

# NETLISTS
# The plain netlist is the final stage's own. The one with supply pins leaves out the same cells, the core
# and pad fillers, pad corners and bond pads, which have no logic.
file copy -force $flow_dir/6_final.v $handoff_dir/$design.v
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_masters $handoff_dir/${design}_pg.v

# CONSTRAINTS
# One file per mode, the ones that signoff/pipirima.toml names. They stay side by side, because bist.sdc
# reads func.sdc from its own folder.
foreach mode {func shift bist} {
  file copy -force $::env(FLOW_ROOT)/constraints/$mode.sdc $handoff_dir
}

# PARASITICS
source [file join [file dirname [info script]] extract_rc.tcl]
set files {}
foreach corner {typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C} {
  lappend files $corner $handoff_dir/${design}_$corner.spef
}
write_corner_spefs $files
