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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} $master]
}

# Step that made a tree cell, read from its name (flow/cts.tcl and the resizer's naming). The builder's own
# repair of long clock nets names its buffers wireN, and repair_clock_inverters copies an inverter as _N__M.
proc tree_step {name master} {
  if {[string match sg13g2_slgcp* $master]} {
    return "clock gate"
  }
  if {[string match *clock_mux* $name]} {
    return "clock mux"
  }
  if {[regexp {_split\d+$} $name]} {
    return "split"
  }
  if {[regexp {_far\d+$} $name]} {
    return "far leaf"
  }
  if {[string match *_clock_buffer $name]} {
    return "macro clock"
  }
  if {[regexp {(^|/)clkload\d+$} $name]} {
    return "builder dummy load"
  }
  if {[string match clkbuf_* $name] || [string match */clkbuf_* $name]} {
    return "builder tree"
  }
  if {[regexp {(^|/)wire\d+$} $name]} {
    return "builder wire repair"
  }
  if {[regexp {^sg13g2_inv} $master] && [regexp {_\d+__\d+$} $name]} {
    return "inverter copy"
  }
  if {[regexp {(^|/)hold\d+$} $name]} {
    return "hold repair"
  }
  if {[regexp {(^|/)(place|rebuffer|split|wire|max_cap|max_length|input|output|fanout|load_slew)\d+$} $name]} {
    return "timing repair"
  }
  return "other"
}

# Each clock is followed from its pad through buffers, inverters, delay cells, clock gates and the functional
# input (A0) of the test clock muxes. A buffer or inverter without loads is one of the builder's dummy loads.
# Level is the number of tree cells from the pad, so the first buffer is level 1. Entries of a gated subtree
# name their gate and carry GATED in place of a rate.
#   ::tree       {inst clock level gate density duty}
#   ::registers  {inst clock_pin clock depth gate density duty}
#   ::gates      {inst clock density duty}
#   ::test_taps  {inst density duty}, a clock mux's clk_core input in shift
proc walk_clock_tree {block periods} {
  set ::tree {}
  set ::registers {}
  set ::gates {}
  set ::test_taps {}
  set ::macro_pins 0
  set ::other_loads {}
  set queue {}
  dict for {clock period} $periods {
    set pad [$block findInst u_pad_$clock]
    if {$pad eq "NULL" || [set root [[$pad findITerm p2c] getNet]] eq "NULL"} {
      utl::error FLW 343 "clock $clock has no pad u_pad_$clock driving the core"
    }
    lappend queue [list $root $clock 0 "" [expr {2.0e9 / $period}] 0.5]
  }
  set visited {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net clock depth gate density duty
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach load [net_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      set name [$inst getName]
      set below [expr {$depth + 1}]
      if {[is_register $master]} {
        lappend ::registers [list $inst $pin $clock $depth $gate $density $duty]
      } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
        lappend ::tree [list $inst $clock $below $gate $density $duty]
        lappend ::gates [list $inst $clock $density $duty]
        lappend queue [list [output_net $inst] $clock $below $name GATED 0]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend ::tree [list $inst $clock $below $gate $density $duty]
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output $clock $below $gate $density $duty]
        }
      } elseif {[string match *clock_mux* $name] && $pin eq "A0"} {
        lappend ::tree [list $inst $clock $below $gate $density $duty]
        lappend queue [list [output_net $inst] $clock $below $gate $density $duty]
      } elseif {[string match *clock_mux* $name] && $pin eq "A1"} {
        lappend ::test_taps [list $inst $density $duty]
      } elseif {$master eq $::macro_master} {
        incr ::macro_pins
      } elseif {$master ne "sg13g2_antennanp"} {
        lappend ::other_loads "$name/$pin"
      }
    }
  }
  if {[llength $::tree] == 0 || [llength $::registers] == 0} {
    utl::error FLW 344 "no clock tree found from the clock pads"
  }
}
