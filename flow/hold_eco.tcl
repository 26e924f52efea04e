source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from.odb
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

set parasitics $::env(FLOW_DIR)/${from}_parasitics/parasitics
proc read_mode_extracted {mode} {
  global parasitics
  read_mode $::env(FLOW_ROOT)/constraints/$mode.sdc
  read_spef -corner slow $parasitics/slow_1p08V_125C.spef
  read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
}

set block [ord::get_db_block]
proc connections {inst} {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
}

remove_fillers
global_route -start_incremental

# HOLD REPAIR
# Functional mode first, then scan shift, where the link flops take clk_core through the link clock mux. The
# margin of 0.05 ns covers the thin transmit-path holds that the routed database left at the fast corner as
# well, and stays below every clk_core hold endpoint of the routed database, so the repair stays in the link
# domain. The flow's extraction read the fast-corner hold of run T within 1 ps of sign-off's.
foreach mode {func shift} {
  read_mode_extracted $mode
  puts [format "hold ECO, %s before: hold %.3f ns, setup %.3f ns" $mode [sta::worst_slack -min] [sta::worst_slack -max]]
  repair_timing -hold -hold_margin 0.05 -verbose
  puts [format "hold ECO, %s after: hold %.3f ns, setup %.3f ns" $mode [sta::worst_slack -min] [sta::worst_slack -max]]
}

# CHANGED NETS
# A new cell's nets and the nets that moved between an old cell's pins lose their wires. An old cell whose
# master changed loses the wires of all its nets.
set unchanged {}
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [connections $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    lappend unchanged $inst
    continue
  }
  incr changed
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set index 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[lindex $old 0] ne [lindex $now 0] || [lindex $old $index] ne [lindex $now $index]} {
        dict set touched [$net getName] $net
        set previous [$block findNet [lindex $old $index]]
        if {$previous ne "NULL" && ![$previous isSpecial]} {
          dict set touched [$previous getName] $previous
        }
      }
    }
    incr index
  }
}
puts "hold ECO: $changed cells changed or added, [dict size $touched] nets to route again"

if {$changed > 0} {
  legalize_changes $unchanged
  route_changes $touched $to
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

save_stage $to.odb
