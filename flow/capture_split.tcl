# ============================================================================
# capture_split.tcl
# S capture gate cloned for each channel of sample registers, before the tree
# ============================================================================
# Sourced by clock_macros.tcl, before the tree is built.
#
# The S capture gate (u_fetch.u_capture_gate) clocks the 128 sample_word
# registers, which lie along the read pins of the four S macros: S0 and S1
# in one channel, S2 and S3 in another, about 500 um apart. Built as one
# tree, its leaves stood midway between the channels, 13 of its 32 leaves
# more than 450 um from their farthest register (up to 761 um), and the
# sign-off clock check failed on those wires: port-register skew 0.584 ns
# and clock-pin slew 212.53 ps at the typical corner (run 12 record,
# section 4). Here the registers are parted at the widest gap between their
# rows, the gate is cloned (same clock, enable and test enable), each gate
# drives one channel and stands at the centre of its registers, and the
# tree builder then builds a tree for each channel inside it. The clone is
# a netlist change with the same function, which the equivalence check
# covers (clock gates are proved as enables).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate  [$block findInst u_fetch.u_capture_gate.u_cell]
if {$gate eq "NULL"} { utl::error FLW 962 "No S capture gate u_fetch.u_capture_gate.u_cell" }
set gated_net [[$gate findITerm GCLK] getNet]

set rows {}
foreach iterm [$gated_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] != 128} {
  utl::error FLW 963 "S capture gate drives [llength $rows] pins, expected the 128 sample registers"
}

# Widest gap between consecutive registers in y
set split 0
set widest 0
for {set i 1} {$i < [llength $rows]} {incr i} {
  set gap [expr {[lindex $rows $i 0] - [lindex $rows [expr {$i - 1}] 0]}]
  if {$gap > $widest} { lassign [list $gap $i] widest split }
}
if {$widest < 200 * $dbu} {
  utl::error FLW 964 [format "S capture registers are not in two channels (widest gap %.0f um)" \
                        [expr {double($widest) / $dbu}]]
}
set lower [lrange $rows 0 [expr {$split - 1}]]
set upper [lrange $rows $split end]

# Clone with the original's inputs; the upper channel moves to its output
set clone     [odb::dbInst_create $block [$gate getMaster] u_fetch.u_capture_gate.u_cell_upper]
set clone_net [odb::dbNet_create $block u_fetch.capture_clk_upper]
$clone_net setSigType CLOCK
foreach pin {CLK GATE SCE} {
  [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
}
[$clone findITerm GCLK] connect $clone_net
foreach entry $upper {
  set iterm [lindex $entry 2]
  $iterm disconnect
  $iterm connect $clone_net
}

# Each gate at the centre of its registers
proc capture_centre {inst entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_y [lindex $entry 0]
    incr sum_x [lindex $entry 1]
  }
  set x [expr {$sum_x / [llength $entries]}]
  set y [expr {$sum_y / [llength $entries]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}
foreach inst [list $gate $clone] entries [list $lower $upper] {
  lassign [capture_centre $inst $entries] x y
  puts [format "S capture gate %s: %d registers, placed at %.1f %.1f um" [$inst getName] \
          [llength $entries] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
# clock_east.tcl legalises the gates with its branch buffer.
