source [file join [file dirname [info script]] outline.tcl]

proc load_stage {odb} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_DIR)/$odb
  read_sdc $::env(FLOW_SDC)

  # The resizer leaves nets under case analysis unbuffered, which left scan_en at 14,000 loads and a 428 ns
  # slew. The flow therefore releases the test pins, and reports read the mode's constraints again.
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::env(FLOW_ROOT)/flow/rc.tcl
}

proc save_stage {odb} {
  write_db $::env(FLOW_DIR)/$odb
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend macros $inst
    }
  }
  return $macros
}

# Names the macro by its wrapper instance (u_ring0 for u_core/u_ring0/u_macro).
proc macro_role {inst} {
  return [lindex [split [$inst getName] "/."] end-1]
}

# MODE CHANGE
# read_sdc adds to the constraints already read, so a shift file read after the functional one kept its
# clk_link and spi_sck budgets, its hold false paths on the status ports and its test pins' case analysis.
# Deleting the clocks removes their port delays and clock exceptions, and the port exceptions and case
# analysis go explicitly. write_sdc after a change matched a session that read the file alone.
proc read_mode {sdc} {
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  unset_case_analysis [get_ports {test_mode scan_en rst_n}]
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Worst setup and hold of every mode, each read with its own constraints and case analysis. The stage's own
# constraints are read again at the end.
proc report_modes {reports} {
  set out [open $reports a]
  foreach mode {func shift bist} {
    read_mode $::env(FLOW_ROOT)/constraints/$mode.sdc
    puts $out [format "mode %-5s setup %8.3f ns  hold %8.3f ns  setup TNS %10.3f ns" $mode \
      [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
  }
  close $out
  read_mode $::env(FLOW_SDC)
}
