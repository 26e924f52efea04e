set flow_dir $::env(FLOW_DIR)
set handoff_dir $flow_dir/handoff
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# CORNER
# Each view is written in a session of its own. With several corners loaded, the fast view takes the slow
# corner's clock-to-output.
switch $corner {
  slow_1p08V_125C {
    set libs $::env(SLOW_LIB_FILES)
  }
  typ_1p20V_25C {
    set libs $::env(TYP_LIB_FILES)
  }
  fast_1p32V_m40C {
    set libs $::env(FAST_LIB_FILES)
  }
  default {
    error "no hand-off corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}

read_db $flow_dir/6_final.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef

# TIMING MODEL
# The model is of the functional mode. The SDC sets no driving cell, whose delay write_timing_model would
# count into every arc and the reader would count again, and write_timing_model sets the output loads aside
# itself. The SDC's 1 ns input transition is kept, so the arcs hold the edge that sign-off times the chip
# with. The model's checks are scalars and cannot take another edge from the reader.
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
