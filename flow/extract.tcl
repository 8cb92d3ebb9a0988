# ============================================================================
# extract.tcl
# Parasitic extraction of a saved routed database
# ============================================================================

# Run as a process of its own: extraction drops the router's patches from
# the database that it reads, so it never runs in a session that goes on to
# write the layout.

read_db $::env(DICE_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DICE_EXTRACT_SPEF)
