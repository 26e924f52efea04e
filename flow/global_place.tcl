source [file join [file dirname [info script]] stage.tcl]

load_stage 3_pdn.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPTURE REGISTERS
# A_DOUT leaves the macro 6.4 to 6.7 ns after the clock at the slow corner, so each bit's load is put in the
# first two rows above its pin and held there through global placement. Bits alternate between the rows,
# because the pins are 11.24 um apart and a scan flop is 16.8 um wide.
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_pitch [$site getHeight]
set site_pitch [$site getWidth]
set core_origin [expr {round($core_margin * $dbu)}]
set capture_cells {}
foreach macro [macro_insts] {
  set band_low [expr {[[$macro getBBox] yMax] + round($macro_halo * $dbu)}]
  set first_row [expr {$core_origin + $row_pitch * (($band_low - $core_origin + $row_pitch - 1) / $row_pitch)}]
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit] || [$pin getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [[$pin getNet] getITerms] $pin]
    if {[llength $loads] != 1} {
      utl::warn FLW 3 "[$macro getName]/A_DOUT\[$bit\] has [llength $loads] loads, left to the placer"
      continue
    }
    set cell [[lindex $loads 0] getInst]
    set width [[$cell getMaster] getWidth]
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set x [expr {$core_origin + $site_pitch * (($pin_x - $width / 2 - $core_origin) / $site_pitch)}]
    set y [expr {$first_row + ($bit % 2) * $row_pitch}]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend capture_cells $cell
  }
}
utl::info FLW 4 "[llength $capture_cells] read-data loads placed at their macro pins"

# ADDRESS AND CONTROL REGISTERS
# The placer drew u_ring2's address register into the band below the macro, next to its fan-in, so the routed
# address went round the macro's end and missed the slew limit at its pins. Each wrapper's functional and BIST
# address and control registers are therefore held in the third and fourth rows above the macro, centred on their
# pins, through global placement.
set control_cells {}
foreach macro [macro_insts] {
  set band_low [expr {[[$macro getBBox] yMax] + round($macro_halo * $dbu)}]
  set first_row [expr {$core_origin + $row_pitch * (($band_low - $core_origin + $row_pitch - 1) / $row_pitch)}]
  set registers {}
  set pin_sum 0
  foreach pin [$macro getITerms] {
    if {![regexp {^A_(BIST_)?(ADDR\[\d+\]|WEN|REN)$} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {sg13g2_*df*} [[$driver getMaster] getName]]} {
      continue
    }
    # Until the chains are stitched, each scan flop's SCD is tied to its own Q.
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver && [$iterm getInst] ne $macro} {
        incr other_loads
      }
    }
    if {$other_loads > 0} {
      continue
    }
    lappend registers $driver
    incr pin_sum [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  }
  if {$registers eq ""} {
    continue
  }
  set per_row [expr {([llength $registers] + 1) / 2}]
  set row_width 0
  foreach cell [lrange $registers 0 [expr {$per_row - 1}]] {
    incr row_width [[$cell getMaster] getWidth]
  }
  set centre [expr {$pin_sum / [llength $registers]}]
  set start [expr {$core_origin + $site_pitch * (($centre - $row_width / 2 - $core_origin) / $site_pitch)}]
  set index 0
  foreach cell $registers {
    if {$index % $per_row == 0} {
      set x $start
    }
    set y [expr {$first_row + (2 + $index / $per_row) * $row_pitch}]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
    lappend control_cells $cell
    incr index
  }
}
utl::info FLW 5 "[llength $control_cells] address and control registers placed above their macro pins"

# GLOBAL PLACEMENT
# The test pins stay released here. Released, test_mode lets clk_core reach the SPI flops through the clock
# muxes, so the heaviest timing weights go to SPI nets, but holding it low left the solver 4 ns worse here
# and 1.5 ns worse after the setup repair.
global_placement -timing_driven -density 0.62
foreach cell [concat $capture_cells $control_cells] {
  $cell setPlacementStatus PLACED
}

# SUPPLIES
# Cells are not yet on the rows, so only the grid and its pads are checked here.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_1_global_place.odb
