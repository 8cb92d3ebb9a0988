# ============================================================================
# clock_skew.tcl
# Delay insertion that narrows the core_clk tree
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# dict of tree cell -> {parent input_pin children sinks}: every buffer,
# inverter and clock gate under the port, with the register and macro clock
# pins that its output net drives. The port itself is the node "".
proc ::skew_tree {port} {
  set block [ord::get_db_block]
  set tree [dict create "" [list "" "" {} {}]]
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net node
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      set name [$inst getName]
      set pin  [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^sg13g2_buf_} [$master getName]]} {
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
        set output [$inst findITerm Y]
      } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        dict set tree $name [list $node $pin {} {}]
        set entry [dict get $tree $node]
        lset entry 2 [concat [lindex $entry 2] [list $name]]
        dict set tree $node $entry
        lappend queue [list [$output getNet] $name]
      } elseif {$output eq "" && ($pin eq "CLK" || [regexp {^[AB]_CLK$} $pin])} {
        set entry [dict get $tree $node]
        lset entry 3 [concat [lindex $entry 3] [list "$name/$pin"]]
        dict set tree $node $entry
      }
    }
  }
  return $tree
}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------
# Late rising arrival at each sink less that at the port's first load, at
# the slow corner and without derates, as the clock check reads them.
proc ::skew_latencies {port tree} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set first ""
  foreach child [lindex [dict get $tree ""] 2] {
    set first [get_pins $child/[lindex [dict get $tree $child] 1]]
  }
  set origin [get_property $first arrival_max_rise]
  set latencies {}
  dict for {node entry} $tree {
    foreach sink [lindex $entry 3] {
      set pin [sta::find_pin $sink]
      if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 971 "No timing pin for $sink" }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { utl::error FLW 972 "No clock arrival at $sink" }
      dict set latencies $sink [expr {$arrival - $origin}]
    }
  }
  foreach side {early late} factor {0.95 1.05} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
  }
  return $latencies
}

# Sinks under a node, itself included.
proc ::skew_sinks {tree node} {
  set entry [dict get $tree $node]
  set sinks [lindex $entry 3]
  foreach child [lindex $entry 2] {
    set sinks [concat $sinks [skew_sinks $tree $child]]
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Count buffers in series ahead of a tree cell's clock input, beside it.
proc ::skew_delay {node count cell} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $node]
  set input  [$inst findITerm [lindex [dict get $::skew_tree $node] 1]]
  set net    [$input getNet]
  set master [[ord::get_db] findMaster $cell]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "${::skew_prefix}[incr ::skew_delays]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input disconnect
  $input connect $net
}
set ::skew_delays 0
# Each stage that adds delay cells names them with a prefix of its own.
if {![info exists ::skew_prefix]} { set ::skew_prefix clkdly_ }

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------
# Every sink should lie in [top - window, top]. Going down from the port,
# a node takes the delay that all sinks under it need, in whole steps and
# never so much that one of them passes top; what is still missing is
# left to its children.
proc ::skew_band {sink window} {
  set plain [string map {\\ ""} $sink]
  foreach {pattern low high} $::skew_bands {
    if {[regexp $pattern $plain]} { return [list [expr $low] [expr $high]] }
  }
  return [list $window 0.0]
}

# Delay of a chain of count buf_16 cells: the first, on the branch net,
# reads about 0.03 ns more than the others at the slow corner.
proc ::skew_chain {count} {
  return [expr {$count > 0 ? 0.10 * $count + 0.03 : 0.0}]
}

# The fewest cells that give at least low, or the most that stay under high.
proc ::skew_count {low high} {
  set count 1
  while {[skew_chain $count] < $low} { incr count }
  while {$count > 0 && [skew_chain $count] > $high} { incr count -1 }
  return $count
}

proc ::skew_visit {node above top window step} {
  set need_low  -1e9
  set need_high 1e9
  foreach sink [skew_sinks $::skew_tree $node] {
    set latency [dict get $::skew_latency $sink]
    lassign [skew_band $sink $window] low high
    set need_low  [expr {max($need_low,  $top - $low - $latency - $above)}]
    set need_high [expr {min($need_high, $top - $high - $latency - $above)}]
  }
  if {$need_low <= 0.0} { return 0 }
  set count [skew_count $need_low $need_high]
  set added 0
  if {$count > 0 && $node ne ""} {
    skew_delay $node $count $::skew_cell
    set added $count
  }
  set delay [expr {$node eq "" ? 0.0 : [skew_chain $count]}]
  if {$node ne "" && $delay >= $need_low} { return $added }
  set below [expr {$above + $delay}]
  foreach child [lindex [dict get $::skew_tree $node] 2] {
    incr added [skew_visit $child $below $top $window $step]
  }
  incr added [skew_visit_macro_pins $node $below $top $window]
  return $added
}

# SRAM clock pins that hang on a tree cell together with later subtrees get
# a chain of their own when the cell's delay leaves them early. In the
# layout of commit 8bfbb43 u_smp2's two clock pins hung on a branch buffer
# with three subtrees and stayed 0.15 ns under the window through every
# round (core_clk spread 0.372 ns on the final layout), since a delay ahead
# of the buffer would have pushed its subtrees past the top.
proc ::skew_visit_macro_pins {node below top window} {
  set pins {}
  set need_low  -1e9
  set need_high 1e9
  foreach sink [lindex [dict get $::skew_tree $node] 3] {
    if {![regexp {/[AB]_CLK$} $sink]} continue
    set latency [dict get $::skew_latency $sink]
    lassign [skew_band $sink $window] low high
    if {$top - $low - $latency - $below <= 0.0} continue
    lappend pins $sink
    set need_low  [expr {max($need_low,  $top - $low - $latency - $below)}]
    set need_high [expr {min($need_high, $top - $high - $latency - $below)}]
  }
  if {![llength $pins]} { return 0 }
  set count [skew_count $need_low $need_high]
  if {$count <= 0} { return 0 }
  skew_delay_pins $pins $count $::skew_cell
  return $count
}

# Count buffers in series between a net and the given sink pins, beside the
# first pin; the pins leave the net for the chain's output.
proc ::skew_delay_pins {pins count cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set iterms {}
  foreach sink $pins {
    set slash [string last / $sink]
    set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 1127 "No instance for the clock pin $sink" }
    lappend iterms [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
  }
  set net [[lindex $iterms 0] getNet]
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set name "${::skew_prefix}[incr ::skew_delays]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock pins delayed by $count $cell: [join $pins { }]"
}

proc ::skew_pass {port window step {top ""}} {
  set ::skew_tree    [skew_tree $port]
  set ::skew_latency [skew_latencies $port $::skew_tree]
  set values [lsort -real [dict values $::skew_latency]]
  if {$top eq ""} { set top [lindex $values end] }
  puts [format "Tree %s: %d sinks, latency %.3f to %.3f ns, spread %.3f ns, window top %.3f ns" \
          $port [llength $values] [lindex $values 0] [lindex $values end] \
          [expr {[lindex $values end] - [lindex $values 0]}] $top]
  return [skew_visit "" 0.0 $top $window $step]
}
set ::skew_bands {}
