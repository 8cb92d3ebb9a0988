# ============================================================================
# crossing_room.tcl
# Setup room on the paths from ctl_clk to core_clk as a flow constraint
# ============================================================================
# Sourced with flow/site_room.tcl, before global placement (channels.tcl)
# and after the tree's constraints are read (post_cts.tcl). From global
# placement to detailed routing the paths from ctl_clk registers to core_clk
# registers carry 0.85 ns of setup uncertainty: the 0.50 ns of
# constraints/func.sdc and 0.35 ns of room. The room is for the ECOs, whose
# routing moves nets and clock wires that they do not change: on run 29's
# layout each ECO took about 0.18 ns from u_regs.tbl_word[2] to
# u_fetch.tbl_rdata[26], a path through dice_fetch's ten-way read-word
# select. write_sdc carries the setting on to global and detailed routing.
# The fix and final stages and sign-off read constraints/func.sdc, without
# it.

set_clock_uncertainty -setup 0.85 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
utl::info FLW 1137 "Crossing room: setup uncertainty 0.85 ns from ctl_clk to core_clk"
