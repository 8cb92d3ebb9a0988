# ============================================================================
# check_clocks.tcl
# Insertion delay and skew of core_clk and ctl_clk trees
# ============================================================================
# Usage: DICE_ODB=... [DICE_SPEF=...] openroad -exit -no_init scripts/check_clocks.tcl
# Reads the slow corner, propagates both clocks and fails when a tree's skew
# or the gap between the two trees' insertion delays exceeds its bound. Skew
# is the spread of the rising network latency over the register and macro
# clock pins of one clock, at the slow corner without on-chip variation
# derates: the derates are timed by sign-off's slack check, and would add
# about a tenth of the insertion delay here.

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
set faults 0
foreach clock {core_clk ctl_clk} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 3
  set text [sta::redirect_string_end]
  set min ""
  set max ""
  foreach line [split $text "\n"] {
    # The min column starts the line, the max column is indented past it.
    if {[regexp {^\s{0,3}([-0-9.]+)\s+network latency} $line -> value]} {
      set min $value
    } elseif {[regexp {^\s{6,}([-0-9.]+) network latency} $line -> value]} {
      set max $value
    }
    if {[string match "fall -> fall*" $line]} {
      break
    }
  }
  if {$min eq "" || $max eq ""} {
    puts "CLOCK_CHECK cannot read the latency of $clock"
    puts $text
    exit 2
  }
  set insertion($clock) [expr {($min + $max) / 2.0}]
  set skew [expr {$max - $min}]
  puts [format "CLOCK_CHECK %-8s network latency %.3f to %.3f ns, skew %.3f ns" $clock $min $max $skew]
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
