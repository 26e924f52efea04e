# INPUTS
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  utl::error FLW 380 "CHECK_ODB must name a readable database"
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]

# TIED PINS BY CLASS
# A flop's pins and a macro's pins are classed by pin name, and any other cell's input is a gate input held
# constant. Bus bits of a macro pin count under the bus.
set tie_count 0
set classes [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set tie_master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $tie_master]} {
    continue
  }
  incr tie_count
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {$net eq "NULL" || ![$output isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $output} {
        continue
      }
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      regsub {\[\d+\]$} [[$load getMTerm] getName] {} pin
      if {[[$load_inst getMaster] getType] eq "BLOCK"} {
        dict incr classes "macro $pin"
      } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        dict incr classes "flop $pin"
      } else {
        dict incr classes "gate input"
        set unit [join [lrange [split [$load_inst getName] /] 0 end-1] /]
        dict incr gates [list $unit $master]
      }
    }
  }
}

# REPORT
set lines {}
lappend lines "Tie cells and the pins they hold in [file tail $::env(CHECK_ODB)]"
lappend lines "tie cells: $tie_count"
lappend lines ""
lappend lines [format "%-28s %8s" "tied pin class" pins]
foreach class [lsort [dict keys $classes]] {
  lappend lines [format "%-28s %8d" $class [dict get $classes $class]]
}
lappend lines ""
lappend lines [format "%-48s %-20s %6s" "unit of the gate" cell pins]
foreach key [lsort [dict keys $gates]] {
  lassign $key unit master
  lappend lines [format "%-48s %-20s %6d" [expr {$unit eq "" ? "(top)" : $unit}] $master [dict get $gates $key]]
}
set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  set stream [open $report_file w]
  puts $stream $text
  close $stream
}
