# ============================================================================
# registers.tcl
# Registers and ports whose logic ECO A changes
# ============================================================================

# Rounded I and Q at stage R + 8
set eco_registers {
  u_project.cordic_i*
  u_project.cordic_q*
}
set eco_ports {}

# Truncated pair sums. The D nets of the base's cordic_i and cordic_q
# registers hold sum bits [30:13], the kept truncated_i and truncated_q of
# the new netlist, so that the base's pair adders stay in place.
set eco_reuse {}
for {set bit 0} {$bit < 18} {incr bit} {
  foreach lane {i q} {
    lappend eco_reuse "u_project.truncated_$lane\[$bit\]" "u_project.cordic_$lane\[$bit\]/D"
  }
}

# The rounding gates of each channel stand at its registers (flow/eco.tcl,
# eco_groups): a group is a pattern of changed registers and the number of
# gate levels before them that gather there.
set eco_groups {
  u_project.cordic_i* 5
  u_project.cordic_q* 5
}
