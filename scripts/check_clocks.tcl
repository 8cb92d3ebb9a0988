# ============================================================================
# check_clocks.tcl
# Insertion delay and skew of core_clk and ctl_clk trees
# ============================================================================
# Usage: DICE_ODB=... [DICE_SPEF=...] openroad -exit -no_init scripts/check_clocks.tcl
# DICE_SPEF is the slow corner's copy (capacitance at 1.12 times, as sign-off
# reads that corner); the nominal file read 0.14 ns less spread on run 07.
# Reads the slow corner, propagates both clocks and fails when a tree's skew
# or the gap between the two trees' insertion delays exceeds its bound. Skew
# is the spread of the late rising network latency over the register and
# macro clock pins of one clock, at the slow corner without on-chip
# variation derates: the derates are timed by sign-off's slack check, and
# would add about a tenth of the insertion delay here. The insertion delay
# of a tree is the mean of its least and greatest sink latency.

# ----------------------------------------------------------------------------
# Bounds (ns)
# ----------------------------------------------------------------------------
# Every path between the clocks is timed as synchronous, so the gap between
# the trees counts against those paths like skew.
set max_tree_skew     0.30
set max_insertion_gap 0.20

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 2P_512x16 1P_256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(DICE_ODB)
read_sdc [file dirname [info script]]/../constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(DICE_SPEF)]} {
  read_spef $::env(DICE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Network latency of each clock, rising edges
# ----------------------------------------------------------------------------
# Network latency of each sink: the late rising arrival at the register or
# macro clock pin less the arrival at the pin that the clock's port feeds
# (its input buffer), which holds the
# clock's source latency (ctl_clk: 0 to 0.5 ns of divider lag, which is no
# part of the tree). Clock gates are cells of the tree, not sinks.
# report_clock_latency was read here before; it takes the min column from
# the early analysis and adds the late source latency into its max column,
# and so read ctl_clk's spread as 0.580 ns where its sinks spread 0.035 ns.
set sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */*_CLK]] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {![regexp {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13_)} $ref]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  lappend sinks [list [get_full_name [lindex $clocks 0]] $pin]
}

set faults 0
foreach clock {core_clk ctl_clk} {
  # The port's arrival is read at the input pins that its net feeds, the
  # earliest of them where the tree builder hangs several branches on the
  # port (core_clk's register tree and its clock-gate and east-strip tree),
  # so that the port net's wire to the later ones counts in the tree.
  # An antenna diode on the port net is no load of the tree.
  set port_loads {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend port_loads $pin
    }
  }
  if {![llength $port_loads]} {
    puts "CLOCK_CHECK port $clock feeds no pin"
    exit 2
  }
  set port_arrival ""
  foreach pin $port_loads {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "CLOCK_CHECK cannot read the arrival at port $clock ([get_full_name $pin])"
      exit 2
    }
    if {$port_arrival eq "" || $arrival < $port_arrival} { set port_arrival $arrival }
  }
  set min ""
  set max ""
  set count 0
  foreach sink $sinks {
    lassign $sink name pin
    if {$name ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "CLOCK_CHECK no arrival at [get_full_name $pin]"
      exit 2
    }
    set latency [expr {$arrival - $port_arrival}]
    if {$min eq "" || $latency < $min} { set min $latency; set min_pin [get_full_name $pin] }
    if {$max eq "" || $latency > $max} { set max $latency; set max_pin [get_full_name $pin] }
    incr count
  }
  if {!$count} {
    puts "CLOCK_CHECK found no sink of $clock"
    exit 2
  }
  set insertion($clock) [expr {($min + $max) / 2.0}]
  set skew [expr {$max - $min}]
  puts [format "CLOCK_CHECK %-8s %d sinks, network latency %.3f (%s) to %.3f ns (%s), skew %.3f ns" \
          $clock $count $min $min_pin $max $max_pin $skew]
  if {$skew > $max_tree_skew} {
    puts [format "CLOCK_CHECK %s skew %.3f ns exceeds %.3f ns" $clock $skew $max_tree_skew]
    incr faults
  }
}

set gap [expr {abs($insertion(core_clk) - $insertion(ctl_clk))}]
puts [format "CLOCK_CHECK insertion gap between the trees %.3f ns" $gap]
if {$gap > $max_insertion_gap} {
  puts [format "CLOCK_CHECK gap %.3f ns exceeds %.3f ns" $gap $max_insertion_gap]
  incr faults
}

if {$faults > 0} {
  puts "CLOCK_CHECK FAIL"
  exit 1
}
puts "CLOCK_CHECK PASS"
