# ============================================================================
# clock_balance.tcl
# Clock arrivals of the routed trees brought into one window
# ============================================================================

# Sourced by route_fix.tcl with the routed parasitics loaded. Arrivals are
# the late rising network latency at register and macro clock pins, at the
# slow corner, as the clock check reads them.
#
# The tree builder's balance did not survive the moves after the tree and
# routing (run 07: core_clk sinks from 2.66 to 3.38 ns on the flow's slow
# parasitics). Three causes are mended here, in this order:
#
# - The S capture gate lies 470 um from the root of its own tree, and its
#   slgcp_1 drove that wire in 0.92 ns. A gate whose output reaches more
#   than 100 um gets a buf_16 beside it.
# - A tree buffer whose latest loads lie more than 200 um away drove them
#   0.3 ns late (the coefficient operand leaves and the u_coef0 clock, 350 um
#   south of their branch). Those loads get a buffer of their own at their
#   centre, fed from the branch's input net.
# - Every branch that ends early is delayed by buf_16 cells at its input
#   until its sinks lie in the window below the latest sink. A branch is
#   delayed as a whole where its own spread fits, otherwise its children.
#
# Last, the ctl_clk root delay grows until the two trees' insertion delays
# lie within the gap that the specification allows.

set balance_width     0.26
set balance_gap       0.15
set balance_far       200
set balance_gate_far  100
set dbu               [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# The tree as it stands
# ----------------------------------------------------------------------------
# Fills ::tree_parent, ::tree_children and ::tree_sinks (latencies of the
# sinks that a tree cell drives directly) for one clock.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} { return [$inst findITerm X] }
  if {[regexp {^sg13g2_inv_} $master]} { return [$inst findITerm Y] }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return [$inst findITerm GCLK] }
  return ""
}

proc read_tree {clock} {
  global tree_parent tree_children tree_sinks
  array unset tree_parent
  array unset tree_children
  array unset tree_sinks
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set port_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  set port_arrival [get_property [lindex $port_loads 0] arrival_max_rise]
  set queue [list [list $port_net ROOT]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set output [tree_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set tree_parent($name) $parent
        lappend tree_children($parent) $name
        lappend queue [list [$output getNet] $name]
      } elseif {[regexp {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13_)} [[$inst getMaster] getName]]} {
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        lappend tree_sinks($parent) [expr {$arrival - $port_arrival}]
      }
    }
  }
}

# Least and greatest sink latency under a tree cell
proc tree_range {node} {
  global tree_children tree_sinks
  set low 1e9
  set high -1e9
  if {[info exists tree_sinks($node)]} {
    foreach value $tree_sinks($node) {
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
  }
  if {[info exists tree_children($node)]} {
    foreach child $tree_children($node) {
      lassign [tree_range $child] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
  }
  return [list $low $high]
}

# Tree cells whose branch ends below the window and fits it when delayed
proc early_branches {node low_bound high_bound step} {
  global tree_children tree_sinks
  lassign [tree_range $node] low high
  if {$low > $high || $low >= $low_bound} { return {} }
  set steps [expr {int(ceil(($low_bound - $low) / $step))}]
  if {$node ne "ROOT" && $high + $steps * $step <= $high_bound} { return [list $node] }
  if {[info exists tree_sinks($node)]} { return {} }
  set found {}
  if {[info exists tree_children($node)]} {
    foreach child $tree_children($node) {
      lappend found {*}[early_branches $child $low_bound $high_bound $step]
    }
  }
  return $found
}

proc clock_spread {clock} {
  read_tree $clock
  return [tree_range ROOT]
}

proc report_clocks {title} {
  lassign [clock_spread core_clk] core_low core_high
  lassign [clock_spread ctl_clk] ctl_low ctl_high
  puts [format "%s: core_clk %.3f to %.3f ns (spread %.3f), ctl_clk %.3f to %.3f ns (spread %.3f), gap %.3f ns" \
          $title $core_low $core_high [expr {$core_high - $core_low}] $ctl_low $ctl_high \
          [expr {$ctl_high - $ctl_low}] [expr {abs(($core_low + $core_high - $ctl_low - $ctl_high) / 2.0)}]]
}

report_clocks "Clocks as routed"

# ----------------------------------------------------------------------------
# Clock gates that drive long wires
# ----------------------------------------------------------------------------
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] gate_x gate_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$reach <= $balance_gate_far * $dbu} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name clkbuf_gate_$gate_buffers -net_name clkbuf_gate_net_$gate_buffers
  puts [format "Gate output buffer clkbuf_gate_%d at %s, which reached %.0f um" \
          $gate_buffers [$inst getName] [expr {double($reach) / $dbu}]]
  incr gate_buffers
}

refresh_parasitics
report_clocks "After the gate buffers"

# ----------------------------------------------------------------------------
# Late loads far from their tree buffer
# ----------------------------------------------------------------------------
read_tree core_clk
lassign [tree_range ROOT] core_low core_high
set far_buffers 0
foreach name [lsort [array names ::tree_parent]] {
  set inst [$block findInst $name]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $balance_far * $dbu} continue
    if {![info exists ::tree_parent([$load getName])]} continue
    lassign [tree_range [$load getName]] low high
    if {$high > $core_high - 0.05} { lappend far $iterm }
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
  puts "Far loads of $name ([llength $far]) on clkbuf_far_$far_buffers at their centre"
  incr far_buffers
}
refresh_parasitics
report_clocks "After the far-load buffers"

# ----------------------------------------------------------------------------
# Early branches delayed
# ----------------------------------------------------------------------------
# One buf_16 per pass at each branch still short of the window. The step is
# that of a buf_16 driving its branch buffer beside it at the slow corner.
# The passes of a round go without new parasitics, and a round ends with
# them, since a branch's input net then takes the placement estimate.
set delay_step    0.09
set delay_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set added_in_round 0
  for {set pass 0} {$pass < 10} {incr pass} {
    read_tree core_clk
    lassign [tree_range ROOT] core_low core_high
    set low_bound [expr {$core_high - $balance_width}]
    set branches [early_branches ROOT $low_bound $core_high $delay_step]
    if {![llength $branches]} break
    foreach name $branches {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]]
      if {[regexp {lgcp} [[$inst getMaster] getName]]} {
        # behind the gate, so that its enable keeps its timing
        insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_16 \
          -location $location -buffer_name clkbuf_delay_$delay_buffers -net_name clkbuf_delay_net_$delay_buffers
      } else {
        insert_buffer -load_pins [list [sta::find_pin $name/A]] -buffer_cell sg13g2_buf_16 \
          -location $location -buffer_name clkbuf_delay_$delay_buffers -net_name clkbuf_delay_net_$delay_buffers
      }
      incr delay_buffers
      incr added_in_round
    }
    puts "Delay round $round, pass $pass: [llength $branches] branches below [format %.3f $low_bound] ns"
  }
  refresh_parasitics
  report_clocks "After delay round $round"
  if {!$added_in_round} break
}
puts "Delay buffers on early branches: $delay_buffers"

# ----------------------------------------------------------------------------
# ctl_clk root delay
# ----------------------------------------------------------------------------
set ctl_buffers 0
while {$ctl_buffers < 6} {
  lassign [clock_spread core_clk] core_low core_high
  lassign [clock_spread ctl_clk] ctl_low ctl_high
  set gap [expr {($core_low + $core_high - $ctl_low - $ctl_high) / 2.0}]
  if {$gap <= $balance_gap} break
  set root_net [[$block findBTerm ctl_clk] getNet]
  foreach iterm [$root_net getITerms] { set root_load [$iterm getInst] }
  lassign [$root_load getLocation] x y
  insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ctl_clk_balance_$ctl_buffers -net_name ctl_clk_balance_$ctl_buffers
  incr ctl_buffers
}
puts "ctl_clk root buffers added: $ctl_buffers"
refresh_parasitics
report_clocks "Balanced"
