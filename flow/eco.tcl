source [file join [file dirname [info script]] stage.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

# PARASITICS
# The routed wires were extracted in a session of its own (flow/extract.tcl), with the kit's rules, the
# technology LEF's cut resistances and sign-off's corner scales, so the repair sees the slack that sign-off will
# judge.
set parasitics $::env(FLOW_DIR)/${from}_parasitics/parasitics
proc read_extraction {} {
  global parasitics
  read_spef -corner slow $parasitics/slow_1p08V_125C.spef
  read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
}
read_extraction
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "ECO start (%s): setup %.3f ns, hold %.3f ns" [file rootname [file tail $::env(FLOW_SDC)]] $setup_before $hold_before]

# A database that meets timing on its extracted wires is kept as the router left it.
if {$setup_before < 0.0 || $hold_before < 0.0} {
  # REPAIR
  # Only new and resized cells may move, so every other cell is locked through legalization, and only the
  # nets of the cells that changed lose their wires.
  # An instance counts as changed when its master or any pin's net differs afterwards, because the repair's
  # pin swaps keep the master, and their nets' old wires would still end on the swapped pins.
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
  # Setup is mended by sizing and pin swaps alone. Buffer removal crashed the resizer (signal 11 in
  # stitchTrees) with the SPEF read, and a new buffer stopped it with RSZ-0074, because the incremental
  # global route held no complete tree for the net.
  #
  # The resizer times the nets of the cells that it changes on estimates that leave out most of their wire: on
  # run E's routed database its first pass claimed +0.024 ns, the same moves on the extracted wires gave
  # -0.030 ns, and the routed result -0.102 ns. Each round therefore reads the extraction again, so that the
  # changed nets carry their routed wire with the new pin loads, and the next round repairs what the last one
  # made worse. The rounds stop when the extracted wires meet the margin, or after four rounds. On run E's
  # routed database four rounds reached +0.069 ns on the extracted wires, and the reroute of their 43 nets
  # left -0.027 ns at one endpoint, against -0.102 ns from one round. That reroute lost 0.096 ns against the
  # extracted wires of the rounds, so the margin is 0.12 ns: a repair that meets it keeps about +0.02 ns after
  # a reroute that loses as much as that one did.
  set margin 0.12
  for {set round 1} {$round <= 4} {incr round} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "sizeup,swap" -verbose
    set estimated [worst_slack -max]
    read_extraction
    set extracted [worst_slack -max]
    puts [format "ECO round %d: setup %.3f ns on the resizer's estimate, %.3f ns on the extracted wires" \
      $round $estimated $extracted]
    if {$extracted >= $margin} {
      break
    }
  }
  repair_timing -hold -hold_margin 0.03 -verbose

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [connections $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] cells changed or added, [dict size $touched] nets to route again"
  global_route -end_incremental

  # ROUTE
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  set route_arguments [list -output_drc $::env(FLOW_DIR)/${to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  # The router can stop on a pin without an access point (DRT-1231) on a net that kept its wires. Every signal
  # net then loses its wires, keeping the guides, and the whole design is routed again.
  if {[llength $changed] > 0} {
    if {[catch {detailed_route {*}$route_arguments} message]} {
      puts "ECO: detailed_route stopped ($message), routing every signal net again"
      foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      detailed_route {*}$route_arguments
    }
  }

  # ANTENNAS
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    incr rounds
  }
  check_antennas -report_file $::env(FLOW_DIR)/${to}_antenna.rpt
} else {
  puts "ECO: no violation, routed database kept"
}
save_stage $to.odb
