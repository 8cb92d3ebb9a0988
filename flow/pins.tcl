# ============================================================================
# pins.tcl
# Port placement of dice
# ============================================================================

# Buses run in bit order, each interface spread evenly over the middle of
# its edge, on the routing tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { utl::error FLW 911 "No port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc scan_pair {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Pins on an edge from start to end (um along it), on a track pitch.
proc place_edge {names edge layer start end pitch} {
  upvar die_w die_w die_h die_h
  set step [expr {max($pitch, floor(($end - $start) / [llength $names] / $pitch) * $pitch)}]
  set along [expr {round((($start + $end) - $step * ([llength $names] - 1)) / 2.0 / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_w $along] }
      north { set location [list $along $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# ----------------------------------------------------------------------------
# West: class and sample streams
# ----------------------------------------------------------------------------
set west [concat \
  [ports s_axis_cls_tdata* s_axis_cls_tlast s_axis_cls_tvalid s_axis_cls_tready] \
  [ports s_axis_smp_tdata* s_axis_smp_tuser* s_axis_smp_tlast s_axis_smp_tvalid s_axis_smp_tready]]
place_edge $west west Metal3 [expr {0.2 * $die_h}] [expr {0.8 * $die_h}] 0.42

# ----------------------------------------------------------------------------
# East: results
# ----------------------------------------------------------------------------
set east [ports m_axis_res_tdata* m_axis_res_tuser* m_axis_res_tlast m_axis_res_tvalid m_axis_res_tready]
place_edge $east east Metal3 [expr {0.2 * $die_h}] [expr {0.8 * $die_h}] 0.42

# ----------------------------------------------------------------------------
# North: scan chains 1 to 3, AXI4-Lite write, clocks, resets and chain 0,
# AXI4-Lite read, scan chains 4 to 7
# ----------------------------------------------------------------------------
set north [concat \
  [scan_pair 1] [scan_pair 2] [scan_pair 3] \
  [ports s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* s_axil_wvalid \
         s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_bready] \
  [ports core_clk core_rst_n scan_mode scan_en] [scan_pair 0] [ports ctl_rst_n ctl_clk] \
  [ports s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid \
         s_axil_rready] \
  [scan_pair 4] [scan_pair 5] [scan_pair 6] [scan_pair 7]]
place_edge $north north Metal2 [expr {0.1 * $die_w}] [expr {0.9 * $die_w}] 0.48

# every port placed exactly once
set placed [llength [concat $west $east $north]]
if {$placed != [llength [$block getBTerms]] || [llength [lsort -unique [concat $west $east $north]]] != $placed} {
  utl::error FLW 912 "Placed $placed pins for [llength [$block getBTerms]] ports"
}
