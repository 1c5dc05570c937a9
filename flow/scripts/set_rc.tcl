# WIRE PARASITICS
# The platform's layer values come from small designs. On run C's routed database, sign-off's
# extraction had 1.28 times their signal wire capacitance and 1.36 times their clock wire capacitance
# at the slow corner (runs/rc_fit.rst). Sign-off scales the extraction rules' nominal capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, so the nominal values here are the platform's
# times 1.20 for signal and 1.21 for clock wires, and each corner gets sign-off's factor. Resistance
# follows the platform, which the fit left unchanged; vias take the cut resistance that sign-off
# gives the extraction, ten times the platform's.
set ::capacitance_fit 1.20
set ::clock_capacitance_fit 1.21
set corner_factors {slow 1.12 typ 1.0 fast 0.88}

proc set_fitted_rc {corner_args factor} {
  set signal [expr {$::capacitance_fit * $factor}]
  set clock [expr {$::clock_capacitance_fit * $factor}]
  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc {*}$corner_args -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $signal}]
  set_layer_rc {*}$corner_args -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $signal}]
  set_layer_rc {*}$corner_args -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $signal}]
  set_layer_rc {*}$corner_args -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $signal}]
  set_wire_rc {*}$corner_args -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $signal}]
  set_wire_rc {*}$corner_args -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $clock}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner_args -via $via -resistance 20.0E-3
  }
  set_layer_rc {*}$corner_args -via TopVia1 -resistance 4.0E-3
  set_layer_rc {*}$corner_args -via TopVia2 -resistance 2.2E-3
}

# A session with one corner loaded (RC_CORNER names it) takes that corner's values alone.
if {[info exists ::env(RC_CORNER)] && $::env(RC_CORNER) ne ""} {
  set_fitted_rc {} [dict get $corner_factors $::env(RC_CORNER)]
} else {
  foreach corner $::env(CORNERS) {
    set_fitted_rc [list -corner $corner] [dict get $corner_factors $corner]
  }
}
