# ============================================================================
# spare_added.tcl
# Instance names of an earlier database
# ============================================================================

read_db $::env(DICE_ODB)
set names [open $::env(DICE_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names [string map {\\ {}} [$inst getName]]
}
close $names
