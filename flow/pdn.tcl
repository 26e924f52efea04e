source [file join [file dirname [info script]] stage.tcl]

load_stage 2_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring takes the eight VDD and eight VSS pads. Metal1 rails exist only on rows, so none reach the keep-out,
# and only the TopMetal straps cross it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 -core_offsets 4.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# NORTH AND SOUTH SUPPLY PADS
# pdngen strapped the ring to the pad rails only on the east and west sides, so the north and south pads fed
# the core through the pad ring's own rails. Each gets a stub to its ring here. VDD, the outer ring, takes a
# TopMetal2 stub onto the pad's TopMetal2 pin. VSS takes TopMetal1 under the VDD ring onto the pad's rail,
# clear of the VDD straps, and TopVia2 onto the inner ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round(2.0 * $dbu)}]
set ring_height [expr {round(10.0 * $dbu)}]

proc supply_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

# The pin nearest the core, on a pad placed N (R0) or FS (MX).
proc pin_box {inst pin_name layer_name} {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [expr {[$box xMin] + [$shape xMin]}]
      set x1 [expr {[$box xMin] + [$shape xMax]}]
      if {$mirrored} {
        set y0 [expr {[$box yMax] - [$shape yMax]}]
        set y1 [expr {[$box yMax] - [$shape yMin]}]
      } else {
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
      }
      set depth [expr {$mirrored ? -$y0 : $y1}]
      if {$best eq {} || $depth > [lindex $best 0]} {
        set best [list $depth $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 30 "[$inst getName] has no $pin_name pin on $layer_name"
  }
  return [lrange $best 1 end]
}

proc ring_span {net inst} {
  set pad [$inst getBBox]
  set best {}
  foreach sbox [supply_boxes $net TopMetal2] {
    if {[$sbox getDY] != $::ring_height || [$sbox xMin] > [$pad xMin] || [$sbox xMax] < [$pad xMax]} {
      continue
    }
    set distance [expr {min(abs([$sbox yMin] - [$pad yMax]), abs([$sbox yMax] - [$pad yMin]))}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$sbox yMin] [$sbox yMax]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 31 "no [$net getName] ring beside [$inst getName]"
  }
  return [lrange $best 1 end]
}

proc subtract {pieces low high} {
  set remaining {}
  foreach piece $pieces {
    lassign $piece left right
    if {$low > $left} {
      lappend remaining [list $left [expr {min($right, $low)}]]
    }
    if {$high < $right} {
      lappend remaining [list [expr {max($left, $high)}] $right]
    }
  }
  return $remaining
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_straps [supply_boxes $vdd TopMetal1]
set vss_straps [supply_boxes $vss TopMetal1]

# ring corner via and the ring vias already placed
set ring_via {}
set ring_vias {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    set via [$sbox getBlockVia]
    if {![$sbox isVia] || $via eq "NULL" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
      continue
    }
    lappend ring_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set via_box [$via getBBox]
    if {[$via_box getDX] == $ring_height && [$via_box getDY] == $ring_height} {
      set ring_via $via
    }
  }
}
if {$ring_via eq {}} {
  utl::error FLW 32 "no TopVia2 of the ring's size on VSS"
}
set via_width [expr {round(10.0 * $dbu)}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || [$inst getOrient] ni {R0 MX}} {
    continue
  }

  # VDD stub
  if {$master eq "sg13g2_IOPadVdd"} {
    lassign [pin_box $inst vdd TopMetal2] x0 y0 x1 y1
    lassign [ring_span $vdd $inst] ring_y0 ring_y1
    set swire [odb::dbSWire_create $vdd ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 [expr {min($y0, $ring_y0)}] \
      $x1 [expr {max($y1, $ring_y1)}] STRIPE
    utl::info FLW 33 "[$inst getName]: TopMetal2 stub [expr {($x1 - $x0) / double($dbu)}] um wide"
    continue
  }

  # VSS stub, clear of the VDD straps
  lassign [pin_box $inst vss TopMetal1] x0 y0 x1 y1
  lassign [ring_span $vss $inst] ring_y0 ring_y1
  set low [expr {min($y0, $ring_y0)}]
  set high [expr {max($y1, $ring_y1)}]
  set pieces [list [list $x0 $x1]]
  foreach strap $vdd_straps {
    if {[$strap yMax] >= $low && [$strap yMin] <= $high} {
      set pieces [subtract $pieces [expr {[$strap xMin] - $spacing}] [expr {[$strap xMax] + $spacing}]]
    }
  }

  # A VSS strap closer than the spacing joins its piece, to leave no notch.
  set joined {}
  foreach piece $pieces {
    lassign $piece left right
    if {$right - $left < $via_width} {
      continue
    }
    foreach strap $vss_straps {
      if {[$strap yMax] >= $low && [$strap yMin] <= $high \
          && [$strap xMax] + $spacing >= $left && [$strap xMin] - $spacing <= $right} {
        set left [expr {min($left, [$strap xMin])}]
        set right [expr {max($right, [$strap xMax])}]
      }
    }
    lappend joined [list $left $right]
  }

  # vias onto the ring, clear of pdngen's own
  set via_pieces $joined
  foreach box $ring_vias {
    lassign $box via_x0 via_y0 via_x1 via_y1
    if {$via_y1 >= $ring_y0 && $via_y0 <= $ring_y1} {
      set via_pieces [subtract $via_pieces [expr {$via_x0 - $spacing}] [expr {$via_x1 + $spacing}]]
    }
  }

  set swire [odb::dbSWire_create $vss ROUTED]
  foreach piece $joined {
    lassign $piece left right
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $left $low $right $high STRIPE
  }
  set vias 0
  foreach piece $via_pieces {
    lassign $piece left right
    set count [expr {($right - $left + $spacing) / ($via_width + $spacing)}]
    set step [expr {$count > 1 ? ($right - $left - $via_width) / ($count - 1) : 0}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbSBox_create $swire $ring_via [expr {$left + $via_width / 2 + $index * $step}] \
        [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
      incr vias
    }
  }
  if {$vias == 0} {
    utl::error FLW 34 "[$inst getName]: no room for a via onto the VSS ring"
  }
  utl::info FLW 35 "[$inst getName]: TopMetal1 stub in [llength $joined] pieces, $vias vias onto the ring"
}

save_stage 3_pdn.odb
