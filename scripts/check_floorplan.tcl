source [file join [file dirname [info script]] .. flow outline.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box low_x low_y high_x high_y} {
  return [expr {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y}]
}

proc covers {box low_x low_y high_x high_y} {
  return [expr {[$box xMin] <= $low_x && [$box yMin] <= $low_y && [$box xMax] >= $high_x && [$box yMax] >= $high_y}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
judge [expr {[$die dx] == [$die dy] && [$die dx] == round($die_size * $dbu)}] die \
  "[um [$die dx]] x [um [$die dy]] um, planned $die_size"
set core_low [expr {round($core_margin * $dbu)}]
set core_high [expr {round(($core_margin + $core_size) * $dbu)}]
judge [expr {[$core xMin] == $core_low && [$core yMin] == $core_low && [$core xMax] == $core_high \
  && [$core yMax] == $core_high}] core \
  "([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um, planned side $core_size"

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The target holds for the final database. A database without a clock tree is judged on its cell area grown
# by the tree, hold buffers and repair that the last full run measured.
set growth 1.0
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] == 0} {
  set growth $placement_growth
}
set judged [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
judge [expr {abs($judged - $target_utilization) <= $utilization_window}] utilization \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2), %.1f%% with cells grown %.2f times, target %.0f%% within %.0f points" \
    $utilization [expr {$cell_area / $dbu / $dbu * 1e-6}] [expr {$macro_area / $dbu / $dbu * 1e-6}] $judged $growth \
    $target_utilization $utilization_window]

# PADS
# A pad's side is the die edge nearest to it, and pads are compared in the order of place_pads.
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
judge [expr {[llength $pads] == 64}] pad_count "[llength $pads] pads"
set supply_counts {}
set placed {}
foreach inst $pads {
  dict incr supply_counts [[$inst getMaster] getName]
}
foreach supply {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set count [expr {[dict exists $supply_counts $supply] ? [dict get $supply_counts $supply] : 0}]
  judge [expr {$count == 8}] supply_pads "$count $supply"
}
foreach inst $pads {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south $center_y north [expr {[$die yMax] - $center_y}] \
    west $center_x east [expr {[$die xMax] - $center_x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set position [expr {$side in {south north} ? $center_x : $center_y}]
  dict lappend placed $side [list [$inst getName] $position $box]
}
foreach side {south east north west} {
  set row [expr {[dict exists $placed $side] ? [lsort -index 1 -integer [dict get $placed $side]] : {}}]
  set names [lmap pad $row {lindex $pad 0}]
  judge [expr {$names eq [lrange [set pads_$side] 0 end]}] pads_$side "[llength $names] pads: [join $names { }]"
  set abutting {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    set previous [lindex $row [expr {$i - 1}] 2]
    set current [lindex $row $i 2]
    set gap [expr {$side in {south north} ? [$current xMin] - [$previous xMax] : [$current yMin] - [$previous yMax]}]
    if {$gap <= 0} {
      lappend abutting [lindex $row $i 0]
    }
  }
  judge [expr {[llength $abutting] == 0}] pad_spacing_$side "pads without a filler before them: $abutting"
}
foreach clock $clock_pads {
  set inst [$block findInst $clock]
  set box [$inst getBBox]
  set found 0
  foreach side {south east north west} {
    if {[lsearch [set pads_$side] $clock] < 0} {
      continue
    }
    set found 1
    set middle [expr {$side in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {abs($middle - [$die dx] / 2)}]
    judge [expr {$offset <= [$die dx] / 6}] clock_pad "$clock [um $offset] um from the middle of the $side side"
  }
  judge $found clock_pad_listed "$clock on a planned side"
}

# PAD LIST
# The integration notes publish doc/pads.csv. Its fields hold no commas or quotes, so a line splits on commas.
set pad_list [file join [file dirname [info script]] .. doc pads.csv]
if {[info exists ::env(CHECK_PAD_LIST)]} {
  set pad_list $::env(CHECK_PAD_LIST)
}
set listed {}
set malformed 0
if {[file readable $pad_list]} {
  set file [open $pad_list]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] ,]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
      incr malformed
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend listed $row
  }
}
judge [expr {[llength $listed] == 64 && $malformed == 0}] pad_list \
  "[llength $listed] pads and $malformed malformed lines in [file normalize $pad_list]"

# Package pins run counterclockwise from the north end of the west side.
set first_pin {west {17 -1} south {16 1} east {32 1} north {65 -1}}
foreach side {south east north west} {
  set expected [lsort -integer -index 0 [lmap entry $listed {
    if {[dict get $entry side] ne $side} continue
    list [dict get $entry position] [dict get $entry pad] [dict get $entry cell] [dict get $entry signal] \
      [dict get $entry pin]
  }]]
  set row [expr {[dict exists $placed $side] ? [lsort -index 1 -integer [dict get $placed $side]] : {}}]
  set differences {}
  if {[llength $expected] != [llength $row]} {
    lappend differences "[llength $row] placed, [llength $expected] listed"
  }
  lassign [dict get $first_pin $side] base step
  for {set i 0} {$i < min([llength $row], [llength $expected])} {incr i} {
    set placed_name [lindex $row $i 0]
    set inst [$block findInst $placed_name]
    set master [[$inst getMaster] getName]
    set pad_pin [$inst findITerm pad]
    set net [expr {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL" ? "" : [[$pad_pin getNet] getName]}]
    lassign [lindex $expected $i] position name cell signal pin
    if {$placed_name ne $name || $master ne $cell || $position != $i + 1 || $pin != $base + $step * ($i + 1)
        || ($pad_pin ne "NULL" && $net ne $signal)} {
      lappend differences "[expr {$i + 1}]: placed $placed_name $master $net, listed $name $cell $signal pin $pin"
    }
  }
  judge [expr {[llength $differences] == 0}] pad_list_$side \
    "[llength $row] placed pads, [llength $differences] differ from the list [lrange $differences 0 3]"
}

# KEEP-OUT
set keepout_low [expr {$core_high - round($keepout_size * $dbu)}]
set keepout [list $keepout_low $keepout_low $core_high $core_high]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [overlaps [$row getBBox] {*}$keepout]
}
judge [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows inside"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
    set placement_blocked 1
  }
}
judge $placement_blocked keepout_placement_blockage "hard placement blockage over the keep-out"
foreach layer_name $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box {*}$keepout]} {
      set blocked 1
    }
  }
  judge $blocked keepout_obstruction "$layer_name routing obstruction over the keep-out"
}

# ROUTED SHAPES
# Wires, vias, special wires, fill and pins are read in one pass, for the keep-out and for the signal layers.
# A via counts on both of its metals, so a TopVia1 landing in the keep-out is caught on Metal5.
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set layer_info {}
foreach layer [$tech getLayers] {
  dict set layer_info $layer [list [$layer getName] [$layer getRoutingLevel]]
}
set shapes {}
set high_signals {}
set shape_count 0

proc note_shape {owner signal box layers} {
  incr ::shape_count
  set inside 0
  set high 0
  foreach layer $layers {
    lassign [dict get $::layer_info $layer] name level
    if {!$inside && $name in $::keepout_layers && [overlaps $box {*}$::keepout]} {
      lappend ::shapes $owner/$name
      set inside 1
    }
    if {$signal && !$high && $level > $::top_level} {
      lappend ::high_signals $owner/$name
      set high 1
    }
  }
}

proc via_layers {via} {
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# The Tcl interface has no iterator over a wire's shapes, so they are read path by path.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        note_shape $name $signal $shape [via_layers $via]
      } else {
        note_shape $name $signal $shape [list [$shape getTechLayer]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          note_shape $name $signal $shape [via_layers $via]
        } else {
          note_shape $name $signal $shape [list [$shape getTechLayer]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        note_shape [$bterm getName] $signal $box [list [$box getTechLayer]]
      }
    }
  }

  # Guides are not drawn, but above Metal5 they show where a signal would be routed.
  if {$signal} {
    foreach guide [$net getGuides] {
      if {[lindex [dict get $layer_info [$guide getLayer]] 1] > $top_level} {
        lappend high_signals $name/guide
      }
    }
  }
}
foreach fill [$block getFills] {
  note_shape fill 0 [$fill getRect] [list [$fill getTechLayer]]
}
judge [expr {[llength $shapes] == 0}] keepout_shapes \
  "[llength $shapes] of $shape_count shapes on $keepout_layers inside [lrange $shapes 0 4]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set macros [lindex [split [$inst getName] "/."] end-1] $inst
  }
}
judge [expr {[lsort [dict keys $macros]] eq [lsort [concat $west_column $east_column]]}] macro_set \
  "[dict size $macros] macros: [lsort [dict keys $macros]]"
set halo [expr {round($macro_halo * $dbu)}]
foreach column {west east} {
  set previous_top $core_low
  foreach role [set ${column}_column] {
    if {![dict exists $macros $role]} {
      continue
    }
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    judge [expr {$status in {FIRM LOCKED COVER}}] macro_fixed "$role $status"
    set flush [expr {$column eq "west" ? [$box xMin] == $core_low : [$box xMax] == $core_high}]
    judge $flush macro_flush "$role at x [um [$box xMin]] to [um [$box xMax]], flush with the $column core edge"
    if {$previous_top == $core_low} {
      set stacked [expr {[$box yMin] == $core_low}]
    } else {
      set stacked [expr {[$box yMin] >= $previous_top + 2 * $halo}]
    }
    judge $stacked macro_order "$role from y [um [$box yMin]] to [um [$box yMax]], above the last by its band"
    set previous_top [expr {[$box yMax]}]

    set orient [$inst getOrient]
    judge [expr {$orient in {R0 MX MY R180} && [$box getDX] > [$box getDY]}] macro_orientation \
      "$role $orient, [um [$box getDX]] x [um [$box getDY]] um, horizontal"

    # Every signal pin lies on the edge that faces north into the band above.
    set low_y [$box yMax]
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set low_y [expr {min($low_y, [[$pin getBBox] yMin])}]
    }
    judge [expr {[$box yMax] - $low_y <= $dbu}] macro_pin_edge \
      "$role [$inst getOrient], signal pins within [um [expr {[$box yMax] - $low_y}]] um of its north edge"
  }
  if {$column eq "east"} {
    judge [expr {$previous_top + $halo <= $keepout_low}] macro_keepout "east column ends at [um $previous_top] um"
  }
}
set macro_list [dict values $macros]
for {set i 0} {$i < [llength $macro_list]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
    set box [[lindex $macro_list $j] getBBox]
    set other [[lindex $macro_list $i] getBBox]
    if {[overlaps $other [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]} {
      judge 0 macro_overlap "[[lindex $macro_list $i] getName] within the halo of [[lindex $macro_list $j] getName]"
    }
  }
}

# ROUTING LAYERS
set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set flow_bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set flow_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge [expr {$flow_bottom >= $bottom_level && $flow_top <= $top_level}] routing_layers \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), allowed [join $signal_layers { to }]"
judge [expr {[llength $high_signals] == 0}] signal_layers \
  "[llength $high_signals] signal pins, wires, vias or guides above [lindex $signal_layers 1] [lrange $high_signals 0 4]"

# SCAN SETTINGS
# The chains are stitched after global placement, so the scan stage's and the scan check's settings are held
# to the specification here. Both files are parsed and never sourced, because the stage runs when it is read.
set scan_chains 8              ;# chain k runs from smp_data[k] to sd_data[k]
set scan_input smp_data
set scan_output sd_data
set scan_balance 5.0           ;# percent of the longest chain

set scan_stage [file join [file dirname [info script]] .. flow scan_stitch.tcl]
if {[info exists ::env(CHECK_SCAN_STAGE)]} {
  set scan_stage $::env(CHECK_SCAN_STAGE)
}
set scan_check [file join [file dirname [info script]] .. scripts check_scan.tcl]
if {[info exists ::env(CHECK_SCAN_CHECK)]} {
  set scan_check $::env(CHECK_SCAN_CHECK)
}

# A setting counts only when every line that gives it gives the same value.
proc scan_settings {path} {
  set settings {}
  if {![file readable $path]} {
    return $settings
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {key pattern} {
    chain_count {(?n)^\s*set\s+chain_count\s+(\S+)}
    balance_limit {(?n)^\s*set\s+balance_limit\s+(\S+)}
    pad {findInst\s+(\w+)\$k\]}
    pad_pin {\$pad\s+findITerm\s+(\w+)\]}
    mux {regexp\s+"\(\^\|/\)(\w+)\$k\\\$"}
    mux_pin {\$(?:mux|scan_out\(\$k\))\s+findITerm\s+(\w+)\]}
  } {
    set values [lsort -unique [lmap {match value} [regexp -all -inline $pattern $text] {set value}]]
    if {[llength $values] == 1} {
      dict set settings $key [lindex $values 0]
    }
  }
  return $settings
}

proc pad_port {inst} {
  set pin [$inst findITerm pad]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [llength [[$pin getNet] getBTerms]] != 1} {
    return ""
  }
  return [[lindex [[$pin getNet] getBTerms] 0] getName]
}

# Ports reached from a net through buffers, inverters and output pads, each with its inversion.
proc driven_ports {net} {
  set ports {}
  set open [list [list $net 0]]
  set walked {}
  while {[llength $open]} {
    set open [lassign $open entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $inverted]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[$load isOutputSignal] || [dict exists $walked $inst]} {
        continue
      }
      dict set walked $inst 1
      if {[string match sg13g2_IOPad* $master]} {
        lappend ports [list [pad_port $inst] $inverted]
      } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate\w*|inv)_} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
          }
        }
      }
    }
  }
  return $ports
}

set instance_names [lmap inst [$block getInsts] {$inst getName}]
foreach path [list $scan_stage $scan_check] {
  set file_name [file normalize $path]
  set settings [scan_settings $path]

  set count [expr {[dict exists $settings chain_count] ? [dict get $settings chain_count] : "not found"}]
  judge [expr {[string is integer -strict $count] && $count == $scan_chains}] scan_chains \
    "chain_count $count in $file_name, specified $scan_chains"

  # Chain inputs
  set last [expr {$scan_chains - 1}]
  if {[dict exists $settings pad] && [dict exists $settings pad_pin]} {
    set pad [dict get $settings pad]
    set pad_pin [dict get $settings pad_pin]
    set wrong {}
    for {set k 0} {$k < $scan_chains} {incr k} {
      set inst [$block findInst $pad$k]
      if {$inst eq "NULL"} {
        lappend wrong "no $pad$k"
        continue
      }
      set pin [$inst findITerm $pad_pin]
      set port [pad_port $inst]
      set output [expr {$pin ne "NULL" && [$pin isOutputSignal]}]
      if {!$output || $port ne "$scan_input\[$k\]"} {
        lappend wrong "$pad$k on [expr {$port eq "" ? "no port" : $port}][expr {$output ? "" : " without an output $pad_pin"}]"
      }
    }
    judge [expr {[llength $wrong] == 0}] scan_inputs \
      "chain K starts at ${pad}K/$pad_pin in $file_name, specified $scan_input\[K\] for K = 0 to\
      $last[expr {[llength $wrong] ? ", [llength $wrong] differ: [join [lrange $wrong 0 3] {; }]" : ""}]"
  } else {
    judge 0 scan_inputs "no single pad and pin of chain K (findInst NAME\$k, \$pad findITerm PIN) in $file_name"
  }

  # Chain outputs
  if {[dict exists $settings mux] && [dict exists $settings mux_pin]} {
    set mux [dict get $settings mux]
    set mux_pin [dict get $settings mux_pin]
    set wrong {}
    for {set k 0} {$k < $scan_chains} {incr k} {
      set matches [concat [lsearch -all -inline -exact $instance_names $mux$k] \
        [lsearch -all -inline -glob $instance_names */$mux$k]]
      if {[llength $matches] != 1} {
        lappend wrong "[llength $matches] instances $mux$k"
        continue
      }
      set inst [$block findInst [lindex $matches 0]]
      set pin [$inst findITerm $mux_pin]
      if {$pin eq "NULL" || [$pin isOutputSignal]} {
        lappend wrong "$mux$k without an input $mux_pin"
      }
      set ports {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend ports {*}[driven_ports [$pin getNet]]
        }
      }
      if {$ports ne [list [list "$scan_output\[$k\]" 0]]} {
        set reached [lmap entry $ports {
          lassign $entry port inverted
          expr {$inverted ? "$port inverted" : $port eq "" ? "a pad without a port" : $port}
        }]
        lappend wrong "$mux$k drives [expr {[llength $reached] ? [join $reached {, }] : "no port"}]"
      }
    }
    judge [expr {[llength $wrong] == 0}] scan_outputs \
      "chain K ends at ${mux}K/$mux_pin in $file_name, specified $scan_output\[K\] for K = 0 to\
      $last[expr {[llength $wrong] ? ", [llength $wrong] differ: [join [lrange $wrong 0 3] {; }]" : ""}]"
  } else {
    judge 0 scan_outputs "no single mux and pin of chain K (regexp \"(^|/)NAME\$k\\\$\", findITerm PIN) in $file_name"
  }
}

set file_name [file normalize $scan_check]
set settings [scan_settings $scan_check]
set limit [expr {[dict exists $settings balance_limit] ? [dict get $settings balance_limit] : "not found"}]
judge [expr {[string is double -strict $limit] && $limit >= 0 && $limit <= $scan_balance}] scan_balance \
  "balance_limit $limit in $file_name, specified $scan_balance%"

if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures items on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "FLOORPLAN PASS: [file tail $::env(CHECK_ODB)]"
