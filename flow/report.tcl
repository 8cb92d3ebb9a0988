# ============================================================================
# report.tcl
# Timing, congestion and picture of a flow stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DICE_ROOT)/flow/slack.tcl
source $::env(DICE_ROOT)/flow/clock_tree.tcl
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_groups.tcl
read_db $::env(DICE_ODB)
source $::env(DICE_ROOT)/flow/setrc.tcl

set stage  $::env(DICE_STAGE)
set folder $::env(DICE_REPORTS)
file mkdir $folder

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The placement estimate until the layout is routed, then the final
# extraction, in its copy for each corner (flow/extract.tcl). They are loaded again after the constraints,
# whose port loads would otherwise be timed wrongly, and before them, so that
# the mean clock arrival of the port budgets sees them.
proc load_parasitics {} {
  if {[info exists ::env(DICE_SPEF)]} {
    set stem [file rootname $::env(DICE_SPEF)]
    foreach corner {slow fast} { read_spef -corner $corner ${stem}_$corner.spef }
  } else {
    estimate_parasitics -placement
  }
}

load_parasitics
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $::env(DICE_ROOT)/constraints/func.sdc
load_parasitics

# ----------------------------------------------------------------------------
# Timing, functional mode
# ----------------------------------------------------------------------------
set report $folder/$stage.rpt
check_setup -verbose > $report
set out [open $report a]
puts $out "\nSlack by corner (ns)\n[corner_slack]\n"
close $out
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 30 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Cells count without fill, macros apart, utilization over the core.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set out [open $report a]
puts $out [format "Cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
             $cell_count $cell_area $macro_area $core_area \
             [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$stage ne "place"} {
  set out [open $report a]
  foreach clock {core_clk ctl_clk} {
    puts $out [format "Mean clock arrival %s: slow %.3f ns, fast %.3f ns" $clock \
                 [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  }
  close $out
  report_clock_skew -digits 3 >> $report
  set parasitics [expr {[info exists ::env(DICE_SPEF)] ? "extracted" : "placement estimate"}]
  set groups [open $folder/$stage.clock_groups.rpt w]
  puts $groups [clock_group_table $stage $parasitics]
  close $groups
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Each macro clock pin's latest rising arrival against that of the registers
# which capture the macro's read data.
if {$stage ne "place"} {
  set out [open $report a]
  puts $out "\nSRAM clock arrival at the slow corner (ns)"
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set captures {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          lappend captures [rise_arrival [$inst getName]/CLK]
        }
      }
    }
    set capture_mean [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : 0.0}]
    foreach iterm [$macro getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      puts $out [format "  %-28s %-6s %6.3f   capture registers %6.3f (%d)" [$macro getName] \
                   [[$iterm getMTerm] getName] [rise_arrival [$macro getName]/[[$iterm getMTerm] getName]] \
                   $capture_mean [llength $captures]]
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
if {$stage eq "place"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $folder/$stage.congestion.rpt \
    -verbose
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Supply nets hidden, so that the cells show.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $folder/$stage.png
