# ============================================================================
# post_grt.tcl
# Clock latency and slack by corner on global-route parasitics
# ============================================================================

source $::env(DICE_ROOT)/flow/slack.tcl
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_groups.tcl

# ----------------------------------------------------------------------------
# Spare clusters for the repair's buffers
# ----------------------------------------------------------------------------
# The repair of global routing buffers long wires where no cluster stands:
# in run 19 wire12810 and wire12809, which feed dice_post from 700 um west of
# it, stood 62.4 and 51.4 um from a cluster against dice_post's 50 um. A
# last pass of flow/spares.tcl adds clusters for such cells, legalizes them
# with every other cell locked and routes their tie nets globally, so that
# detailed routing finds guides for them; flow/connect.tcl then fixes them.
proc spare_grt_top_up {} {
  set ::spare_first_pass 0
  source $::env(DICE_ROOT)/flow/spares.tcl
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  global_route -start_incremental
  spare_top_up top_up_grt
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  if {$added} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    utl::info FLW 1104 "Spare cells placed after global routing: $added, placement violations [check_placement -verbose]"
  }
  spare_finish
  global_route -end_incremental
  source $::env(DICE_ROOT)/flow/connect.tcl
}
spare_grt_top_up

# ----------------------------------------------------------------------------
# Clock latency on the global routes
# ----------------------------------------------------------------------------
# Reported only. Delay cells added here (run 14) did not hold: unlocked
# legalisation and three passes took core_clk's spread from 0.314 to 0.236
# and back to 0.360 ns, and a pass with every other cell locked to 0.412 ns;
# why the added delay overshot was not located. The trees are evened on the
# routed and extracted database instead (flow/route_repair.tcl).
set groups [open $::env(REPORTS_DIR)/dice_grt_clock_groups.rpt w]
estimate_parasitics -global_routing
puts $groups [clock_group_table "global routing" "global-route parasitics"]
close $groups

set table [corner_slack]
puts $table
set report [open $::env(REPORTS_DIR)/dice_grt_slack.rpt w]
puts $report $table
close $report
