cd [file join [file dirname [info script]] ..]
source flow/outline.tcl

# INPUTS
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 320 "$name is not set"
  }
}
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : [file rootname [file tail $sdc]]}]
set lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : [file join [file dirname $odb] lib]}]

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow {
    set libraries [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $lib_dir/${macro_master}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $lib_dir/${macro_master}_fast_1p32V_m55C.lib]
  }
  default {
    utl::error FLW 321 "CHECK_CORNER is $corner, not slow or fast"
  }
}
if {$mode ni {func shift bist}} {
  utl::error FLW 322 "mode $mode is not func, shift or bist"
}
# CHECK_SPEF=placement times a database before routing on the flow's placement estimate.
set inputs [list $odb $sdc]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    utl::error FLW 323 "$file is missing"
  }
}

# One corner a session, and the mode's case analysis stays as its constraints write it.
# The flow's wire model sets both of its corners, so on the placement estimate both are defined, each with this
# corner's libraries and wire capacitance, and the late arrival is this corner's.
if {$spef eq "placement"} {
  define_corners slow fast
  foreach library $libraries {
    read_liberty -corner slow $library
    read_liberty -corner fast $library
  }
} else {
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  set report_corner $corner
  source flow/rc.tcl
  set corner $report_corner
  set wire_capacitance [expr {0.170e-3 * [dict get $corner_scale $corner]}]
  foreach other {slow fast} {
    set_wire_rc -signal -resistance 1.6e-3 -capacitance $wire_capacitance -corner $other
    set_wire_rc -clock -resistance 1.6e-3 -capacitance $wire_capacitance -corner $other
  }
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# CLOCK PATHS
# Each clock net is followed back through buffers and inverters to the nearest clock gate and on to the
# root, a clock mux or the pad. Inverters are counted so that a register fed on the falling edge is measured
# from that edge.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_net {net} {
  set key [$net getName]
  if {[info exists ::traced($key)]} {
    return $::traced($key)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set ::traced($key) [list "" port 0]
    return $::traced($key)
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    lassign [trace_net [[$inst findITerm A] getNet]] gate root inverted
    set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
    set result [list $gate $root $inverted]
  } elseif {[string match sg13g2_slgcp* $master]} {
    lassign [trace_net [[$inst findITerm CLK] getNet]] gate root inverted
    set result [list [$inst getName] $root $inverted]
  } else {
    set result [list "" [$inst getName] 0]
  }
  set ::traced($key) $result
  return $result
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Late arrival of the active edge, less that edge's time.
proc clock_arrival {pin offset} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return [expr {$arrival - $offset}]
}

# GROUPS
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set expected_clocks [expr {$mode eq "shift" ? {clk_core} : {clk_core clk_link spi_sck}}]
set failures {}
foreach clock_name $expected_clocks {
  if {$clock_name ni $clock_names} {
    lappend failures "clock $clock_name is not defined by [file tail $sdc]"
  }
}

set rows {}
set gate_rows {}
set worst_slew {0.0 none}
proc add_row {clock group values} {
  if {[llength $values] == 0} {
    lappend ::rows [list $clock $group 0 - - - -]
    lappend ::failures "$clock: $group is empty"
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend ::rows [list $clock $group [llength $values] $low [median $values] $high [expr {$high - $low}]]
}

foreach clock_name $expected_clocks {
  if {$clock_name ni $clock_names} {
    continue
  }
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set all {}
  set ungated {}
  set gated {}
  array unset by_gate
  array unset by_mux

  # all_registers ignores case analysis at the clock muxes, so a register counts only where the timer
  # propagates this clock alone to its clock pin.
  set shared 0
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $master] || $master eq $macro_master} {
      continue
    }
    set pin_clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend pin_clocks [get_name $pin_clock]
    }
    if {$clock_name ni $pin_clocks} {
      continue
    }
    if {[llength $pin_clocks] > 1} {
      incr shared
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [trace_net [$iterm getNet]] gate root inverted
    set arrival [clock_arrival $pin [expr {$inverted ? $half_period : 0.0}]]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    lappend all $arrival
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $::worst_slew 0]} {
      set ::worst_slew [list $slew [get_full_name $pin]]
    }
    set behind_mux [expr {$mode eq "shift" && [string match *clock_mux* $root]}]
    if {$behind_mux} {
      lappend by_mux($root) $arrival
    } elseif {$gate eq ""} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
      lappend by_gate($gate) $arrival
    }
  }
  add_row $clock_name "all registers" $all
  if {$shared > 0} {
    lappend failures "$clock_name: $shared registers take more than one clock"
  }
  if {$untimed > 0} {
    lappend failures "$clock_name: $untimed registers have no clock arrival"
  }
  add_row $clock_name "ungated registers" $ungated
  if {$clock_name eq "clk_core" || [llength $gated] > 0} {
    add_row $clock_name "gated registers, all gates" $gated
  }

  # Per gate
  set gate_skews {}
  foreach gate [array names by_gate] {
    set values $by_gate($gate)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend gate_skews [list $gate [llength $values] $low [median $values] $high [expr {$high - $low}]]
  }
  if {[llength $gate_skews] > 0} {
    set skews {}
    foreach entry $gate_skews {
      lappend skews [lindex $entry 5]
    }
    lappend gate_rows [format "%s: %d gates, skew behind one gate median %.3f ns, max %.3f ns" $clock_name \
      [llength $gate_skews] [median $skews] [tcl::mathfunc::max {*}$skews]]
    foreach entry [lrange [lsort -real -decreasing -index 5 $gate_skews] 0 4] {
      lassign $entry gate count low middle high skew
      lappend gate_rows [format "  %-70s %5d %7.3f %7.3f %7.3f %7.3f" $gate $count $low $middle $high $skew]
    }
  }

  if {$mode eq "shift" && $clock_name eq "clk_core"} {
    foreach mux {u_link_clock_mux u_spi_clock_mux} {
      set values {}
      foreach root [array names by_mux] {
        if {[string match *$mux* $root]} {
          set values [concat $values $by_mux($root)]
        }
      }
      add_row $clock_name "registers behind $mux" $values
    }
  }

  # Macro clock pins
  if {$clock_name eq "clk_core"} {
    set macro_arrivals {}
    set macro_lines {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
      set pin [get_pins [get_full_name $cell]/A_CLK]
      set arrival [clock_arrival $pin 0.0]
      if {$arrival ne ""} {
        lappend macro_arrivals $arrival
        lappend macro_lines [format "  %-40s %7.3f" [get_full_name $pin] $arrival]
      }
    }
    add_row $clock_name "SRAM A_CLK pins" $macro_arrivals
  }
}

# SKEW BY TIMING PATH
# report_clock_skew -clocks stops on an unset variable in this OpenSTA, so every clock is reported at once.
set skew_text {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 3
  append skew_text [sta::redirect_string_end]
}

# REPORT
set lines {}
lappend lines "Clock tree of [file tail $odb], mode $mode ([file tail $sdc]), $corner corner, parasitics [file tail $spef]"
lappend lines "Late arrival at the clock pin (ns), propagated clocks, with the constraints' derates; skew is max less min."
lappend lines ""
lappend lines [format "%-9s %-40s %6s %7s %7s %7s %7s" clock group count min median max skew]
foreach row $rows {
  lassign $row clock group count low middle high skew
  if {$count == 0} {
    lappend lines [format "%-9s %-40s %6d %7s %7s %7s %7s" $clock $group 0 - - - -]
  } else {
    lappend lines [format "%-9s %-40s %6d %7.3f %7.3f %7.3f %7.3f" $clock $group $count $low $middle $high $skew]
  }
}
lappend lines ""
lappend lines [format "Worst slew at a register clock pin: %.1f ps (%s)" [expr {1000.0 * [lindex $worst_slew 0]}] \
  [lindex $worst_slew 1]]
lappend lines ""
lappend lines "Clock gates with the largest skew among their registers (count, min, median, max, skew):"
lappend lines {*}$gate_rows
if {[info exists macro_lines]} {
  lappend lines "" "SRAM clock pins:" {*}$macro_lines
}
lappend lines "" "report_clock_skew:" $skew_text
if {[llength $failures] > 0} {
  lappend lines "" "CLOCK TREE REPORT FAIL:" {*}$failures
}

set text [join $lines \n]
puts $text
set out [open $report_file w]
puts $out $text
close $out
if {[llength $failures] > 0} {
  utl::error FLW 324 "[llength $failures] expected clocks or sections missing, first: [lindex $failures 0]"
}
