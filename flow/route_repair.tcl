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
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
estimate_parasitics -global_routing
read_corner_spefs
foreach round {1 2} {
  repair_design -slew_margin 40 -cap_margin 20 -match_cell_footprint
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.12 \
    -sequence unbuffer,sizeup,swap,clone,split -match_cell_footprint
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
# Load round on extracted parasitics
# ----------------------------------------------------------------------------
# Run 05 ended with three coefficient capture registers over 300 fF on their
# routed nets (343.3 fF at most), the same figures at the flow's last
# extraction and at sign-off, so repair_design had seen them and left them:
# it plans its buffers on the net's Steiner tree, which stays under the
# limit where the routed wire detours round the macro columns. Here every
# driver over 90% of its limit on the extracted nets gets one sg13g2_buf_4
# halfway between it and the centre of its loads, driving all of them, and
# the changed nets are routed again.
proc load_violators {limit_pf} {
  set report $::env(REPORTS_DIR)/5_2_route_load.rpt
  set_max_capacitance $limit_pf [current_design]
  report_check_types -max_capacitance -violators > $report
  set found {}
  set chan [open $report]
  foreach line [split [read $chan] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|Pin\s+Limit|-+|Scene\s|Corner\s)} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit cap slack]} {
      lappend found [list $pin $limit $cap]
      continue
    }
    close $chan
    utl::error FLW 982 "Unparsed line in $report: $line"
  }
  close $chan
  return $found
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before_load [net_signatures]
set buffered 0
global_route -start_incremental
foreach item [load_violators 0.27] {
  lassign $item pin_name limit cap
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set db_net [$block findNet [get_full_name $net]]
  set driver_iterm ""
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
      lassign [list $cx $cy] drv_x drv_y
    } else {
      incr sum_x $cx
      incr sum_y $cy
      incr loads
    }
  }
  if {$driver_iterm eq "" || !$loads} {
    puts "Load violator $pin_name left: no cell driver or no cell load"
    continue
  }
  set x [expr {($drv_x + $sum_x / $loads) / 2.0 / $dbu}]
  set y [expr {($drv_y + $sum_y / $loads) / 2.0 / $dbu}]
  insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name load_buffer_$buffered -net_name load_buffer_${buffered}_net
  puts [format "Load buffer %d on %s (%s of %s pF), at %.1f %.1f um" $buffered $pin_name $cap $limit $x $y]
  incr buffered
}
puts "Load buffers inserted: $buffered"

if {$buffered} {
  detailed_placement
  check_placement -verbose
  global_connect
  set after_load [net_signatures]
  set changed 0
  dict for {name pins} $after_load {
    if {[dict exists $before_load $name] && [dict get $before_load $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  global_route -end_incremental
  puts "Routing $changed changed nets again after the load round"
  detailed_route {*}$all_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$all_args
  }
  load_extraction
  puts "Routed, after the load round\n[corner_slack]"
  set left [load_violators 0.30]
  puts "Drivers over their load limit after the load round: [llength $left]"
} else {
  global_route -end_incremental
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 981 "Design has unrouted nets after the repair"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
