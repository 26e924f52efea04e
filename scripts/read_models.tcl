set views $::env(FLOW_DIR)/handoff
set work $::env(FLOW_DIR)/handoff_read
set design $::env(DESIGN_NAME)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
file mkdir $work

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef -library $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 360 "$design.lef has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "macro %s, class %s, %.2f x %.2f um" $design [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set lef_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$layers eq ""} {
    utl::error FLW 361 "pin [$mterm getName] has no shape"
  }
  puts [format "pin %-12s %-6s %-6s %s" [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers]]
  lappend lef_pins [$mterm getName]
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
if {[dict size $obstructions] == 0} {
  utl::error FLW 362 "$design.lef has no obstruction"
}
dict for {layer count} $obstructions {
  puts "obstruction $layer: $count"
}

# TIMING MODELS
# Every corner's model must give the abstract's pins, no more and no fewer.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    utl::error FLW 363 "${design}_$corner.lib has no cell $design"
  }

  set lib_pins {}
  set port_iterator [$cell liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    if {[$port is_bus]} {
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        lappend lib_pins [[$member_iterator next] name]
      }
      $member_iterator finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $port_iterator finish
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    utl::error FLW 364 "${design}_$corner.lib pins differ from the abstract's"
  }

  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  puts "$corner: [llength $lib_pins] pins, arcs: [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
}

# BOARD
# The chip is placed as one instance of the abstract, each signal pin on a port of the same name, so that the
# mode's own constraints apply unchanged.
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set name $bus
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}

set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set board [open $work/board.v w]
puts $board "module board ([join [dict keys $directions] {, }]);"
puts $board [join $declarations "\n"]
puts $board "  $design u_chip ([join $connections {, }]);"
puts $board "endmodule"
close $board

read_verilog $work/board.v
link_design board
read_sdc $views/func.sdc
set_propagated_clock [all_clocks]

# ARCS IN USE
# A path that the model lacks fails the read. The slow, typical and fast clock-to-output must fall in that
# order, because a model written with several corners loaded takes the slow one at every corner. Path ends
# are freed by the next search, so only their figures are kept, in ns.
proc path_figures {args} {
  set ends [find_timing_paths {*}$args]
  if {$ends eq ""} {
    utl::error FLW 365 "no path for $args"
  }
  set end [lindex $ends 0]
  return [lmap value [list [$end data_arrival_time] [$end margin] [$end slack]] {expr {1e9 * $value}}]
}

set previous_output Inf
foreach corner $corners {
  lassign [path_figures -corner $corner -to [get_ports {sd_data[0]}]] sd_output
  lassign [path_figures -corner $corner -from [get_ports {smp_data[0]}]] - setup setup_slack
  lassign [path_figures -corner $corner -path_delay min -from [get_ports {smp_data[0]}]] - hold hold_slack
  puts [format "%-16s clk_link to sd_data\[0\] %.3f ns, smp_data\[0\] setup %.3f ns (slack %.3f), hold %.3f ns (slack %.3f)" \
    $corner $sd_output $setup $setup_slack $hold $hold_slack]
  if {$sd_output >= $previous_output} {
    utl::error FLW 366 "$corner clock-to-output is not below the corner before it"
  }
  set previous_output $sd_output
}
puts "abstract and timing models read"
