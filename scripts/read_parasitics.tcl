set views $::env(FLOW_DIR)/handoff
set design $::env(DESIGN_NAME)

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

# PARASITICS
# Every loaded net must be annotated at every corner, and the slow and fast files must carry the typical
# capacitance times 1.12 and 0.88, the scaling that sign-off's extraction applies. The files are read in turn
# into the one scene, because with a scene for each corner the annotation did not reach the scenes.
set nets [get_nets -hierarchical *]
set scene [sta::cmd_scene]
set corner_scale {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
foreach {corner scale} $corner_scale {
  read_spef $views/${design}_$corner.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  set last [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < 0} {
    utl::error FLW 370 "no annotation report for ${design}_$corner.spef"
  }
  if {![regexp {^Found 0 } [lindex $annotation $last]]} {
    utl::error FLW 371 "${design}_$corner.spef: [lindex $annotation $last]"
  }

  # Only two kinds of driver may go without parasitics: a port or pad pin, where the bond pad joins the pad
  # cell by abutment, and a driver with no load, such as the tree's dummy loads.
  set abutted 0
  set unloaded 0
  foreach name [lrange $annotation [expr {$first + 1}] [expr {$last - 1}]] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^[a-z_]+(\[\d+\])?$} $name] || [regexp {^u_pad_\w+/pad$} $name]} {
      incr abutted
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      incr unloaded
      continue
    }
    utl::error FLW 372 "${design}_$corner.spef has no parasitics for $name"
  }
  puts "$corner: [expr {$abutted + $unloaded}] drivers without parasitics, $abutted at ports and pads, $unloaded without load"

  set capacitance 0.0
  foreach net $nets {
    set capacitance [expr {$capacitance + [$net wire_capacitance $scene max]}]
  }
  if {$corner eq "typ_1p20V_25C"} {
    set typical $capacitance
  }
  set ratio [expr {$capacitance / $typical}]
  puts [format "%-16s wire capacitance %.1f pF, %.4f of typical" $corner [expr {1e12 * $capacitance}] $ratio]
  if {abs($ratio - $scale) > 0.001} {
    utl::error FLW 373 "${design}_$corner.spef is not the typical extraction scaled by $scale"
  }
}

puts "netlist and parasitics read"
