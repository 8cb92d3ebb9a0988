# ============================================================================
# slack.tcl
# Worst and total slack at each corner
# ============================================================================

# A table of setup and hold WNS and TNS (ns) for the slow and fast corners.
proc ::corner_slack {} {
  set lines [list [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-6s %10.3f %10.3f %10.3f %10.3f" {*}$row]
  }
  return [join $lines \n]
}
