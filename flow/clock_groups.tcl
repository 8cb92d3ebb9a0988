# ============================================================================
# clock_groups.tcl
# Clock latency by sink group, on whatever parasitics the session holds
# ============================================================================
# Needs flow/clock_skew.tcl (tree walk and sink latencies). Latency is the
# late rising arrival at each register or macro clock pin less that at the
# first load of the clock's port, at the slow corner without derates, as
# the clock check (scripts/check_clocks.tcl) reads it. The groups are those
# of the run 12 record, section 3, and the rest of core_clk's sinks.

set ::clock_group_patterns {
  "dice_out"            {^u_out\.}
  "CORDIC, dice_post"   {^u_(cordic|post)\.}
  "S capture"           {^u_fetch\.sample_word}
  "Lanes"               {^g_lane}
  "dice_fetch, other"   {^u_fetch\.}
  "dice_project"        {^u_project\.}
  "dice_ingest"         {^u_ingest\.}
  "SRAM clock pins"     {/[AB]_CLK$}
  "Other"               {.}
}

proc ::clock_group_rows {} {
  set rows {}
  foreach port {core_clk ctl_clk} {
    set latencies [skew_latencies $port [skew_tree $port]]
    set groups {}
    dict for {sink latency} $latencies {
      set plain [string map {\\ ""} $sink]
      set group "ctl_clk"
      if {$port eq "core_clk"} {
        foreach {name pattern} $::clock_group_patterns {
          if {[regexp $pattern $plain]} { set group $name; break }
        }
      }
      dict lappend groups $group $latency
    }
    foreach name [concat [dict keys $::clock_group_patterns] ctl_clk] {
      if {![dict exists $groups $name]} continue
      set values [lsort -real [dict get $groups $name]]
      lappend rows [list $port $name [llength $values] [lindex $values 0] [lindex $values end]]
    }
    set all [lsort -real [dict values $latencies]]
    lappend rows [list $port "all" [llength $all] [lindex $all 0] [lindex $all end]]
  }
  return $rows
}

# Table text with a heading that names the stage and its parasitics
proc ::clock_group_table {stage parasitics} {
  set lines [list "Clock latency by sink group, $stage ($parasitics), slow corner, no derates (ns)" \
                  [format "%-9s %-20s %6s %8s %8s %8s" clock group sinks min max spread]]
  foreach row [clock_group_rows] {
    lassign $row port name count low high
    lappend lines [format "%-9s %-20s %6d %8.3f %8.3f %8.3f" $port $name $count $low $high \
                     [expr {$high - $low}]]
  }
  return [join $lines \n]
}
