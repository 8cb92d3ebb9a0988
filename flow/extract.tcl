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

# ----------------------------------------------------------------------------
# Corner copies
# ----------------------------------------------------------------------------
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times. The copies differ from the nominal file only
# in the capacitance unit.
set nominal [open $::env(DICE_EXTRACT_SPEF)]
set text [read $nominal]
close $nominal
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
    error "No capacitance unit of 1 PF in $::env(DICE_EXTRACT_SPEF)"
  }
  set copy [open [file rootname $::env(DICE_EXTRACT_SPEF)]_$corner.spef w]
  puts -nonewline $copy $scaled
  close $copy
}
