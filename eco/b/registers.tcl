# ============================================================================
# registers.tcl
# Registers and ports whose logic ECO B changes
# ============================================================================

# Read data bits [31:24], for CTRL[31:24]. The threshold, the flag and its
# copies through the FIFO and the output stage are new registers; the FIFO
# and output words keep their width and numbering, since the flag travels
# in registers of its own.
set eco_registers {}
for {set bit 24} {$bit < 32} {incr bit} {
  lappend eco_registers "u_regs.s_axil_rdata\\\[$bit\\\]"
}
set eco_ports {m_axis_res_tdata[49]}

# Nets of the new netlist that the layout already holds at a register's D
# pin: the read data's top byte as the base loads it (rdata_top), and the
# amplitude bits [13:6] of the result word, 0 for an invalid pixel
# (amplitude_packed), so that only the threshold's terms are new logic.
set eco_reuse {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend eco_reuse "u_regs.rdata_top\[$bit\]" "u_regs.s_axil_rdata\[[expr {24 + $bit}]\]/D"
  lappend eco_reuse "u_post.amplitude_packed\[$bit\]" "u_post.result_data\[[expr {22 + $bit}]\]/D"
}

# Placement: the flag register stands beside the amplitude bits that it
# compares, at result_data[29], with the new gates that feed it alone, so
# that only the threshold bits travel from dice_regs, each through a feed
# buffer beside its flop and repeaters on the way (flow/eco.tcl).
set eco_anchors [list {u_post.result_data[49]} {u_post.result_data[29]}]
