# ============================================================================
# fill_check.tcl
# The fill of a layout that the sign-off tool reads, counted
# ============================================================================

# fill_count: the filler cells (class CORE SPACER) of the layout.
proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr count }
  }
  return $count
}

# fill_check STAGE: stops the stage when its layout holds no filler cell.
# filler_placement right after remove_fillers, with no detailed_placement
# between, places none and says only "Placed 0 filler instances"; the
# layout then fails the kit's well and implant rules (NW.b, pSD.b).
proc fill_check {stage} {
  set count [fill_count]
  if {$count == 0} { utl::error FLW 1140 "$stage: the layout holds no filler cell" }
  utl::info FLW 1141 "$stage: $count filler cells"
  return $count
}
