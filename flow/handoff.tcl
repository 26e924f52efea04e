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

# CUT LAYER RESISTANCE
# The database keeps the platform's 2 ohm for Via1 to Via4, a tenth of the technology LEF's 20 ohm. Sign-off
# extracts with the LEF's figures, so every cut layer takes its RESISTANCE from the LEF first.
set lef [open $::env(TECH_LEF)]
set layer_name ""
set cut_resistance [dict create]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> resistance]} {
    dict set cut_resistance $layer_name $resistance
  }
}
close $lef

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [dict exists $cut_resistance [$layer getName]]} {
    $layer setResistance [dict get $cut_resistance [$layer getName]]
    puts "[$layer getName] [$layer getResistance] ohm"
  }
}
if {![dict exists $cut_resistance Via1]} {
  utl::error FLW 351 "no Via1 resistance in $::env(TECH_LEF)"
}

# PARASITICS
# The kit's rules hold one corner. Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one and leaves resistance as extracted, so the corner files are written from one extraction with
# adjust_rc, whose factors count from the extracted values. This session never writes the database, because
# extract_parasitics drops the router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

set corner_scale {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
foreach {corner scale} $corner_scale {
  set spef $handoff_dir/${design}_$corner.spef
  file delete $spef
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef

  # write_spef reports a failure only as information, so a missing file stops the stage here.
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 350 "$spef was not written"
  }
}
