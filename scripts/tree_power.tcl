cd [file join [file dirname [info script]] ..]
source flow/outline.tcl

# INPUTS
foreach name {CHECK_ODB CHECK_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 340 "$name is not set"
  }
}
set odb $::env(CHECK_ODB)
set activity_file $::env(CHECK_ACTIVITY)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set spef [setting CHECK_SPEF ""]
set sdc [setting CHECK_SDC constraints/func.sdc]
set lib_dir [setting CHECK_LIB_DIR [file join [file dirname $odb] lib]]
set report_file [setting CHECK_REPORT ""]
set table_file [setting CHECK_TABLE ""]
set reference_file [setting CHECK_REFERENCE ""]

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $lib_dir/${macro_master}_typ_1p20V_25C.lib]
foreach file [concat $libraries [list $odb $activity_file $sdc] $spef $reference_file] {
  if {![file readable $file]} {
    utl::error FLW 341 "$file is missing"
  }
}

# DESIGN AND PARASITICS
# No clock is defined, as in sign-off's power run, so that slews at the clock pins are propagated rather than
# ideal. Only the ports' loads and transitions are taken from the constraints.
foreach library $libraries {
  read_liberty $library
}
read_db $odb
if {$spef ne ""} {
  # Under a kept module the tree builder escapes the slashes in its names (clknet_0_u_core\/u_csr/last_clk).
  # The flow's own extraction keeps them, and sign-off's writes them plain, so the names are made plain for
  # the latter, in memory only. Otherwise about 2,000 clock nets would read no parasitics.
  if {[catch {exec grep -m1 -c {\\/} $spef}]} {
    foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
      if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
      }
    }
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  # Typical wire of flow/rc.tcl (scale 1.0)
  set_wire_rc -signal -resistance 1.6e-3 -capacitance 0.170e-3
  set_wire_rc -clock -resistance 1.6e-3 -capacitance 0.170e-3
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

set channel [open $sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set periods {}
foreach line $sdc_lines {
  if {[regexp {^set_(load|input_transition) } $line]} {
    eval $line
  }
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    dict set periods $clock $period
  }
}
if {[dict size $periods] == 0} {
  utl::error FLW 342 "$sdc defines no clock"
}

# TREE WALK
set block [ord::get_db_block]
source scripts/clock_walk.tcl
walk_clock_tree $block $periods

# GATED SUBTREES
# A gated subtree toggles at the rate that the workload measured at its gate's output. The gate's own enable
# pins take the measured activity as well. Names in the activity file have every / replaced by a dot.
proc activity_key {name} {
  return [string map {\\ {} / .} $name]
}
set wanted {}
foreach entry $gates {
  set name [activity_key [[lindex $entry 0] getName]]
  foreach pin {GCLK GATE SCE} {
    dict set wanted "$name.$pin" 1
  }
}
set measured {}
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set key [string map {\\ {}} $key]
    if {[dict exists $wanted $key]} {
      dict set measured $key [list $density $duty]
    }
  }
}
close $channel
foreach key [dict keys $wanted] {
  if {![dict exists $measured $key]} {
    utl::error FLW 345 "$activity_file has no activity for $key"
  }
}

proc gated_rate {gate} {
  return [dict get $::measured "[activity_key $gate].GCLK"]
}
set resolved {}
foreach entry $tree {
  lassign $entry inst clock level gate density duty
  if {$gate ne "" && $density eq "GATED"} {
    lassign [gated_rate $gate] density duty
  }
  lappend resolved [list $inst $clock $level $gate $density $duty]
}
set tree $resolved
set resolved {}
foreach entry $registers {
  lassign $entry inst pin clock depth gate density duty
  if {$gate ne "" && $density eq "GATED"} {
    lassign [gated_rate $gate] density duty
  }
  lappend resolved [list $inst $pin $clock $depth $gate $density $duty]
}
set registers $resolved

# ACTIVITY
# Every signal pin of a tree cell toggles with its net. A register's other pins are held still, so that its
# power is that of its clock pin alone.
proc set_activity {inst pin density duty} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    utl::error FLW 346 "no timer pin [$inst getName]/$pin"
  }
  sta::set_power_pin_activity $sta_pin $density $duty
}

foreach entry $tree {
  lassign $entry inst clock level gate density duty
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set key "[activity_key [$inst getName]].$pin"
    if {$pin in {GCLK GATE SCE}} {
      lassign [dict get $measured $key] pin_density pin_duty
    } elseif {$pin eq "S"} {
      lassign {0 0} pin_density pin_duty
    } else {
      lassign [list $density $duty] pin_density pin_duty
    }
    set_activity $inst $pin $pin_density $pin_duty
  }
}
foreach entry $test_taps {
  lassign $entry inst density duty
  set_activity $inst A1 $density $duty
}
foreach entry $registers {
  lassign $entry inst clock_pin clock depth gate density duty
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $clock_pin} {
      set_activity $inst $pin $density $duty
    } else {
      set_activity $inst $pin 0 0
    }
  }
}

# REFERENCE
# Sign-off's instance table, when given, puts its own figure for the same cells beside every row.
set reference {}
if {$reference_file ne ""} {
  set wanted_cells {}
  foreach entry [concat $tree $registers] {
    dict set wanted_cells [string map {\\ {}} [[lindex $entry 0] getName]] 1
  }
  set channel [open $reference_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[dict exists $wanted_cells [lindex $fields 0]]} {
      dict set reference [lindex $fields 0] [expr {[lindex $fields 5] * 1e3}]
    }
  }
  close $channel
  if {[dict size $reference] != [dict size $wanted_cells]} {
    utl::error FLW 348 "[file tail $reference_file] holds [dict size $reference] of the [dict size $wanted_cells] tree cells and registers"
  }
}

# POWER
# Figures are mW. A tree cell's switching power is that of the net it drives, with the registers' clock pins.
proc power_of {inst} {
  set values [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  set values [lmap value [lrange $values 0 2] {expr {$value * 1e3}}]
  set name [string map {\\ {}} [$inst getName]]
  lappend values [expr {[dict exists $::reference $name] ? [dict get $::reference $name] : 0.0}]
  return $values
}
proc add {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  set sums($key) [list [expr {[lindex $sums($key) 0] + 1}] {*}[lmap sum [lrange $sums($key) 1 end] value $values {
    expr {$sum + $value}
  }]]
}

array set by_master {}
array set by_level {}
array set by_step {}
array set by_clock {}
array set by_region {}
set rows {}
foreach entry $tree {
  lassign $entry inst clock level gate density duty
  set values [power_of $inst]
  set master [[$inst getMaster] getName]
  set output [output_net $inst]
  set dummy [expr {$output eq "NULL" || [llength [net_loads $output]] == 0}]
  if {[string match sg13g2_slgcp* $master]} {
    set region "clock gates"
  } else {
    set region [expr {$gate eq "" ? "above the gates" : "behind the gates"}]
  }
  set step [tree_step [$inst getName] $master]
  add by_master $master $values
  add by_level $level $values
  add by_step $step $values
  add by_clock $clock $values
  add by_region $region $values
  add by_region total $values
  if {$dummy} {
    add by_region "no output load" $values
  }
  lappend rows [list [$inst getName] $master $step $clock $level $region {*}[lrange $values 0 2]]
}
if {[lindex $by_region(total) 1] + [lindex $by_region(total) 2] <= 0.0} {
  utl::error FLW 347 "the tree's power is zero, so the activity was not applied"
}

array set register_by {}
array set register_depth {}
foreach entry $registers {
  lassign $entry inst clock_pin clock depth gate density duty
  set values [lreplace [power_of $inst] 1 1 0.0]
  add register_by [expr {$gate eq "" ? "ungated" : "gated"}] $values
  add register_by total $values
  add register_depth $depth $values
}

# REPORT
proc row {label sums} {
  lassign $sums count internal switching leakage reference
  set line [format "%-32s %6d %9.3f %9.3f %8.4f %9.3f" $label $count $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]]
  if {$::reference_file ne ""} {
    append line [format " %9.3f" $reference]
  }
  return $line
}
set header [format "%-32s %6s %9s %9s %8s %9s" "" cells internal switching leakage total]
if {$reference_file ne ""} {
  append header [format " %9s" sign-off]
}
set lines {}
lappend lines "Clock-tree power of [file tail $odb], typical corner, parasitics: $parasitics"
set rates {}
dict for {clock period} $periods {
  lappend rates [format "%s %.4g/s" $clock [expr {2.0e9 / $period}]]
}
lappend lines "Activity: nets above the clock gates at the clock's rate ([join $rates {, }]); each gated subtree at"
lappend lines "the rate measured at its gate's output in [file tail $activity_file]. Power in mW."
if {$reference_file ne ""} {
  lappend lines "The sign-off column is the total of the same cells in [file tail $reference_file]."
}
foreach {title table} {"By region" by_region "By clock" by_clock "By step" by_step "By cell type" by_master} {
  lappend lines "" $title $header
  foreach key [lsort [array names $table]] {
    lappend lines [row $key [set ${table}($key)]]
  }
}
lappend lines "" "By level (tree cells from the pad)" $header
foreach key [lsort -integer [array names by_level]] {
  lappend lines [row "level $key" $by_level($key)]
}
lappend lines "" "Register clock pins (internal power and leakage; their wire is in the tree's switching)" $header
foreach key {ungated gated total} {
  if {[info exists register_by($key)]} {
    lappend lines [row "$key registers" $register_by($key)]
  }
}
foreach key [lsort -integer [array names register_depth]] {
  lappend lines [row "registers behind $key cells" $register_depth($key)]
}
lappend lines "" "Other clock loads: $macro_pins macro clock pins, [llength $test_taps] test clock mux inputs, [llength $other_loads] others"
foreach load [lrange $other_loads 0 9] {
  lappend lines "  $load"
}
if {$reference_file ne ""} {
  lassign $by_region(total) count internal switching leakage theirs
  set ours [expr {$internal + $switching + $leakage}]
  lappend lines "" [format "Tree against sign-off: %.3f against %.3f mW, difference %.3f mW (%.2f%%)" $ours $theirs \
    [expr {$ours - $theirs}] [expr {100.0 * ($ours - $theirs) / $theirs}]]
}

set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out $text
  close $out
}
if {$table_file ne ""} {
  set out [open $table_file w]
  puts $out [join {instance cell step clock level region internal_mw switching_mw leakage_mw} \t]
  foreach entry $rows {
    puts $out [join $entry \t]
  }
  close $out
}
