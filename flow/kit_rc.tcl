# KIT RESISTANCES
# Sheet and contact resistances of the sky130A Magic technology file, section "extract",
# default style ("resist" and "contact" lines). A layer's value per micron is its sheet
# resistance over the minimum width of the technology LEF. The platform's via3 and via4
# values are about a ninth and a sixtieth of the kit's. Units are kilohms and picofarads.
# Capacitances stay the platform's.
set kit_layers {
  li1  0.0128   0.17  1.499e-04
  met1 0.000125 0.14  1.72375e-04
  met2 0.000125 0.14  1.36233e-04
  met3 0.000047 0.30  2.14962e-04
  met4 0.000047 0.30  1.48128e-04
  met5 0.000029 1.60  1.54087e-04
}
foreach {layer sheet width capacitance} $kit_layers {
  set_layer_rc -layer $layer -resistance [expr {$sheet / $width}] -capacitance $capacitance
}

set kit_vias {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
foreach {via resistance} $kit_vias {
  set_layer_rc -via $via -resistance $resistance
}
