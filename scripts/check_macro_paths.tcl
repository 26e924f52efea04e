cd [file join [file dirname [info script]] ..]
source flow/outline.tcl

set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc give_up {item detail} {
  judge 0 $item $detail
  puts "MACRO PATHS FAIL: the check could not run"
  exit 1
}

# INPUTS
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : [file join [file dirname $odb] lib]}]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $lib_dir/${macro_master}_slow_1p08V_125C.lib]
set margin 0.43                ;# ns of setup slack on every macro path

if {$spef eq ""} {
  give_up parasitics "CHECK_SPEF names no extracted SPEF (signoff writes parasitics/slow_1p08V_125C.spef)"
}
foreach file [concat $libraries [list $odb $spef constraints/func.sdc]] {
  if {![file readable $file]} {
    give_up inputs "$file is missing"
  }
}

# SLOW CORNER
foreach library $libraries {
  read_liberty $library
}
read_db $odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  give_up parasitics "$spef: $message"
}

# The report escapes the slashes in flat instance names, which get_full_name leaves bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [string map {\\ {}} [sta::redirect_string_end]] \n]
if {![regexp {Found (\d+) unannotated} [lindex $report 0] -> unannotated_count]} {
  give_up parasitics "no annotation report: [lindex $report 0]"
}
set unannotated {}
foreach line [lrange $report 1 end] {
  dict set unannotated [string trim $line] 1
}

# MACRO PINS
# A_DLY and A_BIST_EN carry no check in the macro's Liberty, and unused BIST mask and data pins are tied,
# so a macro input without a path passes only in those two cases.
set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
judge [expr {[llength $macros] == 9}] macro_count "[llength $macros] instances of $macro_master"

set timed {}
set bare {}
foreach macro $macros {
  set name [get_full_name $macro]
  set role [lindex [split $name "/"] end-1]
  foreach group {read port bist_port} {
    set worst($role,$group) {}
    set untimed($role,$group) {}
  }
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$pin_name in {A_CLK A_BIST_CLK} || $direction ni {input output}} {
      continue
    }
    if {$direction eq "output"} {
      set group read
    } elseif {[string match A_BIST_* $pin_name]} {
      set group bist_port
    } else {
      set group port
    }

    set tied 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set tied [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]
        if {!$tied && [dict exists $unannotated [get_full_name $driver]]} {
          lappend bare [get_full_name $net]
        }
      }
    }

    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
      set checked [expr {$group eq "read"}]
      foreach clock_pin {A_CLK A_BIST_CLK} {
        if {[llength [get_timing_edges -from [get_pins $name/$clock_pin] -to $pin]] > 0} {
          set checked 1
        }
      }
      if {$checked && !$tied} {
        lappend untimed($role,$group) $pin_name
      }
      continue
    }
    lappend timed [list [get_full_name $pin] $slack]
    if {$worst($role,$group) eq "" || $slack < [lindex $worst($role,$group) 1]} {
      set worst($role,$group) [list $pin_name $slack]
    }
  }
}
judge [expr {[llength $bare] == 0}] parasitics \
  "[file tail $spef] read, $unannotated_count drivers unannotated, [llength $bare] on macro nets [lrange $bare 0 3]"

# SETUP SLACK
set labels {read "A_DOUT to capture" port "into the functional port" bist_port "into the BIST port"}
foreach role [lsort [concat $west_column $east_column]] {
  foreach {group label} $labels {
    if {![info exists worst($role,$group)]} {
      judge 0 $role/$group "no macro $role in the database"
      continue
    }
    set missing $untimed($role,$group)
    if {$worst($role,$group) eq ""} {
      judge 0 $role/$group "$label: no timed path"
      continue
    }
    lassign $worst($role,$group) pin slack
    set detail [format "%s: worst %.3f ns at %s, limit %.2f" $label $slack $pin $margin]
    if {[llength $missing] > 0} {
      append detail ", untimed [llength $missing] pins [lrange $missing 0 3]"
    }
    judge [expr {$slack >= $margin && [llength $missing] == 0}] $role/$group $detail
  }
}

# WORST PATHS
set dout_pins [get_pins -quiet -of_objects $macros -filter "direction == output"]
set input_pins [get_pins -quiet -of_objects $macros -filter "direction == input"]
puts "Worst macro paths at the slow corner:"
foreach selection [list [list -through $dout_pins] [list -to $input_pins]] {
  foreach path_end [find_timing_paths {*}$selection -path_delay max -group_path_count 5 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set start [lindex $pins end]

    # The path runs back through the clock tree to the port, so the launch is its last register clock pin.
    # A top-level port is skipped because the pin property crashes on it.
    foreach pin [lreverse $pins] {
      if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin is_register_clock]} {
        set start $pin
      }
    }
    puts [format "  %7s ns  %s -> %s" [sta::format_time [$path_end slack] 3] \
      [get_full_name $start] [get_full_name [lindex $pins 0]]]
  }
}

if {$failures > 0} {
  puts "MACRO PATHS FAIL: $failures items on [file tail $odb]"
  exit 1
}
puts "MACRO PATHS PASS: [llength $timed] macro pins at least $margin ns on [file tail $odb]"
