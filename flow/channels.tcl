# ============================================================================
# channels.tcl
# Macro channels kept for the macros' own cells
# ============================================================================

# Sourced before global placement, after the read-data registers are placed
# at their pins (capture.tcl).
#
# No signal crosses a macro below Metal5, so a net whose cells sit in two
# channels of one column detours round its end. The placer sees the short
# straight line: CORDIC stages split over the coefficient column read 1.5 ns
# worse at global route than at placement. A soft blockage therefore covers
# the middle of every channel between facing macros, and only bands along
# the pin edges stay open, for the read-data registers, the drivers of the
# macro inputs and their diodes.

source $::env(DICE_ROOT)/flow/capture.tcl
source $::env(DICE_ROOT)/flow/site_room.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(5 * 3.78 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Each macro with its pins turned north (MX) faces the nearest macro above
# it that shares part of its width.
set blocked 0
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  set low_box [$lower getBBox]
  set upper ""
  foreach other $macros {
    set box [$other getBBox]
    if {$other eq $lower || [$box yMin] < [$low_box yMax]} continue
    if {[$box xMax] <= [$low_box xMin] || [$box xMin] >= [$low_box xMax]} continue
    if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} { set upper $other }
  }
  if {$upper eq "" || [$upper getOrient] ne "R0"} continue

  set up_box [$upper getBBox]
  set y1 [expr {[$low_box yMax] + [[$lower getHalo] yMax] + $band}]
  set y2 [expr {[$up_box yMin] - [[$upper getHalo] yMin] - $band}]
  if {$y2 <= $y1} continue
  set x1 [expr {min([$low_box xMin], [$up_box xMin])}]
  set x2 [expr {max([$low_box xMax], [$up_box xMax])}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  incr blocked
  puts [format "Channel %s / %s: %.1f to %.1f um kept clear" [$lower getName] [$upper getName] \
          [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
if {!$blocked} {
  utl::error FLW 971 "No channel between facing macros found"
}
