# WIRE ESTIMATES
# Per-micron values fitted to the kit's extraction of run r11's routed signal nets, with the
# capacitance scaled for each corner as sign-off scales the extracted wires. The platform's values
# gave Metal5 half the extracted capacitance and the layers up to 5.8 times the extracted
# resistance, with vias at a tenth of the kit's 20 ohm. Metal1 and the top vias keep the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  set scale $::env(BTX_[string toupper $corner]_CAP_SCALE)
  foreach {layer capacitance} {Metal2 1.50e-4 Metal3 1.62e-4 Metal4 1.36e-4 Metal5 1.64e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-2
  }

  # Placement sees no vias, so its resistance per micron carries their share on nets of a few
  # hundred microns.
  set_wire_rc -corner $corner -signal -resistance 1.2e-3 -capacitance [expr {1.55e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 1.2e-3 -capacitance [expr {1.30e-4 * $scale}]
}
