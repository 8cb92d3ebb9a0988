# ============================================================================
# scan_replace.tcl
# Scan flops in place of plain flops
# ============================================================================

# On IHP scan_replace fails once the power grid exists, so it runs at the end
# of the floorplan step. The chains are stitched after global placement.
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  utl::error FLW 921 "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
