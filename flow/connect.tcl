# ============================================================================
# connect.tcl
# Supply pins of added cells, spares held in place
# ============================================================================
# Buffers and tie cells that repair inserts after the power grid come in with
# their supply pins open, so the stored connection rules are applied again.
global_connect

# Spare gates, diodes and ties stay where detailed placement put them, so
# that no later legalization moves one. Spare flops move like any flop.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
}
