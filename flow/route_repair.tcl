# ============================================================================
# route_repair.tcl
# Repair on extracted parasitics after detailed routing
# ============================================================================

# Routed nets out of the channels and round the macro columns came out longer
# than global routing had them: sign-off found slew, load and hold misses on
# them that no earlier repair saw. They are repaired here on extracted
# parasitics, and only the nets that changed are routed again.
#
# This runs in a process of its own on the routed database. Run inside the
# detailed-routing step, the repair round once ended in a segmentation fault
# after legalisation, and the same steps on the saved database did not.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source $::env(DICE_ROOT)/flow/slack.tcl

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]

# ----------------------------------------------------------------------------
# Extraction at both corners
# ----------------------------------------------------------------------------
# The database is extracted by a separate process (flow/extract.tcl), since
# extraction in this session would drop the router's Min_Area patches from
# the database that is written.
proc read_corner_spefs {} {
  set stem [file rootname $::env(DICE_EXTRACT_SPEF)]
  foreach corner {slow fast} { read_spef -corner $corner ${stem}_$corner.spef }
}

proc load_extraction {} {
  set ::env(DICE_EXTRACT_ODB)  $::env(RESULTS_DIR)/5_2_route_repair.odb
  set ::env(DICE_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_route_repair.spef
  write_db $::env(DICE_EXTRACT_ODB)
  exec openroad -exit -no_init $::env(DICE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs
}

load_extraction
puts "Routed, before repair\n[corner_slack]"

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------
# A net's pins and their places: a net whose signature changes loses its
# wires, so that the router takes it again.
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[$iterm getInst] getLocation]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock balance on the extracted routes
# ----------------------------------------------------------------------------
# The clock nets are evened a last time where their wires are known: delay
# cells ahead of the early subtrees (flow/clock_rebalance.tcl), legalised
# with every other cell locked, routed and extracted before the next round
# is judged, three rounds at most. A fourth round puts delays only at
# ctl_clk's root, since the third round's core_clk delays raise core_clk
# after ctl_clk was last judged: in run 25 the third round added 24 delay
# cells, and the clock check read a gap of 0.296 ns on the final layout
# against 0.20 ns. Only clock nets change here; the repair below mends the
# hold and setup that the new arrivals move.
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_groups.tcl
source $::env(DICE_ROOT)/flow/clock_rebalance.tcl
set ::skew_prefix clkdly_rt_
set clock_rounds_routed 0
set groups [open $::env(REPORTS_DIR)/dice_route_clock_groups.rpt w]
puts $groups [clock_group_table "detailed routing, before its balance" "extracted"]
for {set round 1} {$round <= 4} {incr round} {
  set before_round [net_signatures]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  global_route -start_incremental
  set added [expr {$round <= 3 ? [rebalance_trees] : 0}]
  incr added [rebalance_ctl rt]
  puts "Clock balance on extracted routes, round $round: $added delay cells"
  if {!$added} {
    global_route -end_incremental
    break
  }
  mark_clock_nets
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before_round $name] && [dict get $before_round $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  global_route -end_incremental
  puts "Routing $changed changed clock nets again"
  detailed_route {*}$all_args
  set clock_rounds_routed 1
  load_extraction
  puts "Routed, after clock round $round\n[corner_slack]"
}
puts $groups "\n[clock_group_table "detailed routing, after its balance" "extracted"]"
close $groups

set before [net_signatures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are read at sign-off's capacitance (flow/extract.tcl). Load
# with a fifth in hand. Slew with 40% in hand: the macros' input
# pins allow 0.38 ns at the fast corner and 0.476 ns at the typical one,
# which the flow does not load, and typical slews run about 1.75 times the
# fast ones. Setup with 0.1 ns in hand.
#
# Nets that repair creates have no extracted parasitics. Global-route
# estimates are therefore the source for changed nets, and the extracted
# values, read again, stand for every net that they cover. A second round
# repairs what the moves of the first one left.
#
# Once the clock rounds above have routed in this session, the global routes
# of the nets are incomplete (run 13: RSZ-0074 on a signal net in the first
# repair round), so the placement estimate stands for changed nets instead.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
if {$clock_rounds_routed} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_corner_spefs
# Unbuffering is left out: on the extracted parasitics of run 06 it took
# two buffers off a CORDIC stage path and moved the worst setup slack from
# -0.009 to -0.253 ns, which no later move in the round recovered.
foreach round {1 2} {
  repair_design -slew_margin 40 -cap_margin 20 -match_cell_footprint
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.12 \
    -sequence sizeup,swap,clone,split -match_cell_footprint
  puts "Repair round $round (estimate for changed nets)\n[corner_slack]"
}
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Changed nets routed again
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
global_route -end_incremental
puts "Routing $changed changed nets again"
detailed_route {*}$all_args

# Antenna repair until clean, three rounds at most
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$all_args
}

load_extraction
puts "Routed, after repair\n[corner_slack]"

# ----------------------------------------------------------------------------
# Last round on extracted parasitics
# ----------------------------------------------------------------------------
# The rounds above end on estimates for every net that they changed, and
# their sizing keeps each cell's footprint (run 06: -0.253 ns on estimates,
# -0.062 ns once routed, on a CORDIC stage path). Where setup still fails,
# cells are sized and pins swapped once more on the extracted parasitics,
# with estimates for the changed nets only, and legalised.
proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

if {[setup_wns] < 0} {
  set block [ord::get_db_block]
  set before_last [net_signatures]
  global_route -start_incremental
  estimate_parasitics -placement
  read_corner_spefs
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.12 -sequence sizeup,swap
  puts "Last round, sizing on extracted parasitics\n[corner_slack]"
  detailed_placement
  check_placement -verbose
  global_connect
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before_last $name] && [dict get $before_last $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  global_route -end_incremental
  puts "Routing $changed changed nets again after the last round"
  detailed_route {*}$all_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$all_args
  }
  load_extraction
  puts "Routed, after the last round\n[corner_slack]"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 981 "Design has unrouted nets after the repair"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
