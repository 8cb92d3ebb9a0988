# ============================================================================
# clock_balance.tcl
# Clock arrivals of the routed trees brought into one window, path by path
# ============================================================================

# Sourced by route_fix.tcl on the routed database with its extraction
# loaded. The specification (clocking) bounds the spread of each tree's late
# network latency at its register and macro clock pins to 0.30 ns at the
# slow corner, and the gap between the two trees' insertion delays to
# 0.20 ns. Run 07's trees spread 0.691 ns, with a gap of 0.461 ns.
#
# Round 0 mends the two causes that make sinks late:
#
# - A clock gate whose output loads lie far from it: the S capture gate sat
#   470 um from the root of its own tree and its slgcp_1 drove that wire in
#   0.92 ns. Such a gate moves to the centre of its loads; its enable has
#   5 ns of slack in run 07.
# - A tree buffer whose latest loads lie more than 200 um away: those loads
#   get a buffer of their own at their centre, fed from the branch's input
#   net (run 07: three coefficient operand leaves and the u_coef0 clock,
#   0.3 ns after their branch).
#
# Each later round reads every sink's latency and the slack of every path
# with little slack, asks flow/clock_plan.py for whole delay steps per leaf
# that bring the sinks into one window while each path keeps its setup
# slack and nearly its hold slack, and carries the steps out:
#
#   1 step  the leaf buffer goes from buf_16 to buf_4 (about 0.05 ns), or
#           back to buf_16 (minus 1 step)
#   2 steps a buf_16 before the leaf (about 0.10 ns)
#
# and the ctl_clk tree takes buf_16 cells at its root. Run 08 delayed
# branches without the slack of their paths and missed setup by 0.227 ns on
# CORDIC stage 0 to 1, whose paths hold 0.16 to 0.25 ns of skew in their
# favour; here the plan keeps that skew wherever it is needed. Every round
# ends routed and extracted, since run 08's placement estimate read its
# spread 0.17 ns less than the extraction did.

set balance_width   0.29
set balance_step    0.05
set balance_rounds  5
set balance_far     200
set balance_gate_far 100
set dbu [$block getDbUnitsPerMicron]
set work $::env(DICE_FIX_WORK)

# ----------------------------------------------------------------------------
# Sinks and paths
# ----------------------------------------------------------------------------
# The window is 0.29 ns of latency without derates, 0.01 ns inside the
# specification's bound for the change that the last routing brings.
proc balance_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} { return [$inst findITerm X] }
  if {[regexp {^sg13g2_inv_} $master]} { return [$inst findITerm Y] }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return [$inst findITerm GCLK] }
  return ""
}

proc balance_sink_master {master} {
  return [regexp {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13_)} $master]
}

# Writes "clock leaf latency held removable" per sink to FILE and fills ::balance_leaf
# (sink instance -> leaf, or ctl_clk for the ctl_clk tree). A leaf is held
# when it also drives tree cells or clock gates, or cannot be delayed.
# Returns {core_low core_high ctl_low ctl_high}.
proc balance_key {name} { return [string map {\\ ""} $name] }

# The delay buffers of earlier rounds before a leaf, nearest first: each
# drives nothing but the next cell of the chain.
proc balance_chain {inst} {
  set chain {}
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_balance_* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

# Steps that earlier rounds gave a leaf and that can be taken back: one for
# a leaf buffer made buf_4. Delay buffers stay once placed: a round that took
# them out again (run 09) stopped the detailed router with a segmentation
# fault in its pin access.
proc balance_removable {inst} {
  if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} { return 1 }
  return 0
}

proc balance_sinks {file} {
  global balance_leaf balance_gate_leaves
  array unset balance_leaf
  array unset balance_gate_leaves
  # Latencies without the derates, as the clock check reads them; the
  # constraints' derates come back at the end.
  unset_timing_derate
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set out [open $file w]
  set range {}
  foreach clock {core_clk ctl_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set port_arrival ""
    foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
      if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set port_arrival [get_property $pin arrival_max_rise]
      }
    }
    if {![string is double -strict $port_arrival]} { utl::error FLW 970 "No arrival at the port of $clock" }
    set ::balance_port_arrival($clock) $port_arrival
    set low 1e9
    set high -1e9
    set queue [list [list $port_net "" ""]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net driver gate
      set queue [lrange $queue 1 end]
      set sinks {}
      if {$driver eq ""} { set driver PORT }
      set held [expr {$driver eq "PORT" || ![regexp {^sg13g2_(buf_|s?lgcp_)} [[[$block findInst $driver] getMaster] getName]]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set output [balance_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set below $gate
          if {[regexp {lgcp} $master]} { set below [$inst getName] }
          lappend queue [list [$output getNet] [$inst getName] $below]
          set held 1
        } elseif {[balance_sink_master $master]} {
          lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
        } elseif {[regexp {lgcp} $master]} {
          set held 1
        }
      }
      set removable 0
      if {[llength $sinks] && !$held && $clock eq "core_clk"} {
        set removable [balance_removable [$block findInst $driver]]
      }
      if {[llength $sinks] && $gate ne "" && $clock eq "core_clk"} {
        lappend balance_gate_leaves($gate) $driver
      }
      foreach sink $sinks {
        lassign $sink name pin
        set arrival [get_property [sta::find_pin $name/$pin] arrival_max_rise]
        if {![string is double -strict $arrival]} { utl::error FLW 971 "No clock arrival at $name/$pin" }
        set latency [expr {$arrival - $port_arrival}]
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
        set leaf [expr {$clock eq "ctl_clk" ? "ctl_clk" : $driver}]
        set balance_leaf([balance_key $name]) $leaf
        puts $out [format "%s %s %.4f %d %d" $clock $leaf $latency $held $removable]
      }
    }
    lappend range $low $high
  }
  close $out
  foreach side {early late} factor {0.95 1.05} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
  }
  return $range
}

# Paths with little slack as "launch_leaf capture_leaf slack", '-' for an
# end that no leaf clocks (a port, a clock gate's enable).
proc balance_paths {file side slack_max corner} {
  global balance_leaf
  set out [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max $slack_max -group_path_count 200000 \
                  -endpoint_path_count 8 -unique_paths_to_endpoint -corner $corner] {
    set ends {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      set leaf "-"
      if {![get_property $point is_port]} {
        set name [balance_key [get_full_name [get_cells -of_objects $point]]]
        if {[info exists balance_leaf($name)]} { set leaf $balance_leaf($name) }
      }
      lappend ends $leaf
    }
    puts $out [format "%s %s %.4f" {*}$ends [get_property $path slack]]
    incr count
  }
  close $out
  return $count
}

proc balance_report {title range} {
  lassign $range core_low core_high ctl_low ctl_high
  set gap [expr {abs(($core_low + $core_high - $ctl_low - $ctl_high) / 2.0)}]
  puts [format "%s: core_clk %.3f to %.3f ns (spread %.3f), ctl_clk %.3f to %.3f ns (spread %.3f), gap %.3f ns" \
          $title $core_low $core_high [expr {$core_high - $core_low}] $ctl_low $ctl_high \
          [expr {$ctl_high - $ctl_low}] $gap]
  puts [corner_slack]
}

# ----------------------------------------------------------------------------
# A round's cells legalised and its changed nets routed and extracted
# ----------------------------------------------------------------------------
# Cells that are new, resized or moved in the round are legalised with
# every other cell locked; nets whose pins changed lose their wires and are
# routed again.
proc balance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc balance_route {name state signatures} {
  set block [ord::get_db_block]
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[dict exists $state $key] && [dict get $state $key] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr free
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  set changed 0
  dict for {net_name pins} [net_signatures] {
    if {[dict exists $signatures $net_name] && [dict get $signatures $net_name] eq $pins} continue
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  global_route -end_incremental
  puts "Balance $name: $free cells placed, $changed changed nets routed again"
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_balance_drc.rpt -verbose 0]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} { utl::error FLW 972 "Design has unrouted nets after balance $name" }
  load_extraction balance_$name
}

set range [balance_sinks $work/balance_start_sinks.txt]
balance_report "Clocks as routed" $range

# ----------------------------------------------------------------------------
# Round 0: late sinks made earlier
# ----------------------------------------------------------------------------
set state [balance_state]
set signatures [net_signatures]
global_route -start_incremental

set gates_moved 0
set moved_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {!$loads} continue
  set box [$inst getBBox]
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  set reach [expr {abs($centre_x - ([$box xMin] + [$box xMax]) / 2) + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$reach <= $balance_gate_far * $dbu} continue
  $inst setLocation [expr {$centre_x - 4 * $dbu}] [expr {$centre_y + 4 * $dbu}]
  $inst setPlacementStatus PLACED
  puts [format "Clock gate %s moved %.0f um to the centre of its %d loads" [$inst getName] \
          [expr {double($reach) / $dbu}] $loads]
  incr gates_moved
  lappend moved_gates $inst
}

# Tree cells below a moved gate, whose arrivals the move changes
set below_moved {}
set queue {}
foreach gate $moved_gates { lappend queue [[$gate findITerm GCLK] getNet] }
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [balance_output [$iterm getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      dict set below_moved [[$iterm getInst] getName] 1
      lappend queue [$output getNet]
    }
  }
}

# The latest twentieth of the core_clk sinks
set core_latencies {}
set chan [open $work/balance_start_sinks.txt]
foreach line [split [read $chan] \n] {
  if {[lindex $line 0] eq "core_clk"} { lappend core_latencies [lindex $line 2] }
}
close $chan
set core_latencies [lsort -real $core_latencies]
set late_bound [lindex $core_latencies [expr {int(0.95 * [llength $core_latencies])}]]
puts [format "Late sinks: latency over %.3f ns" $late_bound]

# Late loads far from their tree buffer, latencies read as in balance_sinks
set far_buffers 0
unset_timing_derate
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  if {[dict exists $below_moved [$inst getName]]} continue
  set output_net [[$inst findITerm X] getNet]
  if {$output_net eq "NULL"} continue
  lassign [$inst getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set output [balance_output $load]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lassign [$load getLocation] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $balance_far * $dbu} continue
    set late 0
    foreach sink_iterm [[$output getNet] getITerms] {
      if {![$sink_iterm isInputSignal]} continue
      set pin [sta::find_pin [[$sink_iterm getInst] getName]/[[$sink_iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival - $::balance_port_arrival(core_clk) > $late_bound} { set late 1 }
    }
    if {$late} { lappend far $iterm }
  }
  if {[llength $far] < 2} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set own [odb::dbInst_create $block [$inst getMaster] clkbuf_far_$far_buffers]
  set own_net [odb::dbNet_create $block clkbuf_far_net_$far_buffers]
  $own_net setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $own_net
  }
  [$own findITerm A] connect [[$inst findITerm A] getNet]
  [$own findITerm X] connect $own_net
  $own setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $own setPlacementStatus PLACED
  puts "Far loads of [$inst getName] ([llength $far]) on clkbuf_far_$far_buffers at their centre"
  incr far_buffers
}
foreach side {early late} factor {0.95 1.05} {
  set_timing_derate -$side $factor -cell_delay
  set_timing_derate -$side $factor -net_delay
}
puts "Round 0: $gates_moved clock gates moved, $far_buffers far-load buffers"
if {$gates_moved || $far_buffers} {
  balance_route 0 $state $signatures
} else {
  global_route -end_incremental
}
set range [balance_sinks $work/balance_0_sinks.txt]
balance_report "After round 0" $range

# ----------------------------------------------------------------------------
# Rounds of planned delay steps
# ----------------------------------------------------------------------------
set delay_buffers 0
set ::balance_buffer_index 0
set leaves_resized 0
set ctl_buffers 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set sinks_file $work/balance_${round}_sinks.txt
  set range [balance_sinks $sinks_file]
  set setup_count [balance_paths $work/balance_${round}_setup.txt max 0.8 slow]
  set hold_count [balance_paths $work/balance_${round}_hold.txt min 0.5 fast]
  puts "Round $round: $setup_count setup and $hold_count hold paths read"
  if {[catch {exec python3 $::env(DICE_ROOT)/flow/clock_plan.py --sinks $sinks_file \
                 --setup $work/balance_${round}_setup.txt --hold $work/balance_${round}_hold.txt \
                 --out $work/balance_${round}_plan.txt --width $balance_width --step $balance_step \
                 --setup-margin 0.01 --hold-allow 0.10 --derate 1.05} plan_log]} {
    puts $plan_log
    if {[string match "*PLAN none*" $plan_log]} {
      puts "Round $round: no plan; the trees stay as they are"
      break
    }
    utl::error FLW 973 "clock_plan.py failed in round $round"
  }
  puts $plan_log
  set chan [open $work/balance_${round}_plan.txt]
  set plan [string trim [read $chan]]
  close $chan
  if {$plan eq ""} {
    puts "Round $round: every sink in the window"
    break
  }

  # Steps that every leaf below a clock gate takes go behind the gate, as
  # buf_16 pairs of steps on its output net.
  set planned {}
  # Leaf names hold backslashes, so the lines are split by pattern, not as lists.
  foreach line [split $plan \n] {
    if {![regexp {^(\S+)\s+(-?\d+)$} [string trim $line] -> leaf steps]} {
      utl::error FLW 974 "Unparsed plan line: $line"
    }
    dict set planned $leaf $steps
  }
  set gate_steps {}
  foreach gate [array names balance_gate_leaves] {
    set least ""
    foreach leaf [lsort -unique $balance_gate_leaves($gate)] {
      set steps [expr {[dict exists $planned $leaf] ? [dict get $planned $leaf] : 0}]
      if {$least eq "" || $steps < $least} { set least $steps }
    }
    set pairs [expr {$least / 2}]
    if {$pairs < 1} continue
    dict set gate_steps $gate [expr {2 * $pairs}]
    foreach leaf [lsort -unique $balance_gate_leaves($gate)] {
      dict set planned $leaf [expr {[dict get $planned $leaf] - 2 * $pairs}]
    }
  }

  set state [balance_state]
  set signatures [net_signatures]
  global_route -start_incremental
  dict for {gate steps} $gate_steps {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $steps / 2} {incr i} {
      insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_16 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]] \
        -buffer_name clkbuf_balance_[incr ::balance_buffer_index] -net_name clkbuf_balance_net_$::balance_buffer_index
      incr delay_buffers
    }
    puts "Behind clock gate $gate: $steps steps"
  }
  dict for {leaf steps} $planned {
    if {$steps == 0} continue
    if {$leaf eq "ctl_clk"} {
      set root_net [[$block findBTerm ctl_clk] getNet]
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          set root_load [$iterm getInst]
        }
      }
      lassign [$root_load getLocation] x y
      for {set i 0} {$i < ($steps + 1) / 2} {incr i} {
        insert_buffer -net [[[$root_load findITerm A] getNet] getName] -buffer_cell sg13g2_buf_16 \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]] \
          -buffer_name ctl_clk_balance_$ctl_buffers -net_name ctl_clk_balance_net_$ctl_buffers
        incr ctl_buffers
      }
      continue
    }
    # The leaf's steps from earlier rounds and this round's give its new
    # state: delay buffers before it and, for an odd count, buf_4 as its size.
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    set chain [balance_chain $inst]
    set resizable [regexp {^sg13g2_buf_(4|8|16)$} $master]
    set odd [expr {$master eq "sg13g2_buf_4" && [string match clkbuf_* $leaf]}]
    set target [expr {2 * [llength $chain] + $odd + $steps}]
    if {$target < 0} { utl::error FLW 975 "Plan takes more steps from $leaf than it has" }
    if {[regexp {lgcp} $master] || !$resizable} {
      set want_odd 0
      set want_chain [expr {($target + 1) / 2}]
    } else {
      set want_odd [expr {$target % 2}]
      set want_chain [expr {$target / 2}]
    }
    if {$want_odd != $odd} {
      replace_cell [get_cells -of_objects [sta::find_pin $leaf/X]] [expr {$want_odd ? "sg13g2_buf_4" : "sg13g2_buf_16"}]
      incr leaves_resized
    }
    if {$want_chain < [llength $chain]} { utl::error FLW 976 "Plan takes a delay buffer from $leaf" }
    lassign [$inst getLocation] x y
    for {set i [llength $chain]} {$i < $want_chain} {incr i} {
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]]
      set name_index [incr ::balance_buffer_index]
      if {[regexp {lgcp} $master]} {
        insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_16 \
          -location $location -buffer_name clkbuf_balance_$name_index -net_name clkbuf_balance_net_$name_index
      } else {
        insert_buffer -load_pins [list [sta::find_pin $leaf/A]] -buffer_cell sg13g2_buf_16 \
          -location $location -buffer_name clkbuf_balance_$name_index -net_name clkbuf_balance_net_$name_index
      }
      incr delay_buffers
    }
  }
  balance_route $round $state $signatures
  balance_report "After round $round" [balance_sinks $work/balance_${round}_after.txt]
}
puts "Balance: $delay_buffers delay buffers, $leaves_resized leaf resizes, $ctl_buffers ctl_clk root buffers"
