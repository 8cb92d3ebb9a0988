# ============================================================================
# clock_tree.tcl
# Leaves and arrivals of a built clock tree
# ============================================================================

# dict of leaf buffer name -> {x y fanout gated loads}: every buffer of the
# tree under the port whose output net drives a register, gate or macro pin,
# with its loads as {instance pin} pairs. With branches set, the buffers that
# drive only other tree cells come too, with no loads. The walk passes
# through buffers, inverters and clock gates. A dummy load (no output net)
# counts as a load of its leaf, an antenna diode does not.
proc ::clock_leaves {port {branches 0}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "No clock net on port $port"
  }

  set leaves {}
  set queue [list [list [$bterm getNet] "" 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver gated
    set queue [lrange $queue 1 end]

    set fanout 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr fanout
      set output ""
      if {[regexp {^sg13g2_buf_} $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set output [$inst findITerm Y]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set output [$inst findITerm GCLK]
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set next_gated [expr {$gated || [regexp {lgcp} $master]}]
        lappend queue [list [$output getNet] [$inst getName] $next_gated]
      } elseif {$output eq "" || [$output getNet] eq "NULL"} {
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }

    if {$driver ne "" && ([llength $loads] || $branches)} {
      set box [[$block findInst $driver] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set leaves $driver [list $x $y $fanout $gated $loads]
    }
  }
  return $leaves
}

# The latest rising clock arrival at a pin over all corners (the slow one),
# in ns, once the clocks are propagated. Asking for the worst slack brings
# the arrivals up to date.
proc ::rise_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}
