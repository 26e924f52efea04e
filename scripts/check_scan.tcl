set chain_count 8
set balance_limit 5.0   ;# percent of the longest chain

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and delay cells that repair puts on shift paths are looked through, inverters counted.
proc pass_through {inst} {
  return [regexp {^sg13g2_(buf|clkbuf|dlygate\w*|inv)_} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  set inverted 0
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|buf|clkbuf|inv)_} $master -> kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm [expr {$kind in {lgcp slgcp} ? "CLK" : "A"}]] getNet]
      continue
    }
    return [list [$inst getName] $inverted]
  }
}

# A first stage is a synchronizer flop whose output feeds the data input of the next stage.
proc next_stages {flop} {
  set stages {}
  if {![string match *sync* [$flop getName]]} {
    return $stages
  }
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || $inst eq $flop} {
        continue
      }
      if {[pass_through $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } elseif {[[$load getMTerm] getName] eq "D" && [string match *sync* [$inst getName]]} {
        lappend stages $inst
      }
    }
  }
  return $stages
}
proc first_stage {flop} {
  return [expr {[llength [next_stages $flop]] > 0}]
}

# Walks one chain back from the mux to the pad. Returns the flops from input to output, each with the
# lock-up latch that stands between it and the flop after it, and the net the walk stopped at.
proc trace_chain {net} {
  set flops {}
  set latch ""
  set inverted 0
  array set walked {}
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[info exists walked($inst)]} {
      break
    }
    set walked($inst) 1
    if {[$inst findITerm SCD] ne "NULL"} {
      set flops [linsert $flops 0 [list $inst $latch]]
      set latch ""
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      set latch $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[pass_through $inst]} {
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $flops $net $inverted]
}

# CHAINS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
array set seen {}
for {set k 0} {$k < $chain_count} {incr k} {
  set mux NULL
  foreach inst [$block getInsts] {
    if {[regexp "(^|/)u_scan_mux$k\$" [$inst getName]]} {
      set mux $inst
    }
  }
  set pad [$block findInst u_pad_smp_data_$k]
  if {$mux eq "NULL" || $pad eq "NULL"} {
    judge 0 "chain $k" "no u_scan_mux$k or u_pad_smp_data_$k"
    lappend lengths 0
    continue
  }
  lassign [trace_chain [[$mux findITerm A1] getNet]] flops stop inverted
  set start_net [[$pad findITerm p2c] getNet]
  set length [llength $flops]
  lappend lengths $length
  judge [expr {$stop eq $start_net && $length > 0 && !$inverted}] "chain $k" \
    "$length flops from [expr {$stop eq "NULL" ? "nothing" : [$stop getName]}] to [$mux getName]"
  if {$length == 0} {
    continue
  }

  # Chain end
  set last [lindex $flops end 0]
  judge [expr {![first_stage $last]}] "chain $k end" "last flop [$last getName]"

  # Clock trees and edges
  set crossings 0
  set missing {}
  set misplaced {}
  set edge_changes 0
  set previous ""
  foreach entry $flops {
    lassign $entry flop latch
    if {[info exists seen($flop)]} {
      lappend misplaced "[$flop getName] in two chains"
    }
    set seen($flop) $k
    lassign [clock_root [[$flop findITerm CLK] getNet]] root negative
    if {$previous ne ""} {
      lassign $previous previous_flop previous_latch previous_root previous_negative
      if {$previous_negative != $negative} {
        incr edge_changes
      } elseif {$previous_root ne $root} {
        incr crossings
        if {$previous_latch eq ""} {
          lappend missing "[$previous_flop getName] to [$flop getName]"
        } elseif {[clock_root [[$previous_latch findITerm GATE_N] getNet]] ne [list $previous_root $previous_negative]} {
          lappend missing "[$previous_latch getName] not clocked by [$previous_flop getName]'s clock"
        }
      }
      if {!$previous_negative && $negative} {
        lappend misplaced "rising-edge [$previous_flop getName] feeds negative-edge [$flop getName]"
      }
      # A synchronizer's first stage shifts straight into its own next stage, so that its output feeds no
      # flop or latch of another clock (the sign-off crossings check rejects that).
      set stages [next_stages $previous_flop]
      if {[llength $stages] && ([lsearch -exact $stages $flop] < 0 || $previous_latch ne "")} {
        lappend misplaced "first stage [$previous_flop getName] shifts into\
          [expr {$previous_latch ne "" ? "[$previous_latch getName] and " : ""}][$flop getName]"
      }
    }
    set previous [list $flop $latch $root $negative]
  }
  judge [expr {[llength $missing] == 0}] "chain $k lock-up" \
    "$crossings tree crossings, $edge_changes edge changes[expr {[llength $missing] ? ", missing: [join [lrange $missing 0 4] {; }]" : ""}]"
  judge [expr {[llength $misplaced] == 0}] "chain $k order" \
    [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : "every flop once, negative-edge flops ahead of rising-edge ones, synchronizer stages in order"}]
}

# BALANCE AND COVERAGE
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
judge [expr {$spread <= $balance_limit}] balance \
  [format "%d to %d flops, %.2f%% apart (limit %.1f%%)" $shortest $longest $spread $balance_limit]
set stitched [array size seen]
judge [expr {$stitched == $scan_flops}] coverage "$stitched of $scan_flops scan flops on the chains"

# SCAN ENABLE
set enable_pad [$block findInst u_pad_scan_en]
set enable_nets [dict create]
set off_enable 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
    set source [driver $net]
    while {$source ne "NULL" && [pass_through [$source getInst]]
           && ![string match *inv* [[[$source getInst] getMaster] getName]]} {
      set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    dict set enable_nets [$net getName] [expr {$source ne "NULL" && [$source getInst] eq $enable_pad}]
  }
  if {$net eq "NULL" || ![dict get $enable_nets [$net getName]]} {
    incr off_enable
  }
}
judge [expr {$off_enable == 0}] "scan enable" "$off_enable scan flops not enabled by the scan_en pad"

if {$failures} {
  puts "SCAN CHECK FAIL ($failures)"
  exit 1
}
puts "SCAN CHECK PASS"
