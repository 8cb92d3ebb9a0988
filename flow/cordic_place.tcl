# ============================================================================
# cordic_place.tcl
# CORDIC registers held in the east strip, stage by stage
# ============================================================================
# Sourced by capture.tcl, which ORFS sources twice: before global placement
# this file places and locks the CORDIC's registers, before resizing it
# releases them for sizing and legalization.
#
# Left to the placer, the CORDIC lay in two places: its first stages by
# dice_project in the centre and the rest in the east strip, so that one
# stage's paths crossed the coefficient column. Here every register of the
# CORDIC (start, stage_x/y/z, and the last stage, which synthesis names
# magnitude and angle) is put in the east strip in bands that follow the
# pipeline from the top of the strip down towards dice_post and dice_out.
# Only the paths from dice_project's registered I, Q and phase-offset words
# to the start register cross the column. The logic between the registers
# is left to the placer, which pulls it into the band of the stage it
# serves.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register -> band: 0 start, 1 + k for stage k (magnitude and angle are the
# last stage's x and z).
proc cordic_band {name} {
  if {[regexp {^u_cordic\.start_[xyz]\[} $name]} { return 0 }
  if {[regexp {^u_cordic\.stage_[xyz]\[(\d+)\]} $name -> bit]} { return [expr {1 + $bit / 20}] }
  if {[regexp {^u_cordic\.(magnitude|angle)\[} $name]} { return 8 }
  return -1
}

set cordic_regs {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set band [cordic_band $name]
  if {$band >= 0} { lappend cordic_regs [list $band $name $inst] }
}
if {[llength $cordic_regs] < 400} {
  utl::error FLW 981 "Only [llength $cordic_regs] CORDIC registers found by name"
}

# ----------------------------------------------------------------------------
# Before resizing: release
# ----------------------------------------------------------------------------
set locked 0
foreach item $cordic_regs {
  if {[[lindex $item 2] getPlacementStatus] eq "LOCKED"} { incr locked }
}
if {$locked} {
  foreach item $cordic_regs { [lindex $item 2] setPlacementStatus PLACED }
  puts "Released $locked CORDIC registers"
  return
}

# ----------------------------------------------------------------------------
# Before global placement: bands in the east strip, locked
# ----------------------------------------------------------------------------
# The strip runs from the coefficient column's east edge (plus its 6 um halo
# and 6 um) to the core's east edge less 12 um. The bands fill it from 12 um
# below the core's top edge down to 60% of the core height, each band's
# height in proportion to its stage's logic: iteration 0 and iteration 1
# (one adder per coordinate) count half, the two-iteration stages one, the
# last stage, whose y is not kept, 0.7.
set macro_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  }
}
set core   [$block getCoreArea]
set left   [expr {$macro_east + round(12.0 * $dbu)}]
set right  [expr {[$core xMax] - round(12.0 * $dbu)}]
set top    [expr {[$core yMax] - round(12.0 * $dbu)}]
set bottom [expr {[$core yMax] - round(0.60 * ([$core yMax] - [$core yMin]))}]
set weights {0.5 0.5 1.0 1.0 1.0 1.0 1.0 1.0 0.7}
set total 0.0
foreach w $weights { set total [expr {$total + $w}] }

# Rows in the strip, top down
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $bottom || [$box yMax] > $top} continue
  if {[$box xMin] > $left || [$box xMax] < $right} continue
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -decreasing -index 0 $rows]
set row_count [llength $rows]
if {$row_count < 40} { utl::error FLW 982 "Only $row_count rows in the east strip for the CORDIC" }

# Columns about 24 um apart
set columns [expr {max(4, int(($right - $left) / (24.0 * $dbu)))}]
set pitch_x [expr {($right - $left) / double($columns - 1)}]

set count 0
set first_row 0.0
foreach band {0 1 2 3 4 5 6 7 8} weight $weights {
  set members [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $cordic_regs $band]]
  set band_rows [expr {$row_count * $weight / $total}]
  set levels [expr {int(ceil([llength $members] / double($columns)))}]
  set i 0
  foreach item $members {
    set inst  [lindex $item 2]
    set level [expr {$i / $columns}]
    set index [expr {int($first_row + ($level + 0.5) * $band_rows / $levels)}]
    set row   [lindex $rows [expr {min($index, $row_count - 1)} ] 1]
    set site  [[$row getSite] getWidth]
    set origin [$row getOrigin]
    set x [expr {$left + ($i % $columns) * $pitch_x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {[lindex $origin 0] + int(($x - [lindex $origin 0]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex $origin 1]
    $inst setPlacementStatus LOCKED
    incr i
    incr count
  }
  set first_row [expr {$first_row + $band_rows}]
}
puts [format "Locked %d CORDIC registers in the east strip, %.0f to %.0f um, %d columns" $count \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $columns]
