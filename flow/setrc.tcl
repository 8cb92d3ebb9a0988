# ============================================================================
# setrc.tcl
# Wire parasitics and derates for every flow stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Corner capacitance
# ----------------------------------------------------------------------------
# Sign-off times the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times, with resistance unchanged. Every estimate of
# the flow is scaled the same way, so that repair sees the loads that
# sign-off sees.
set dice_cap_scale {slow 1.12 fast 0.88}
set dice_layer_cap {
  Metal1 1e-10
  Metal2 1.69121E-04
  Metal3 1.82832E-04
  Metal4 1.66454E-04
  Metal5 8.57431E-05
}
set dice_layer_res {
  Metal1 8.54576E-03
  Metal2 2.53519E-03
  Metal3 1.54329E-03
  Metal4 6.31424E-04
  Metal5 6.84051E-04
}

foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}] {
  if {![dict exists $dice_cap_scale $corner]} continue
  set scale [dict get $dice_cap_scale $corner]
  dict for {layer cap} $dice_layer_cap {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $dice_layer_res $layer] \
      -capacitance [expr {$cap * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  # The clock nets above the leaves route on Metal4 (vertical) and Metal5
  # (horizontal) alone (flow/pre_route.tcl), so their estimate takes those
  # layers' values in each direction. The kit's averaged clock wire
  # (2.49 ohm/um) read the long feeds of run 12 0.27 to 0.36 ns slower than
  # their routes. The estimate gives these values, as the router gives the
  # layer range, only to clock nets that clock no register; leaf nets route
  # on any signal layer and are estimated as signal wires.
  set_wire_rc -corner $corner -clock \
    -h_resistance [dict get $dice_layer_res Metal5] -h_capacitance [expr {[dict get $dice_layer_cap Metal5] * $scale}] \
    -v_resistance [dict get $dice_layer_res Metal4] -v_capacitance [expr {[dict get $dice_layer_cap Metal4] * $scale}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The flow passes the SDC on through write_sdc, which drops derates, so every
# stage sets the 5% on-chip variation of the constraints again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
