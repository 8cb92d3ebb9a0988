# ============================================================================
# spares_dp.tcl
# Last spare clusters, on the legal placement
# ============================================================================
# The resizer's repair after global placement buffers long nets where the
# spare plan saw no cell, and detailed placement moves cells that stood in
# a blocked place: on run 19's first placement it took chain 1's scan-in
# buffer 67 um, from 153.7 to 200.2 um of its nearest cluster, and on run
# 18's it left the resizer's buffer place9763 of dice_regs 104.3 um from
# any cluster against the 100 um of that unit. A last pass of
# flow/spares.tcl adds clusters for the cells that the legal placement
# leaves out of reach, and legalizes them with every other cell in place.
# flow/connect.tcl then fixes the spares.
set ::spare_first_pass 0
source $::env(DICE_ROOT)/flow/spares.tcl
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
spare_top_up top_up_dp
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
if {$added} {
  # Every cell but the new spares stays where it stands
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  utl::info FLW 1103 "Spare cells placed in the last pass: $added, placement violations [check_placement -verbose]"
}
spare_finish
source $::env(DICE_ROOT)/flow/connect.tcl
