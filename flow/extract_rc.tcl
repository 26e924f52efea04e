# EXTRACTION
# Shared by the ECO's timing sessions and the hand-off views. Each corner's SPEF is written from one extraction
# of the routed database. The session that sources this file never writes the database, because
# extract_parasitics drops the router's patches.

# CUT LAYER RESISTANCE
# The database keeps the platform's 2 ohm for Via1 to Via4, a tenth of the technology LEF's 20 ohm. Sign-off
# extracts with the LEF's figures, so every cut layer takes its RESISTANCE from the LEF first.
proc set_cut_resistance {} {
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
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [dict exists $cut_resistance [$layer getName]]} {
      $layer setResistance [dict get $cut_resistance [$layer getName]]
      puts "[$layer getName] [$layer getResistance] ohm"
    }
  }
  if {![dict exists $cut_resistance Via1]} {
    utl::error FLW 351 "no Via1 resistance in $::env(TECH_LEF)"
  }
}

# PARASITICS
# The kit's rules hold one corner. Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one and leaves resistance as extracted, so the corner files are written from one extraction with
# adjust_rc, whose factors count from the extracted values. files is a list of corner and SPEF path.
proc write_corner_spefs {files} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set corner_scale {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
  foreach {corner spef} $files {
    file delete $spef
    set scale [dict get $corner_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef

    # write_spef reports a failure only as information, so a missing file stops the session here.
    if {![file exists $spef] || [file size $spef] == 0} {
      utl::error FLW 350 "$spef was not written"
    }
  }
}
