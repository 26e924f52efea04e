# WIRE AND VIA PARASITICS
# Fitted to sign-off's extraction of a routed database (the kit's OpenRCX rules and the technology LEF's via
# resistances). Sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and leaves
# resistance unscaled, so each corner gets its own capacitance. Units are kohm and pF per um.
set layer_capacitance {Metal1 0.145e-3 Metal2 0.145e-3 Metal3 0.169e-3 Metal4 0.1605e-3 Metal5 0.185e-3}
set corner_scale {slow 1.12 fast 0.88}

foreach {corner scale} $corner_scale {
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -resistance 0.445e-3 -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0e-3 -corner $corner
  }
  set_layer_rc -via TopVia1 -resistance 4.0e-3 -corner $corner
  set_layer_rc -via TopVia2 -resistance 2.2e-3 -corner $corner

  # Placement has no layers or vias. Nets of 100 to 1,000 um carried 1.1 to 2.3 ohm per um with their vias
  # and 0.170 fF per um at the typical corner.
  set_wire_rc -signal -resistance 1.6e-3 -capacitance [expr {0.170e-3 * $scale}] -corner $corner
  set_wire_rc -clock -resistance 1.6e-3 -capacitance [expr {0.170e-3 * $scale}] -corner $corner
}
