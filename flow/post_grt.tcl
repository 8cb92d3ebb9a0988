# ============================================================================
# post_grt.tcl
# Slack by corner on global-route parasitics
# ============================================================================

source $::env(DICE_ROOT)/flow/slack.tcl

set table [corner_slack]
puts $table
set report [open $::env(REPORTS_DIR)/dice_grt_slack.rpt w]
puts $report $table
close $report
