# ============================================================================
# registers.tcl
# Registers and ports whose logic ECO B changes
# ============================================================================

# Read data bits [31:24], for CTRL[31:24]. The other read data bits keep
# their logic, and copying their cones as well would take the ECO past 300
# cells. The threshold, the flag and its copies through the FIFO and the
# output stage are new registers.
set eco_registers {}
for {set bit 24} {$bit < 32} {incr bit} {
  lappend eco_registers "u_regs.s_axil_rdata\\\[$bit\\\]"
}
set eco_ports {m_axis_res_tdata[49]}

# The FIFO word grows from 51 to 52 bits with the flag at bit 49, ahead of
# first and last. Synthesis numbers the FIFO array and the skid word by
# bit, so their later bits take new numbers.
proc eco_rename {key} {
  if {[regexp {^u_out\.entry\[(\d+)\]$} $key -> index]} {
    set word [expr {$index / 52}]
    set bit  [expr {$index % 52}]
  } elseif {[regexp {^u_out\.skid_word\[(\d+)\]$} $key -> bit]} {
    set word 0
  } else {
    return $key
  }
  if {$bit == 49} { return "" }
  if {$bit > 49} { incr bit -1 }
  regsub {\[\d+\]$} $key "\[[expr {$word * 51 + $bit}]\]" old
  return $old
}
