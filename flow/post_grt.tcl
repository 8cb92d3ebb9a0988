# ============================================================================
# post_grt.tcl
# Clock balance and slack by corner on global-route parasitics
# ============================================================================

source $::env(DICE_ROOT)/flow/slack.tcl
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_groups.tcl
source $::env(DICE_ROOT)/flow/clock_rebalance.tcl

# ----------------------------------------------------------------------------
# Clock balance on the global routes
# ----------------------------------------------------------------------------
# The clock-tree stage balanced the trees on the placement estimate. Here
# the subtrees are evened again on the global routes of their nets: delay
# cells ahead of the early subtrees (flow/clock_rebalance.tcl), legalised
# and routed before the next pass is judged, three passes at most.
set ::skew_prefix clkdly_grt_
set groups [open $::env(REPORTS_DIR)/dice_grt_clock_groups.rpt w]
estimate_parasitics -global_routing
puts $groups [clock_group_table "global routing, before its balance" "global-route parasitics"]
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  set added [rebalance_core]
  incr added [rebalance_ctl grt]
  puts "Clock balance on global routes, pass $pass: $added delay cells"
  if {$added} {
    mark_clock_nets
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$added} break
}
check_placement -verbose
puts $groups "\n[clock_group_table "global routing, after its balance" "global-route parasitics"]"
close $groups

set table [corner_slack]
puts $table
set report [open $::env(REPORTS_DIR)/dice_grt_slack.rpt w]
puts $report $table
close $report
