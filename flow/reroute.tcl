# Only new and changed cells may move, so every other placed cell is locked through legalization.
proc legalize_changes {unchanged} {
  set locked {}
  foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The touched nets lose their wires and are routed again inside the incremental global route that the caller
# opened, then antennas are repaired.
proc route_changes {touched to} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  set route_arguments [list -output_drc $::env(FLOW_DIR)/${to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_arguments

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    incr rounds
  }
  check_antennas -report_file $::env(FLOW_DIR)/${to}_antenna.rpt
}
