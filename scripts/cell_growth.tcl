set classes {
  clock "clock tree buffers and inverters"
  hold "hold buffers"
  repair "repair buffers"
  resized "resized cells (area change)"
  antenna "antenna diodes"
  tie "tie cells"
  flop "flops and latches"
  gate "clock gates"
  logic "other logic"
}

# INPUTS
# The first database is the reference, normally the global placement.
if {![info exists ::env(CHECK_ODBS)] || [llength $::env(CHECK_ODBS)] < 2} {
  utl::error FLW 310 "CHECK_ODBS must name at least two databases, the global placement first"
}
set databases $::env(CHECK_ODBS)
foreach odb $databases {
  if {![file readable $odb]} {
    utl::error FLW 311 "$odb is missing"
  }
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

# Masters decide the fixed classes and instance names the inserted ones. The resizer names its hold buffers
# holdN, its repair buffers after the repair (placeN at placement, rebufferN, wireN, load_slewN and so on),
# and the tree builder its buffers clkbuf_* and clkload*. The flow's own tree buffers end in _clock_buffer
# or _splitN.
proc cell_class {name master} {
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    return filler
  }
  if {$master eq "sg13g2_antennanp"} {
    return antenna
  }
  if {[regexp {^sg13g2_tie} $master]} {
    return tie
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    return flop
  }
  if {[regexp {^sg13g2_slgcp} $master]} {
    return gate
  }
  if {[regexp {^clkbuf_|^clkload\d|(^|/)clkload\d+$|_clock_buffer$|_split\d+$} $name]} {
    return clock
  }
  if {[regexp {(^|/)hold\d+$} $name]} {
    return hold
  }
  if {[regexp {(^|/)(place|rebuffer|split|wire|max_cap|max_length|input|output|fanout|load_slew)\d+$} $name]} {
    return repair
  }
  return logic
}

# Standard cells only: macros, pads and pad fillers are not counted.
proc read_cells {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set cells [$inst getName] [list [$master getName] $area]
  }
  odb::dbDatabase_destroy $db
  if {[dict size $cells] == 0} {
    utl::error FLW 312 "$odb holds no standard cells"
  }
  return $cells
}

# GROWTH BY CLASS
# A cell that keeps its name keeps its reference area in its class, and a new master's area change goes to
# the resized row, so the rows of a database add up to its cell area.
set reference [read_cells [lindex $databases 0]]
set names {}
foreach odb $databases {
  set label [file rootname [file tail $odb]]
  lappend names $label
  set cells [expr {$odb eq [lindex $databases 0] ? $reference : [read_cells $odb]}]
  foreach class [concat [dict keys $classes] filler] {
    set count($label,$class) 0
    set area($label,$class) 0.0
  }
  set total($label) 0.0
  set new_unknown($label) {}
  dict for {name cell} $cells {
    lassign $cell master cell_area
    set class [cell_class $name $master]
    set kept [dict exists $reference $name]
    if {$kept} {
      lassign [dict get $reference $name] reference_master reference_area
      set class [cell_class $name $reference_master]
    } else {
      set reference_master $master
      set reference_area $cell_area
      if {$class eq "logic"} {
        regsub -all {\d+} [lindex [split $name /] end] N pattern
        dict incr new_unknown($label) $pattern
        set example($label,$pattern) "$name ($master)"
      }
    }
    incr count($label,$class)
    set area($label,$class) [expr {$area($label,$class) + $reference_area}]
    if {$master ne $reference_master} {
      incr count($label,resized)
      set area($label,resized) [expr {$area($label,resized) + $cell_area - $reference_area}]
    }
    if {$class ne "filler"} {
      set total($label) [expr {$total($label) + $cell_area}]
    }
  }
}

# REPORT
set first [lindex $names 0]
set last [lindex $names end]
set base $total($first)
set lines {}
lappend lines "Standard-cell area by class, fillers and decaps excluded from the total"
lappend lines "Reference: $first, [format %.0f $base] um2"
set header [format "%-34s" class]
foreach label $names {
  append header [format " %22s" $label]
}
append header [format " %11s %8s" "diff um2" "% ref"]
lappend lines $header [string repeat - [string length $header]]
foreach {class title} [concat $classes {total "total cell area"}] {
  set row [format "%-34s" $title]
  foreach label $names {
    if {$class eq "total"} {
      append row [format " %22s" [format "%.0f" $total($label)]]
    } else {
      append row [format " %22s" [format "%7d %13.0f" $count($label,$class) $area($label,$class)]]
    }
  }
  if {$class eq "total"} {
    set difference [expr {$total($last) - $total($first)}]
  } else {
    set difference [expr {$area($last,$class) - $area($first,$class)}]
  }
  append row [format " %11.0f %7.2f%%" $difference [expr {100.0 * $difference / $base}]]
  lappend lines $row
}
set row [format "%-34s" "fillers and decaps (not counted)"]
foreach label $names {
  append row [format " %22s" [format "%7d %13.0f" $count($label,filler) $area($label,filler)]]
}
lappend lines $row
lappend lines "Counts are instances. A resized cell keeps its reference area in its own class, and the resized row"
lappend lines "holds the area change of every cell whose master differs from the reference."

foreach label [lrange $names 1 end] {
  if {[dict size $new_unknown($label)] > 0} {
    lappend lines "New cells in $label under other logic:"
    foreach {pattern cell_count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $new_unknown($label)] 0 19] {
      lappend lines "  $cell_count like $example($label,$pattern)"
    }
  }
}

set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out $text
  close $out
}
