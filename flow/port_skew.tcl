source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from.odb
set ::clock_tree_built 1

# Arrivals are those of functional mode. load_stage releases the test pins, and with test_mode free clk_core
# also reaches the link registers through the link clock mux.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] layers.tcl]
set_signal_layers

set parasitics $::env(FLOW_DIR)/${from}_parasitics/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LINK PORT REGISTERS
# The registers that take smp_data, smp_valid and smp_frame at D, and those that drive sd_data and sd_valid.
set link_registers [dict create]
foreach pin [all_registers -clock clk_link -clock_pins] {
  dict set link_registers [get_full_name [$pin instance]] $pin
}
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {smp_data[*] smp_valid smp_frame}] -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $link_registers $name] && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers $name input
  }
}
foreach pin [get_fanin -to [get_ports {sd_data[*] sd_valid}] -startpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $link_registers $name]} {
    dict set port_registers $name output
  }
}

# ARRIVALS
# Sign-off holds each port register's clock within 0.6 ns of the mean over every clk_link register. The port
# registers stand at the die's west and east edges, on the far buffers that the tree stage adds for loads more
# than 150 um from their leaf, so they take the level above the leaf plus a long wire and one more buffer.
set total 0.0
dict for {name pin} $link_registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [dict size $link_registers]}]
puts [format "clk_link: %d registers, mean arrival %.3f ns at the slow corner" [dict size $link_registers] $mean]

# Registers more than 0.2 ns after the mean are moved, which leaves margin under the limit for the tree's own
# spread once their new buffer is placed.
set late {}
dict for {name direction} $port_registers {
  set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
  set time [arrival $iterm]
  puts [format "  %-6s %-45s %.3f ns (%+.3f)" $direction $name $time [expr {$time - $mean}]]
  if {$time - $mean > 0.2} {
    lassign [inst_centre [$iterm getInst]] x y
    lappend late [list $x $y $iterm]
  }
}
puts "[llength $late] of [dict size $port_registers] port registers to move"

# GROUPS
# Each group takes the late registers within 250 um of its first, at most 8, so that its new buffer stands
# within about 125 um of every clock pin that it drives.
set group_limit [expr {250 * $dbu}]
set late [lsort -integer -index 1 [lsort -integer -index 0 $late]]
set groups {}
while {[llength $late] > 0} {
  lassign [lindex $late 0] seed_x seed_y
  set group {}
  set rest {}
  foreach member $late {
    lassign $member x y
    if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit} {
      lappend group $member
    } else {
      lappend rest $member
    }
  }
  lappend groups $group
  set late $rest
}

# FEED
# Each group's buffer is fed from the first tree net, walking back from its first register, that is driven at
# least 0.3 ns before the mean. The new buffer and its input wire of up to 1 mm take about that at the slow
# corner, so the group lands near the mean. The walk stops at the clock mux.
proc feed_net {iterm lead} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]] || [arrival $driver] <= $lead} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched [dict create]
set emptied [dict create]

remove_fillers
global_route -start_incremental

# REHANG
set index 0
foreach group $groups {
  set feed [feed_net [lindex $group 0 2] [expr {$mean - 0.3}]]
  set name "clkbuf_link_port$index"
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  set branch [odb::dbNet_create $block clknet_link_port$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $branch
  dict set touched [$feed getName] $feed
  dict set touched [$branch getName] $branch
  set sum_x 0
  set sum_y 0
  foreach member $group {
    lassign $member x y iterm
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    dict set emptied [$old getName] $old
    $iterm disconnect
    $iterm connect $branch
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $group]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d registers, fed from %s (driven at %.3f ns)" $name $count [$feed getName] \
    [arrival [net_driver $feed]]]
  incr index
}

# EMPTIED LEAVES
# A far buffer whose registers have all moved drives nothing, so it goes with its net.
dict for {name net} $emptied {
  if {[llength [net_loads $net]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set input [[[$driver getInst] findITerm A] getNet]
  dict set touched [$input getName] $input
  puts "[[$driver getInst] getName] drives nothing now and is removed"
  odb::dbInst_destroy [$driver getInst]
  dict unset touched $name
  odb::dbNet_destroy $net
}

# PLACEMENT AND ROUTING
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend unchanged $inst
  }
}
legalize_changes $unchanged
puts "port skew: $index clock buffers added, [dict size $touched] nets to route again"
route_changes $touched $to

save_stage $to.odb
