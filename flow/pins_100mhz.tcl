# =============================================================================
# pins_100mhz.tcl
# Base pin places held at the grade
# =============================================================================

foreach {name x} $fixed_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}
