# ============================================================================
# clock_east.tcl
# East-strip branch of core_clk, made before the tree
# ============================================================================
# Sourced by clock_macros.tcl, before the tree is built.
#
# The east strip (CORDIC, dice_post, dice_out) lies beyond the coefficient
# column. Built as one tree, core_clk reached it from branch points in the
# channels between the macros, and the strip's leaves hung on wires of about
# 1 mm (run 10 record). Every core_clk sink east of the column's east edge
# is moved here onto a buffer at their centroid, in the strip. The tree
# builder counts that buffer with the clock gates, which it reaches by a
# tree of their own from the port, and builds a local tree under it; the
# rest of the registers keep the port's register tree. The balance after
# the tree (post_cts.tcl, flow/clock_skew.tcl) evens the branches.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clock_net  [[$block findBTerm core_clk] getNet]
set macro_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  }
}

# Sinks east of the column
set east_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  if {$sink_x < $macro_east} continue
  lappend east_sinks $iterm
  set sum_x [expr {$sum_x + $sink_x}]
  set sum_y [expr {$sum_y + $sink_y}]
}
if {![llength $east_sinks]} {
  utl::error FLW 961 "No core_clk sink east of the coefficient column"
}

# Branch buffer at their centroid
set east_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_east_root]
set east_net  [odb::dbNet_create $block core_clk_east]
$east_net setSigType CLOCK
foreach iterm $east_sinks {
  $iterm disconnect
  $iterm connect $east_net
}
[$east_root findITerm A] connect $clock_net
[$east_root findITerm X] connect $east_net
set east_x [expr {round($sum_x / [llength $east_sinks])}]
set east_y [expr {round($sum_y / [llength $east_sinks])}]
$east_root setLocation $east_x $east_y
$east_root setPlacementStatus PLACED
puts [format "core_clk east branch: %d sinks, buffer at %.1f %.1f um" [llength $east_sinks] \
        [expr {double($east_x) / $dbu}] [expr {double($east_y) / $dbu}]]

# The buffer may overlap other cells until legalized
detailed_placement
