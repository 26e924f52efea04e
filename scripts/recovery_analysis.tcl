cd [file join [file dirname [info script]] ..]
source flow/outline.tcl
source scripts/clock_walk.tcl

# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc required {name} {
  set value [setting $name ""]
  if {$value eq ""} {
    utl::error FLW 350 "$name is not set"
  }
  return $value
}
proc readable {file} {
  if {![file readable $file]} {
    utl::error FLW 351 "$file is missing"
  }
  return $file
}

set parts [setting CHECK_PARTS "tree ties constants"]
foreach part $parts {
  if {$part ni {tree ties constants timing correlation}} {
    utl::error FLW 352 "CHECK_PARTS holds $part, not tree, ties, constants, timing or correlation"
  }
}
set odb [expr {$parts eq "correlation" ? "" : [readable [required CHECK_ODB]]}]
set sdc [readable [setting CHECK_SDC constraints/func.sdc]]
set lib_dir [setting CHECK_LIB_DIR [file join [file dirname $odb] lib]]
set report_file [setting CHECK_REPORT ""]
set tie_radius [setting CHECK_TIE_RADIUS 60.0]   ;# um, tie sharing estimate
set tie_fanout 8

set periods {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    dict set periods $clock $period
  }
}
close $channel

set lines {}
proc say {args} {
  foreach line $args {
    lappend ::lines $line
  }
}
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc count_area {table key inst} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0}
  }
  lassign $sums($key) count area
  set sums($key) [list [incr count] [expr {$area + [area_of $inst]}]]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# DATABASE
# Timing reads both corners and the stage's parasitics. The other parts need the database alone.
if {"timing" in $parts} {
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  define_corners slow fast
  foreach library [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $lib_dir/${macro_master}_slow_1p08V_125C.lib] {
    read_liberty -corner slow [readable $library]
  }
  foreach library [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $lib_dir/${macro_master}_fast_1p32V_m55C.lib] {
    read_liberty -corner fast [readable $library]
  }
}
if {$odb ne ""} {
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  say "Recovery analysis of [file tail $odb] ([file normalize $odb])"
}

# CLOCK TREE BY STEP
# The walk also tells each register's clock and gate, which the hold classes need.
if {"tree" in $parts || "timing" in $parts} {
  walk_clock_tree $block $periods
  foreach entry $registers {
    lassign $entry inst pin clock depth gate
    set register_clock($inst) [list $clock $gate]
  }
}

if {"tree" in $parts} {
  # A builder buffer is a leaf when it drives registers or gates, a trunk when it drives two or more tree
  # cells, and a chain when it drives exactly one, which only delays the branch below it.
  set tree_cells {}
  foreach entry $tree {
    dict set tree_cells [lindex $entry 0] 1
  }
  array set by_step {}
  array set by_master {}
  array set by_builder {}
  foreach entry $tree {
    lassign $entry inst clock level gate
    set master [[$inst getMaster] getName]
    set step [tree_step [$inst getName] $master]
    count_area by_step $step $inst
    count_area by_master "$step|$master" $inst
    if {$step eq "builder tree"} {
      set cells 0
      set sinks 0
      set output [output_net $inst]
      foreach load [expr {$output eq "NULL" ? {} : [net_loads $output]}] {
        if {[dict exists $tree_cells [$load getInst]]} {
          incr cells
        } else {
          incr sinks
        }
      }
      if {$sinks > 0} {
        set shape "leaf"
      } elseif {$cells == 1} {
        set shape "chain (one tree cell)"
      } elseif {$cells > 1} {
        set shape "trunk"
      } else {
        set shape "no load"
      }
      count_area by_builder "[expr {$gate eq "" ? "ungated" : "gated"}] $shape" $inst
    }
  }

  say "" "Clock tree cells by the step that made them (count, um2)"
  say [format "%-24s %-18s %7s %10s" step cell count area]
  set plan_count 0
  set plan_area 0.0
  foreach key [lsort [array names by_master]] {
    lassign [split $key |] step master
    lassign $by_master($key) count area
    say [format "%-24s %-18s %7d %10.0f" $step $master $count $area]
  }
  say [format "%-24s %-18s %7s %10s" "" "" ----- ------]
  foreach step [lsort [array names by_step]] {
    lassign $by_step($step) count area
    say [format "%-24s %-18s %7d %10.0f" $step "all" $count $area]
    if {$step in {"builder tree" "builder dummy load" "split" "far leaf" "macro clock"}} {
      incr plan_count $count
      set plan_area [expr {$plan_area + $area}]
    }
  }
  say [format "Builder, split, far-leaf and macro buffers: %d cells, %.4f mm2 (cell_growth.tcl's clock class)" \
    $plan_count [expr {$plan_area / 1e6}]]
  say "" "Builder tree buffers by position" [format "%-32s %7s %10s" "" count area]
  foreach key [lsort [array names by_builder]] {
    lassign $by_builder($key) count area
    say [format "%-32s %7d %10.0f" $key $count $area]
  }
  say [format "Clock loads: %d registers, %d macro clock pins, %d test clock mux inputs, %d others" \
    [llength $registers] $macro_pins [llength $test_taps] [llength $other_loads]]
}

# TIE CELLS
# Each tied pin is classed by what it holds. The sharing estimate groups the pins of one polarity greedily:
# the westmost free pin opens a group, which takes the nearest free pins within the radius, up to the fanout.
if {"ties" in $parts} {
  proc tie_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $::macro_master} {
      if {[regexp {^(A_BIST_BM|A_DLY)} $pin -> port]} {
        return $port
      }
      return "SRAM [regsub {\[\d+\]$} $pin {}]"
    }
    if {[is_register $master]} {
      if {$pin eq "RESET_B"} {
        return [expr {[string match sg13g2_dl* $master] ? "RESET_B of a latch" : "RESET_B of a scan flop"}]
      }
      return "register $pin"
    }
    if {[$inst isBlock] || [[$inst getMaster] isPad]} {
      return "pad or macro $pin"
    }
    return "logic-gate input"
  }

  array set tie_classes {}
  set distances {}
  set pins {}
  set tie_count 0
  set tie_area 0.0
  set loads_per_tie {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)} $master -> polarity]} {
      continue
    }
    incr tie_count
    set tie_area [expr {$tie_area + [area_of $inst]}]
    set net [output_net $inst]
    set loads [expr {$net eq "NULL" ? {} : [net_loads $net]}]
    dict incr loads_per_tie [llength $loads]
    foreach load $loads {
      set class [tie_class $load]
      dict incr tie_classes($class) $polarity
      if {[$inst isPlaced]} {
        lassign [centre $inst] tie_x tie_y
        lassign [centre [$load getInst]] x y
        if {[[[$load getInst] getMaster] isBlock]} {
          set box [$load getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        lappend distances [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        lappend pins [list $x $y $polarity]
      }
    }
  }
  if {$tie_count == 0} {
    utl::error FLW 353 "[file tail $odb] holds no tie cell"
  }
  say "" [format "Tie cells: %d, %.0f um2, tied pins by class" $tie_count $tie_area]
  say [format "%-28s %7s %7s %7s" class tiehi tielo total]
  set total_pins 0
  foreach class [lsort [array names tie_classes]] {
    set high [expr {[dict exists $tie_classes($class) hi] ? [dict get $tie_classes($class) hi] : 0}]
    set low [expr {[dict exists $tie_classes($class) lo] ? [dict get $tie_classes($class) lo] : 0}]
    say [format "%-28s %7d %7d %7d" $class $high $low [expr {$high + $low}]]
    incr total_pins [expr {$high + $low}]
  }
  say [format "%-28s %23d" "tied pins" $total_pins]
  say "Tie cells by number of pins held: [lsort -stride 2 -integer -index 0 $loads_per_tie]"

  # Before global placement every cell sits where the floorplan put it, and distances mean nothing.
  set spots {}
  foreach pin $pins {
    dict set spots [lrange $pin 0 1] 1
  }
  if {[dict size $spots] > [llength $pins] / 10} {
    say [format "Tie to pin, Manhattan: median %.1f um, 90%% %.1f um, max %.1f um" [percentile $distances 0.5] \
      [percentile $distances 0.9] [tcl::mathfunc::max {*}$distances]]
    foreach radius [lsort -real -unique [list 30.0 $tie_radius 120.0]] {
      set groups 0
      foreach polarity {hi lo} {
        array unset bucket
        set free {}
        foreach pin $pins {
          lassign $pin x y pin_polarity
          if {$pin_polarity eq $polarity} {
            lappend free [list $x $y]
          }
        }
        set free [lsort -real -index 0 $free]
        set index 0
        foreach pin $free {
          lassign $pin x y
          lappend bucket([expr {int($x / $radius)}],[expr {int($y / $radius)}]) $index
          incr index
        }
        set taken {}
        set index 0
        foreach pin $free {
          if {[dict exists $taken $index]} {
            incr index
            continue
          }
          lassign $pin x y
          set column [expr {int($x / $radius)}]
          set row [expr {int($y / $radius)}]
          set near {}
          for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
              if {![info exists bucket([expr {$column + $i}],[expr {$row + $j}])]} {
                continue
              }
              foreach other $bucket([expr {$column + $i}],[expr {$row + $j}]) {
                if {$other == $index || [dict exists $taken $other]} {
                  continue
                }
                lassign [lindex $free $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance <= $radius} {
                  lappend near [list $distance $other]
                }
              }
            }
          }
          dict set taken $index 1
          foreach member [lrange [lsort -real -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
            dict set taken [lindex $member 1] 1
          }
          incr groups
          incr index
        }
      }
      say [format "Shared ties of up to %d pins within %.0f um of the first pin: %d" $tie_fanout $radius $groups]
    }
  } else {
    say "Cells are not placed in this database, so distances and sharing are not measured."
  }
}

# CONSTANT GATE INPUTS
# A logic gate whose input comes straight from a tie. Synthesis makes the tie inside the module that drives
# the constant, so the tie's name gives the source module and the gate's name the module that receives it.
# On the synthesized database one tie still drives every such pin, and its net carries the parent's name.
if {"constants" in $parts} {
  proc module_of {name} {
    set name [string map {\\ {}} $name]
    set last [string last / $name]
    return [expr {$last < 0 ? "(top)" : [string range $name 0 [expr {$last - 1}]]}]
  }
  array set by_module {}
  array set by_source {}
  array set by_cell {}
  set examples {}
  set constant_gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)} $master -> polarity]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set source [module_of [$inst getName]]
    # Synthesis buffers a constant output port. Such buffers are followed to the gates behind them, and the
    # port's net names the constant.
    set reached {}
    foreach load [net_loads $net] {
      lappend reached [list $load $net]
    }
    set ends {}
    while {[llength $reached] > 0} {
      set reached [lassign $reached item]
      lassign $item load through
      set output [output_net [$load getInst]]
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] && $output ne "NULL"} {
        foreach next [net_loads $output] {
          lappend reached [list $next $output]
        }
      } else {
        lappend ends $item
      }
    }
    foreach item $ends {
      lassign $item load through
      regsub -all {\\?\[\d+\\?\]} [string map {\\ {}} [$through getName]] {} net_name
      regsub -all {\d+} $net_name N net_name
      set gate [$load getInst]
      set gate_master [[$gate getMaster] getName]
      if {[is_register $gate_master] || [[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} {
        continue
      }
      incr constant_gates
      set module [module_of [$gate getName]]
      dict incr by_module($module) $polarity
      dict incr by_source($source|$module|$net_name) $polarity
      dict incr by_cell($gate_master) $polarity
      if {![dict exists $examples $source|$module]} {
        set inputs {}
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $load} {
            lappend inputs "[[$iterm getMTerm] getName]=[string map {\\ {}} [[$iterm getNet] getName]]"
          }
        }
        dict set examples $source|$module "[string map {\\ {}} [$gate getName]]/[[$load getMTerm] getName]\
 ($gate_master, tie$polarity [string map {\\ {}} [$inst getName]], other inputs [join $inputs {, }])"
      }
    }
  }
  proc polarity_row {label counts} {
    set high [expr {[dict exists $counts hi] ? [dict get $counts hi] : 0}]
    set low [expr {[dict exists $counts lo] ? [dict get $counts lo] : 0}]
    return [format "  %-60s %6d %6d" $label $high $low]
  }
  if {$constant_gates == 0} {
    say "" "Constant gate inputs: none"
  } else {
    say "" "Logic-gate inputs driven by a tie cell: $constant_gates (tiehi, tielo)"
    say "By the module of the gate"
    foreach module [lsort [array names by_module]] {
      say [polarity_row $module $by_module($module)]
    }
    say "By the module that makes the constant, the gate's module and the tie's net"
    foreach key [lsort [array names by_source]] {
      lassign [split $key |] source module net_name
      say [polarity_row "$source -> $module ($net_name)" $by_source($key)]
    }
    say "By cell type"
    foreach cell [lsort [array names by_cell]] {
      say [polarity_row $cell $by_cell($cell)]
    }
    say "One example for each source and module"
    dict for {key example} $examples {
      say "  $example"
    }
  }
}

# TIMING
# Setup at the slow corner and hold at the fast corner in the functional mode, on the parasitics that the
# stage itself used: the placement estimate at the tree, the router's estimate at global route, and an
# extraction (slow_1p08V_125C.spef and fast_1p32V_m40C.spef in CHECK_PARASITICS) after routing.
if {"timing" in $parts} {
  set parasitics [required CHECK_PARASITICS]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source flow/rc.tcl
  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      set spef_files [list [readable $parasitics/slow_1p08V_125C.spef] [readable $parasitics/fast_1p32V_m40C.spef]]
      # Under a kept module the tree builder escapes the slashes in its names (clknet_0_u_core\/u_csr/last_clk).
      # The flow's own extraction keeps them, and sign-off's writes them plain, so the names are made plain
      # for the latter, in memory only.
      if {[catch {exec grep -m1 -c {\\/} [lindex $spef_files 0]}]} {
        foreach object [concat [$block getInsts] [$block getNets]] {
          if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
          }
        }
      }
      foreach corner {slow fast} spef $spef_files {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
      }
    }
  }
  say "" "Timing on [expr {$parasitics in {placement global_route} ? "the $parasitics estimate" : $parasitics}], func mode"
  say [format "Worst setup (slow) %.3f ns, TNS %.3f ns, worst hold (fast) %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

  proc ends_of {side corner} {
    sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint
  }
  proc pin_inst {pin} {
    if {[$pin is_top_level_port]} {
      return ""
    }
    return [sta::sta_to_db_inst [$pin instance]]
  }

  # Setup endpoints and clock-gate enables
  set enables {}
  set setup_ends {}
  foreach end [ends_of max slow] {
    set pin [$end pin]
    lappend setup_ends [list [expr {[$end slack] * 1e9}] [get_full_name $pin]]
    set inst [pin_inst $pin]
    if {$inst ne "" && [string match sg13g2_slgcp* [[$inst getMaster] getName]] && [$end check_role] eq "setup"} {
      set start [get_property $end startpoint]
      lappend enables [list [expr {[$end slack] * 1e9}] [get_full_name $pin] [get_full_name $start]]
    }
  }
  set enables [lsort -real -index 0 $enables]
  set failing 0
  foreach enable $enables {
    incr failing [expr {[lindex $enable 0] < 0}]
  }
  say "Worst five setup endpoints (slack ns):"
  foreach entry [lrange [lsort -real -index 0 $setup_ends] 0 4] {
    say [format "  %7.3f  %s" {*}$entry]
  }
  say "Clock-gate enables: [llength $enables] timed, $failing below zero, the worst ten (slack ns, enable, startpoint):"
  foreach enable [lrange $enables 0 9] {
    lassign $enable slack pin start
    say [format "  %7.3f  %s  from %s" $slack $pin $start]
  }

  # Clock-pin slew
  set worst_slew {0.0 ""}
  foreach entry $registers {
    lassign $entry inst clock_pin
    set pin [sta::find_pin "[$inst getName]/$clock_pin"]
    if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
      set worst_slew {}
      break
    }
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
  }
  if {$worst_slew eq ""} {
    say "Register clock-pin slew was not read."
  } else {
    say [format "Worst register clock-pin slew (slow) %.1f ps at %s" [expr {[lindex $worst_slew 0] * 1e3}] [lindex $worst_slew 1]]
  }

  # Hold endpoint classes
  proc hold_class {end} {
    set pin [$end pin]
    set inst [pin_inst $pin]
    if {$inst eq ""} {
      return "output port"
    }
    set master [[$inst getMaster] getName]
    set name [[sta::sta_to_db_pin $pin] getMTerm]
    set port [$name getName]
    if {$master eq $::macro_master} {
      if {[string match A_BIST_* $port]} {
        return "SRAM A_BIST_*"
      }
      return "SRAM [regsub {\[\d+\]$} $port {}]"
    }
    if {[string match sg13g2_slgcp* $master]} {
      return "clock-gate enable"
    }
    if {[$end check_role] eq "removal"} {
      return "reset removal"
    }
    if {$port eq "SCE"} {
      return "scan enable (SCE)"
    }

    # Register endpoints by their worst path's launch: a scan data pin takes the chain's previous flop.
    set kind [expr {$port eq "SCD" ? "scan data (SCD)" : "register"}]
    set start [pin_inst [get_property $end startpoint]]
    if {$start eq ""} {
      return "$kind from input port"
    }
    if {[[$start getMaster] getName] eq $::macro_master} {
      return "$kind from SRAM"
    }
    if {![info exists ::register_clock($inst)] || ![info exists ::register_clock($start)]} {
      return "$kind from other"
    }
    lassign $::register_clock($inst) end_clock end_gate
    lassign $::register_clock($start) start_clock start_gate
    if {$end_clock ne "clk_core" || $start_clock ne "clk_core"} {
      return "$kind, link and SPI"
    }
    if {$end_gate eq $start_gate} {
      return "$kind, core, one tree"
    }
    return "$kind, core, across gates"
  }

  array set hold {}
  array set class_of_pin {}
  set endpoint_rows {}
  foreach end [ends_of min fast] {
    set class [hold_class $end]
    set slack [expr {[$end slack] * 1e9}]
    if {![[$end pin] is_top_level_port]} {
      set name [[sta::sta_to_db_pin [$end pin]] getName]
      set class_of_pin($name) $class
      set slack_of_pin($name) $slack
      lappend endpoint_rows [join [list [string map {\\ {}} $name] $class [format %.4f $slack]] \t]
    }
    if {![info exists hold($class)]} {
      set hold($class) [list 0 $slack 0]
    }
    lassign $hold($class) count worst under
    set hold($class) [list [incr count] [expr {min($worst, $slack)}] [expr {$under + ($slack < 0.1)}]]
  }

  set table_file [setting CHECK_TABLE ""]
  if {$table_file ne ""} {
    set out [open $table_file w]
    puts $out [join $endpoint_rows \n]
    close $out
  }

  # The tree stage's last hold repair is the one in shift mode. Its buffers are the last ones that the stage
  # named, as many as its log's last RSZ-0032 line gives, because the resizer numbers its buffers in order.
  set shift_buffers {}
  set tree_odb [setting CHECK_TREE_ODB ""]
  set tree_log [setting CHECK_TREE_LOG ""]
  if {$tree_odb ne "" && $tree_log ne ""} {
    set channel [open [readable $tree_log]]
    set inserted [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]]
    close $channel
    if {[llength $inserted] == 0} {
      utl::error FLW 354 "$tree_log reports no hold repair"
    }
    set shift_count [lindex $inserted end]
    set tree_db [odb::dbDatabase_create]
    odb::read_db $tree_db [readable $tree_odb]
    set numbers {}
    foreach inst [[[$tree_db getChip] getBlock] getInsts] {
      if {[regexp {(^|/)hold(\d+)$} [$inst getName] -> prefix number]} {
        lappend numbers [list $number [$inst getName]]
      }
    }
    odb::dbDatabase_destroy $tree_db
    foreach entry [lrange [lsort -integer -index 0 $numbers] end-[expr {$shift_count - 1}] end] {
      dict set shift_buffers [lindex $entry 1] 1
    }
    say "Shift-mode hold repair at the tree stage: $shift_count buffers ([file tail $tree_log])"
  } else {
    say "Shift-mode hold buffers are not told apart (CHECK_TREE_ODB and CHECK_TREE_LOG not given)."
  }

  # A hold buffer is followed through its chain to the endpoints it delays, and through logic where the chain
  # ends on a gate. It counts for the class of its worst endpoint.
  array set buffers {}
  set spread 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
      continue
    }
    if {[dict exists $shift_buffers [$inst getName]]} {
      count_area buffers "shift-mode repair at the tree stage" $inst
      continue
    }
    set reached {}
    set pending [list [output_net $inst]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [net_loads $net] {
        set name [$load getName]
        if {[regexp {(^|/)hold\d+$} [[$load getInst] getName]]} {
          lappend pending [output_net [$load getInst]]
        } elseif {[info exists class_of_pin($name)]} {
          lappend reached $name
        } else {
          foreach pin [get_fanout -from [sta::find_pin $name] -endpoints_only] {
            if {![$pin is_top_level_port]} {
              set end_name [[sta::sta_to_db_pin $pin] getName]
              if {[info exists class_of_pin($end_name)]} {
                lappend reached $end_name
              }
            }
          }
        }
      }
    }
    if {[llength $reached] == 0} {
      count_area buffers "no timed endpoint" $inst
      continue
    }
    set worst [lindex [lsort -real -index 1 [lmap name $reached {list $name $slack_of_pin($name)}]] 0 0]
    count_area buffers $class_of_pin($worst) $inst
    if {[llength [lsort -unique [lmap name $reached {set class_of_pin($name)}]]] > 1} {
      incr spread
    }
  }
  say "$spread hold buffers reach endpoints of more than one class and count for their worst endpoint's."

  say "" "Hold by endpoint class (fast corner) and the hold buffers in front of each class"
  say [format "%-40s %9s %9s %9s %8s %10s" class endpoints "worst ns" "<0.1 ns" buffers "area um2"]
  foreach class [lsort -unique [concat [array names hold] [array names buffers]]] {
    lassign [expr {[info exists hold($class)] ? $hold($class) : {0 {} 0}}] count worst under
    lassign [expr {[info exists buffers($class)] ? $buffers($class) : {0 0.0}}] buffer_count buffer_area
    if {$worst ne ""} {
      set worst [format %.3f $worst]
    } else {
      set worst -
    }
    say [format "%-40s %9d %9s %9d %8d %10.0f" $class $count $worst $under $buffer_count $buffer_area]
  }
}

# HOLD CORRELATION
# Each stage's hold slack at an endpoint against sign-off's, from the endpoint tables that the timing part
# writes (CHECK_TABLE). The stage reads optimistic where its slack exceeds sign-off's. Endpoints that later
# hold repair delayed read pessimistic instead, so only the optimistic side sets a stage margin.
if {"correlation" in $parts} {
  proc read_endpoints {file} {
    set slacks {}
    set channel [open [readable $file]]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] pin class slack
      dict set slacks $pin [list $class $slack]
    }
    close $channel
    if {[dict size $slacks] == 0} {
      utl::error FLW 355 "$file holds no endpoint"
    }
    return $slacks
  }
  set signoff [read_endpoints [required CHECK_SIGNOFF_TABLE]]
  set near [setting CHECK_NEAR 0.3]   ;# ns, stage slack below which an endpoint counts
  say "" "Hold at the fast corner, stage against sign-off, endpoints under $near ns at the stage"
  say [format "%-10s %-40s %6s %8s %8s %8s %8s %8s" stage class count "stage" "sign-off" "median" "99%" "most"]
  say [format "%-10s %-40s %6s %8s %8s %8s %8s %8s" "" "" "" "worst" "worst" optimism optimism optimism]
  foreach entry [required CHECK_STAGE_TABLES] {
    lassign [split $entry =] stage file
    set stage_slacks [read_endpoints $file]
    array unset gaps
    array unset worst_stage
    array unset worst_signoff
    dict for {pin value} $stage_slacks {
      lassign $value class slack
      if {$slack >= $near || ![dict exists $signoff $pin]} {
        continue
      }
      set final [lindex [dict get $signoff $pin] 1]
      foreach key [list $class "all classes"] {
        lappend gaps($key) [expr {$slack - $final}]
        set worst_stage($key) [expr {[info exists worst_stage($key)] ? min($worst_stage($key), $slack) : $slack}]
        set worst_signoff($key) [expr {[info exists worst_signoff($key)] ? min($worst_signoff($key), $final) : $final}]
      }
    }
    foreach key [lsort [array names gaps]] {
      say [format "%-10s %-40s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $stage $key [llength $gaps($key)] $worst_stage($key) \
        $worst_signoff($key) [percentile $gaps($key) 0.5] [percentile $gaps($key) 0.99] [tcl::mathfunc::max {*}$gaps($key)]]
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
