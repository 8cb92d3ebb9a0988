# ============================================================================
# post_cts.tcl
# Macro clocks, tree balance and timing repair after the tree
# ============================================================================

source $::env(DICE_ROOT)/flow/clock_tree.tcl

set block       [ord::get_db_block]
set fanout_max  8

# ----------------------------------------------------------------------------
# SRAM clock pins on register leaves
# ----------------------------------------------------------------------------
# Each pin joins the nearest ungated core_clk leaf that clocks registers and
# has a free slot, so that a macro is clocked with the registers around it.
set leaves {}
dict for {name leaf} [clock_leaves core_clk] {
  lassign $leaf x y fanout gated loads
  if {$gated || $fanout >= $fanout_max} continue
  set registers 0
  foreach load $loads {
    set inst [$block findInst [lindex $load 0]]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { incr registers }
  }
  if {!$registers} continue
  dict set leaves $name [list $x $y $fanout]
}

foreach held $::dice_macro_clocks {
  lassign $held inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf x y fanout
    if {$fanout >= $fanout_max} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 952 "No free core_clk leaf for $inst_name/$pin_name" }
  $iterm connect [[[$block findInst $best] findITerm X] getNet]
  set entry [dict get $leaves $best]
  lset entry 2 [expr {[lindex $entry 2] + 1}]
  dict set leaves $best $entry
  puts [format "Clock of %s/%s on %s, %.1f um away" $inst_name $pin_name $best \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DICE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of ctl_clk against core_clk
# ----------------------------------------------------------------------------
# Every path between the clocks is timed synchronously, and the ctl_clk port
# lags by 0 to 0.5 ns. The smaller ctl_clk tree is delayed at its root until
# its registers' mean arrival at the slow corner is 0.25 ns ahead of
# core_clk's, which centres that lag and splits the hold margin evenly
# between the two directions. The reference pins of the port budgets shift
# with the whole tree, so the constraints stay valid.
set lag_centre 0.25
set core_mean  [mean_clock_arrival core_clk slow]
set ctl_mean   [mean_clock_arrival ctl_clk slow]
set target     [expr {$core_mean - $lag_centre}]
puts [format "Clock means at slow: core_clk %.3f ns, ctl_clk %.3f ns, target %.3f ns" \
        $core_mean $ctl_mean $target]

set step  0.0
set added 0
while {$target - $ctl_mean > $step / 2.0 && $added < 20} {
  set root_net [[$block findBTerm ctl_clk] getNet]
  set root_load ""
  foreach iterm [$root_net getITerms] { set root_load [$iterm getInst] }
  lassign [$root_load getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ctl_clk_delay_$added -net_name ctl_clk_delay_$added
  incr added
  estimate_parasitics -placement
  set previous $ctl_mean
  set ctl_mean [mean_clock_arrival ctl_clk slow]
  set step [expr {$ctl_mean - $previous}]
}
puts [format "ctl_clk root delayed by %d buffers: ctl_clk %.3f ns, fast corner core_clk %.3f ns, ctl_clk %.3f ns" \
        $added $ctl_mean [mean_clock_arrival core_clk fast] [mean_clock_arrival ctl_clk fast]]

# ----------------------------------------------------------------------------
# Timing repair, both corners
# ----------------------------------------------------------------------------
# Setup is repaired with 0.3 ns in hand, because global-route parasitics read
# worse than the placement estimate and repair there is slow.
repair_timing_helper -setup_margin 0.3

detailed_placement
check_placement -verbose

source $::env(DICE_ROOT)/flow/connect.tcl
