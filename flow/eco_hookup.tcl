# ============================================================================
# eco_hookup.tcl
# Clock leaves and scan chains for flops added by an ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The root of a clock net: the port, or the output of the cell (a clock
# gate), that a run of buffers leads back to.
proc eco_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      return "inst:[eco_key [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock port behind a net, through buffers and clock gates.
proc eco_clock_port {net} {
  while {1} {
    set root [eco_clock_root $net]
    if {![regexp {^inst:(.*)/[^/]*$} $root -> name]} { return [string range $root 5 end] }
    set inst [dict get $::eco_layout_registers $name]
    set net [[$inst findITerm CLK] getNet]
  }
}

# Every clock net that a buffer drives into register clock pins: the tree's
# leaves, with their root, sinks and driver location.
proc eco_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {![eco_is_register $inst] || $clock eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    dict set leaves [$net getName] [list [eco_clock_root $net] $sinks {*}[[$driver getInst] getLocation]]
  }
  return $leaves
}

# The nearest leaf of the same root with a free slot under the kit's fanout
# limit of 8.
proc eco_join_leaf {flop root} {
  lassign [$flop getLocation] x y
  set best ""
  dict for {name leaf} $::eco_leaves {
    lassign $leaf leaf_root sinks leaf_x leaf_y
    if {$leaf_root ne $root || $sinks >= 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 961 "No clock leaf of $root has a free slot for [$flop getName]" }
  [$flop findITerm CLK] connect [[ord::get_db_block] findNet $best]
  dict set ::eco_leaves $best [lreplace [dict get $::eco_leaves $best] 1 1 \
                                  [expr {[lindex [dict get $::eco_leaves $best] 1] + 1}]]
  return [list $best [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from its scan-in port through the SCD pins, Q to SCD. Port
# buffers and hold delay cells may stand between them.
proc eco_next_scan {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { return $inst }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

proc eco_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops {}
    set next [eco_next_scan [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$next ne ""} {
      lappend flops [$next getName]
      set next [eco_next_scan [[$next findITerm Q] getNet]]
    }
    lappend chains $flops
  }
  return $chains
}

# A new flop goes into the chain ahead of the nearest flop of its clock, on
# a chain that is not already the longest by more than 2%.
proc eco_join_chain {flop port} {
  set block [ord::get_db_block]
  set chains [eco_chains]
  set allowed {}
  set lengths {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set first [$block findInst [lindex $chains $index 0]]
    if {[eco_clock_port [[$first findITerm CLK] getNet]] eq $port} {
      lappend allowed $index
      lappend lengths [llength [lindex $chains $index]]
    }
  }
  if {![llength $allowed]} { utl::error FLW 962 "No scan chain of $port for [$flop getName]" }
  set limit [expr {[tcl::mathfunc::min {*}$lengths] * 1.02 + 1}]
  lassign [$flop getLocation] x y
  set best ""
  foreach index $allowed {
    if {[llength [lindex $chains $index]] > $limit} continue
    foreach name [lindex $chains $index] {
      lassign [[$block findInst $name] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
        set best_chain $index
      }
    }
  }
  set next [$block findInst $best]
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block [eco_new_name net]]
    [$flop findITerm Q] connect $q
  }
  [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] connect $q
  return $best_chain
}

# The chain report in the flow's format, read by scripts/scan_shift.py.
proc eco_write_chains {path} {
  set block [ord::get_db_block]
  set chains [eco_chains]
  set report [open $path w]
  set total 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set flops [lindex $chains $index]
    set port [eco_clock_port [[[$block findInst [lindex $flops 0]] findITerm CLK] getNet]]
    puts $report [format "Scan chain %d: %s, %d flops, %s to %s" $index $port [llength $flops] \
                    [lindex $flops 0] [lindex $flops end]]
    incr total [llength $flops]
  }
  close $report
  set scan 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { incr scan }
  }
  if {$scan != $total} { utl::error FLW 963 "$scan scan flops, $total on the chains" }
}
