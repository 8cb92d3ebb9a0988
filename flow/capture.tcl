# ============================================================================
# capture.tcl
# Read-data registers placed at their macro pins
# ============================================================================

# A macro's read data reaches its register with about 1 ns left at the slow
# corner, and the macros allow 60 fF on a data output, so each register is
# put in the channel under its pin. ORFS sources this file twice: before
# global placement, which places and locks the registers, and before
# resizing, which releases them for sizing and legalization.

source $::env(DICE_ROOT)/flow/cordic_place.tcl

set block [ord::get_db_block]
set halo_dbu [expr {round(6.0 * [$block getDbUnitsPerMicron])}]

# {macro {register pin_x} ...} for every macro output that drives a flop's D.
proc capture_registers {} {
  set found {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          dict lappend found $macro [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  return $found
}

set registers [capture_registers]

# ----------------------------------------------------------------------------
# Before resizing: release
# ----------------------------------------------------------------------------
set locked 0
dict for {macro list} $registers {
  foreach item $list {
    if {[[lindex $item 0] getPlacementStatus] eq "LOCKED"} { incr locked }
  }
}
if {$locked} {
  dict for {macro list} $registers {
    foreach item $list { [lindex $item 0] setPlacementStatus PLACED }
  }
  puts "Released $locked read-data registers"
  return
}

# ----------------------------------------------------------------------------
# Before global placement: place at the pins and lock
# ----------------------------------------------------------------------------
set placed 0
dict for {macro list} $registers {
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] eq "MX"}]

  # rows of the channel, nearest to the pin edge first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
    if {$north && [$row_box yMin] >= [$box yMax] + $halo_dbu} {
      lappend rows [list [$row_box yMin] $row]
    } elseif {!$north && [$row_box yMax] <= [$box yMin] - $halo_dbu} {
      lappend rows [list [expr {-[$row_box yMin]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {![llength $rows]} { utl::error FLW 941 "No row beside the pins of [$macro getName]" }

  set taken {}
  foreach item [lsort -integer -index 1 $list] {
    lassign $item inst pin_x
    set width [[$inst getMaster] getWidth]
    set done 0
    for {set level 0} {$level < [llength $rows] && !$done} {incr level} {
      set row [lindex $rows $level 1]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
      set spans {}
      if {[dict exists $taken $level]} { set spans [dict get $taken $level] }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
      }
      if {!$free} continue
      dict lappend taken $level [list $x [expr {$x + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus LOCKED
      set done 1
      incr placed
    }
    if {!$done} { utl::error FLW 942 "No room for [$inst getName] beside [$macro getName]" }
  }
}
puts "Placed $placed read-data registers at their macro pins"
