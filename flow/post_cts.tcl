# ============================================================================
# post_cts.tcl
# Macro clocks, tree balance and timing repair after the tree
# ============================================================================

source $::env(DICE_ROOT)/flow/clock_tree.tcl

set block       [ord::get_db_block]
# Registers and macro pins moved after the tree fill a leaf to 6 sinks at
# most, which keeps two of the kit's 8 free for the ECO flops.
set fanout_max  6

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, which leaves
# the macros out.
set ::clock_tree_built 1
source $::env(DICE_SDC)
source $::env(DICE_ROOT)/flow/site_room.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------
source $::env(DICE_ROOT)/flow/clock_branches.tcl
puts "Registers moved from branch nets onto leaves: [move_branch_registers $fanout_max]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro's clock pins join the ungated core_clk tree buffer, leaf or
# branch, with a free slot whose output arrives closest to the clock of the
# registers that capture the macro's read data, within 150 um of the pin.
# Distance costs 0.2 ns per 100 um, so that the clock wire stays short; a
# leaf 600 um away broke the macro pin's slew limit. A buffer within reach
# must also arrive within 0.25 ns of the target: on the placement of commit
# 7605a7a the only free one near u_smp2's pins was a delay buffer on the
# root's path, 0.87 ns early, and the pin stayed 0.8 ns ahead of the tree
# after every later balance. Without one, the macro gets a leaf of its own.
set dbu [$block getDbUnitsPerMicron]
set candidates {}
dict for {name leaf} [clock_leaves core_clk 1] {
  lassign $leaf x y fanout gated loads
  set master [[[$block findInst $name] getMaster] getName]
  if {$gated || $fanout >= $fanout_max || ![string match sg13g2_buf_* $master]} continue
  dict set candidates $name [list $x $y $fanout [rise_arrival $name/X]]
}

set pins_of {}
foreach held $::dice_macro_clocks {
  dict lappend pins_of [lindex $held 0] [lindex $held 1]
}

dict for {macro_name pin_names} $pins_of {
  set macro [$block findInst $macro_name]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend captures [rise_arrival [$inst getName]/CLK]
      }
    }
  }
  if {![llength $captures]} { utl::error FLW 953 "$macro_name drives no register" }
  set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]

  set box   [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach reach {150.0 100000.0} {
    dict for {name candidate} $candidates {
      lassign $candidate x y fanout arrival
      if {$fanout + [llength $pin_names] > $fanout_max} continue
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $reach} continue
      if {$reach < 1000.0 && abs($arrival - $target) > 0.25} continue
      set cost [expr {abs($arrival - $target) + 0.002 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        lassign [list $name $cost $distance $arrival] best best_cost best_distance best_arrival
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { utl::error FLW 952 "No free core_clk tree buffer for $macro_name" }

  # With no free leaf within reach, the macro gets a leaf of its own beside
  # its clock pins, driven by the branch that drives the chosen leaf, so
  # that it keeps that leaf's arrival without its wire.
  set leaf [$block findInst $best]
  if {$best_distance > 150.0} {
    set own  [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$macro_name]
    set net  [odb::dbNet_create $block clkbuf_macro_${macro_name}_net]
    $net setSigType CLOCK
    [$own findITerm A] connect [[$leaf findITerm A] getNet]
    [$own findITerm X] connect $net
    set outline [$macro getBBox]
    if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
      set leaf_y [expr {[$outline yMin] - 8 * $dbu}]
    } else {
      set leaf_y [expr {[$outline yMax] + 4 * $dbu}]
    }
    $own setLocation [expr {$pin_x - 2 * $dbu}] $leaf_y
    $own setPlacementStatus PLACED
    puts "Clock of $macro_name on its own leaf [$own getName], beside the pins"
  } else {
    set net [[$leaf findITerm X] getNet]
    set entry [dict get $candidates $best]
    lset entry 2 [expr {[lindex $entry 2] + [llength $pin_names]}]
    dict set candidates $best $entry
  }
  foreach pin_name $pin_names { [$macro findITerm $pin_name] connect $net }
  puts [format "Clock of %s on %s, %.0f um away, %.3f ns against %.3f ns at its %d capture registers" \
          $macro_name $best $best_distance $best_arrival $target [llength $captures]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaves centred on their sinks
# ----------------------------------------------------------------------------
# After legalisation and the moves above, some leaves lay 300 um from their
# registers, whose clock slew then broke 150 ps at the typical corner. A leaf
# that drives no macro and lies more than 40 um from the centre of its sinks
# moves towards it, and the final legalisation places it.
#
# The move is bounded by the wire from the leaf's driver: it may grow by
# 50 um at most. Unbounded (run 05), the moves lengthened those wires past
# the tree's balance, the gated coefficient tree's leaves carried 0.14 to
# 0.20 ns on their input wires, and two of its port registers lay 0.604 ns
# from the mean clock arrival. A leaf that would move less than 20 um stays.
set parent_growth [expr {50 * $dbu}]

proc leaf_driver_point {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set moved 0
set bounded 0
foreach clock {core_clk ctl_clk} {
  dict for {name leaf} [clock_leaves $clock] {
    lassign $leaf x y fanout gated loads
    set inst [$block findInst $name]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set macro 0
    foreach load $loads {
      set sink [$block findInst [lindex $load 0]]
      if {[[$sink getMaster] isBlock]} { set macro 1 }
      set box [$sink getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$macro || ![llength $loads]} continue
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    if {abs($centre_x - $x) + abs($centre_y - $y) <= 40 * $dbu} continue
    set box [$inst getBBox]
    set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
    set from_x [expr {[$box xMin] + $half_w}]
    set from_y [expr {[$box yMin] + $half_h}]
    set driver [leaf_driver_point $inst]
    if {$driver eq ""} { utl::error FLW 956 "Clock leaf $name has no driver" }
    lassign $driver driver_x driver_y
    set wire_now [expr {abs($from_x - $driver_x) + abs($from_y - $driver_y)}]
    # largest step towards the centre, in twentieths, within the bound
    set to ""
    for {set step 20} {$step > 0} {incr step -1} {
      set try_x [expr {$from_x + ($centre_x - $from_x) * $step / 20}]
      set try_y [expr {$from_y + ($centre_y - $from_y) * $step / 20}]
      set wire_then [expr {abs($try_x - $driver_x) + abs($try_y - $driver_y)}]
      if {$wire_then - $wire_now <= $parent_growth} {
        set to [list $try_x $try_y $step]
        break
      }
    }
    if {$to eq ""} continue
    lassign $to try_x try_y step
    if {abs($try_x - $from_x) + abs($try_y - $from_y) < 20 * $dbu} continue
    if {$step < 20} { incr bounded }
    $inst setLocation [expr {$try_x - $half_w}] [expr {$try_y - $half_h}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Leaves moved towards the centre of their sinks: $moved, $bounded of them stopped by the driver wire bound"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far registers on a leaf of their own
# ----------------------------------------------------------------------------
# The tree builder left a few registers on leaves far from them: in run 13,
# clkbuf_6_46_0_core_clk_regs at (1258, 711) um clocked four registers 500
# to 900 um east of it, and their clock pins read up to 155.4 ps of slew at
# the typical corner on the final SPEF, against the sign-off bound of
# 150 ps. The registers of a leaf that lie more than 150 um from it get a
# buf_16 of their own at their centre, driven by the leaf's driver, which
# keeps a free slot below the kit's fanout limit of 8 for it. The balance
# below evens the new branch with the rest. The bound was 200 um until run
# 17, whose clkbuf_5_29_0_ctl_clk at (1620, 1319) um clocked three
# registers of dice_regs 150 to 200 um south of it at up to 168.4 ps. A
# leaf whose registers lie close together moves to them instead, and far
# registers more than 100 um apart get a buffer for each group, driven by
# the leaf when its driver has no free slot or when every register is far.
set far_limit [expr {150 * $dbu}]
set ::far_leaves 0
proc far_registers {block far_limit} {
  set dbu [$block getDbUnitsPerMicron]
  foreach clock {core_clk ctl_clk} {
    dict for {name leaf} [clock_leaves $clock] {
      lassign $leaf x y fanout gated loads
      set inst [$block findInst $name]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set far {}
      set all_flops 1
      set points {}
      foreach load $loads {
        lassign $load sink_name pin
        set sink [$block findInst $sink_name]
        set box [$sink getBBox]
        set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list $sink_x $sink_y]
        if {![regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
          set all_flops 0
          continue
        }
        if {abs($sink_x - $x) + abs($sink_y - $y) <= $far_limit} continue
        lappend far [list [$sink findITerm $pin] $sink_x $sink_y]
      }
      if {![llength $far]} continue

      # A leaf of registers alone that all lie near their centre goes there
      set centre_x 0
      set centre_y 0
      foreach point $points {
        incr centre_x [lindex $point 0]
        incr centre_y [lindex $point 1]
      }
      set centre_x [expr {$centre_x / [llength $points]}]
      set centre_y [expr {$centre_y / [llength $points]}]
      set compact $all_flops
      foreach point $points {
        lassign $point px py
        if {abs($px - $centre_x) + abs($py - $centre_y) > $far_limit / 2} { set compact 0 }
      }
      if {$compact} {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
        puts [format "Far registers of %s: the leaf moves to them at %.1f %.1f um" $name \
                [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
        continue
      }

      # Otherwise the far registers, in groups of those within 100 um of
      # each other, get a buf_16 of their own, driven by the leaf's driver
      # while it has a free slot below the kit's fanout limit of 8, else by
      # the leaf itself
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      set all_far [expr {[llength $far] == [llength $loads]}]
      while {[llength $far]} {
        lassign [lindex $far 0] seed_pin seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
          lassign $entry pin px py
          if {abs($px - $seed_x) + abs($py - $seed_y) <= 100 * $dbu} {
            lappend group $entry
          } else {
            lappend rest $entry
          }
        }
        set far $rest
        set driver_net $input_net
        set parent_fanout 0
        foreach iterm [$input_net getITerms] { if {[$iterm isInputSignal]} { incr parent_fanout } }
        if {$all_far || $parent_fanout >= 8} { set driver_net $output_net }
        set own [odb::dbInst_create $block [$inst getMaster] clkbuf_far_$::far_leaves]
        set net [odb::dbNet_create $block clkbuf_far_${::far_leaves}_net]
        $net setSigType CLOCK
        [$own findITerm A] connect $driver_net
        [$own findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          lassign $entry pin px py
          $pin disconnect
          $pin connect $net
          incr sum_x $px
          incr sum_y $py
        }
        set group_x [expr {$sum_x / [llength $group]}]
        set group_y [expr {$sum_y / [llength $group]}]
        $own setLocation $group_x $group_y
        $own setPlacementStatus PLACED
        puts [format "Far registers of %s: %d on clkbuf_far_%d at %.1f %.1f um, driven by %s" $name \
                [llength $group] $::far_leaves [expr {double($group_x) / $dbu}] \
                [expr {double($group_y) / $dbu}] [expr {$driver_net eq $input_net ? "its driver" : "the leaf"}]]
        incr ::far_leaves
      }
    }
  }
}
far_registers $block $far_limit
puts "Leaves of their own for far registers: $::far_leaves"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spread of core_clk
# ----------------------------------------------------------------------------
# The tree builder balances each root buffer's tree on its own (flow/
# clock_east.tcl), and the gated trees of dice_out and dice_fetch hang one
# level lower. Subtrees that arrive early get buf_16 delay cells at their
# inputs, so that every sink lies within 0.20 ns of the latest. The 0.10 ns
# left of the 0.30 ns bound covers routing (run 07 read 0.065 ns more spread
# on the extracted routes than on the estimate). No sink group gets a band
# of its own: no path relies on skew in its favour.
source $::env(DICE_ROOT)/flow/clock_skew.tcl
set ::skew_cell sg13g2_buf_16
set skew_window 0.20
set skew_step   0.10

set skew_top [lindex [lsort -real [dict values [skew_latencies core_clk [skew_tree core_clk]]]] end]
for {set pass 1} {$pass <= 3} {incr pass} {
  set added [skew_pass core_clk $skew_window $skew_step $skew_top]
  puts "Delay cells added to core_clk in pass $pass: $added"
  estimate_parasitics -placement
  if {!$added} break
}

# ----------------------------------------------------------------------------
# Balance of ctl_clk against core_clk
# ----------------------------------------------------------------------------
# Every path between the clocks is timed synchronously, and the ctl_clk port
# lags by 0 to 0.5 ns. The smaller ctl_clk tree is delayed at its root until
# its insertion delay (the middle of its sink latencies at the slow corner)
# is 0.20 ns ahead of core_clk's, the gap that the specification allows,
# which centres the port lag. The reference pins of the port budgets shift
# with the whole tree, so the constraints stay valid.
proc tree_middle {port} {
  set values [lsort -real [dict values [skew_latencies $port [skew_tree $port]]]]
  return [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
}
set lag    0.20
set target [expr {[tree_middle core_clk] - $lag}]
set middle [tree_middle ctl_clk]
puts [format "Insertion delays at slow: core_clk %.3f ns, ctl_clk %.3f ns, target %.3f ns" \
        [expr {$target + $lag}] $middle $target]

set step  0.0
set added 0
while {$target - $middle > $step / 2.0 && $added < 40} {
  set root_net [[$block findBTerm ctl_clk] getNet]
  set root_load ""
  foreach iterm [$root_net getITerms] { set root_load [$iterm getInst] }
  lassign [$root_load getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ctl_clk_delay_$added -net_name ctl_clk_delay_$added
  incr added
  estimate_parasitics -placement
  set previous $middle
  set middle [tree_middle ctl_clk]
  set step [expr {$middle - $previous}]
}
puts [format "ctl_clk root delayed by %d buffers: ctl_clk %.3f ns against core_clk %.3f ns" \
        $added $middle [tree_middle core_clk]]

# ----------------------------------------------------------------------------
# Timing repair, both corners
# ----------------------------------------------------------------------------
# Setup is repaired with 0.5 ns in hand: global-route parasitics read the
# deep CORDIC paths about 0.6 ns worse than the placement estimate, and
# repair there is slow. Rebuffering is left out, since it strung chains of
# up to 30 buffers onto CORDIC paths that then failed by 1.5 ns.
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
repair_timing_helper -setup_margin 0.5

detailed_placement

# Legalisation can take a leaf far from its registers again: in the layout
# of commit cdfb964 three leaves of dice_fetch's table registers stood at
# the north edge of a macro, 190 um from their registers in the channel
# below, whose clock pins read 196 ps of slew at the typical corner. The
# far registers are judged again on the legal placement.
set far_before $::far_leaves
far_registers $block $far_limit
puts "Far registers after legalisation: [expr {$::far_leaves - $far_before}] new leaves"
detailed_placement

# Legalisation moves the delay cells and repair resizes the tree's loads, so
# the window is filled again on the legal placement.
estimate_parasitics -placement
set skew_top [lindex [lsort -real [dict values [skew_latencies core_clk [skew_tree core_clk]]]] end]
for {set pass 1} {$pass <= 2} {incr pass} {
  set added [skew_pass core_clk $skew_window $skew_step $skew_top]
  puts "Delay cells added to core_clk after repair, pass $pass: $added"
  estimate_parasitics -placement
  if {!$added} break
}
puts [format "Insertion delays after repair: core_clk %.3f ns, ctl_clk %.3f ns" \
        [tree_middle core_clk] [tree_middle ctl_clk]]

# Spare clusters for the cells that the tree and the repair put out of
# reach of every cluster: on run 19's tree the hold cell hold12378 of
# dice_fetch stood 237.6 um from one, against 200 um. flow/spares.tcl is
# sourced in a procedure of its own, since its shared names are global.
proc spare_cts_top_up {} {
  set ::spare_first_pass 0
  source $::env(DICE_ROOT)/flow/spares.tcl
  spare_top_up top_up_cts
  spare_finish
}
spare_cts_top_up
detailed_placement
check_placement -verbose

source $::env(DICE_ROOT)/flow/connect.tcl
