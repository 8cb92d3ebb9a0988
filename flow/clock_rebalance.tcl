# ============================================================================
# clock_rebalance.tcl
# Delay cells ahead of early subtrees, on the parasitics of the session
# ============================================================================
# Needs flow/clock_skew.tcl. Used on the extracted routes (flow/
# route_repair.tcl); the caller legalises the new cells and routes their
# nets before the next round is judged. rebalance_core alone served the
# global-route balance of run 14, which flow/post_grt.tcl no longer runs. The same window as the clock-tree stage (flow/post_cts.tcl):
# every sink of a tree within 0.20 ns of its latest, in whole buf_16 steps.
# Then ctl_clk's root takes buf_2 delays while its insertion delay is more
# than 0.15 ns ahead of core_clk's: the clock-tree stage sets it 0.20 ns
# ahead on the placement estimate, and the clock check allows 0.20 ns.

set ::skew_cell sg13g2_buf_16
set ::rebalance_window  0.20
set ::rebalance_lag     0.15

proc ::tree_middle {port} {
  set values [lsort -real [dict values [skew_latencies $port [skew_tree $port]]]]
  return [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
}

# One pass over core_clk, or over both trees: the count of delay cells
# added. ctl_clk is evened on the extracted routes only: in run 13 its
# sinks spread 0.047 ns on the placement estimate, 0.213 ns on the global
# routes and 0.173 ns once routed and extracted.
proc ::rebalance_core {} {
  return [skew_pass core_clk $::rebalance_window 0.10]
}
proc ::rebalance_trees {} {
  set added [rebalance_core]
  incr added [skew_pass ctl_clk $::rebalance_window 0.10]
  return $added
}

# ctl_clk root delays if the tree is too early: the count added
proc ::rebalance_ctl {tag} {
  set block [ord::get_db_block]
  set core_middle [tree_middle core_clk]
  set ctl_middle  [tree_middle ctl_clk]
  set ahead [expr {$core_middle - $ctl_middle}]
  puts [format "Insertion delays: core_clk %.3f ns, ctl_clk %.3f ns, ctl_clk ahead by %.3f ns" \
          $core_middle $ctl_middle $ahead]
  # A buf_2 on the root reads about 0.09 ns at the slow corner. Delays are
  # added once ctl_clk is more than the lag ahead: in run 19 a last round
  # read 0.175 ns, under the 0.19 ns at which a delay was added until then,
  # and the clock check read 0.210 ns on the final layout against 0.20 ns.
  # Enough of them are chained to bring the gap down to about 0.08 ns in
  # one round, since the same round's core_clk balance raises core_clk too:
  # at commit cdfb964 one delay a round took a gap of 0.350 ns only to
  # 0.195 ns in three rounds, and the fix stage's larger flops left 0.240 ns
  # on the final layout.
  if {$ahead <= $::rebalance_lag} { return 0 }
  set count [expr {max(1, int(floor(($ahead - 0.08) / 0.09)))}]
  set dbu [$block getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    set root_net [[$block findBTerm ctl_clk] getNet]
    set root_load ""
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} { set root_load [$iterm getInst] }
    }
    lassign [$root_load getLocation] x y
    set name ctl_clk_delay_${tag}_[incr ::rebalance_ctl_count]
    set buffer [insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    # insert_buffer appends a number to the names that it is given
    set output [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    $output setSigType CLOCK
  }
  puts "ctl_clk root delays added: $count"
  return $count
}
set ::rebalance_ctl_count 0

# Every net of both trees marked as a clock net, so that the router keeps
# them on the clock layers
proc ::mark_clock_nets {} {
  set block [ord::get_db_block]
  set marked 0
  foreach port {core_clk ctl_clk} {
    dict for {node entry} [skew_tree $port] {
      if {$node eq ""} {
        set net [[$block findBTerm $port] getNet]
      } else {
        set inst [$block findInst $node]
        set net ""
        foreach pin {X Y GCLK} {
          set iterm [$inst findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
      }
      if {$net ne "" && [$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr marked
      }
    }
  }
  return $marked
}
