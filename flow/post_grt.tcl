# ============================================================================
# post_grt.tcl
# Clock latency and slack by corner on global-route parasitics
# ============================================================================

source $::env(DICE_ROOT)/flow/slack.tcl
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_groups.tcl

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
