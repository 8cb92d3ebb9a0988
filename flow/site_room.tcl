# ============================================================================
# site_room.tcl
# The ECO A site's setup room as a flow constraint
# ============================================================================
# Sourced before global placement (channels.tcl) and after the tree's
# constraints are read (post_cts.tcl), so that timing-driven placement and
# every later repair in the flow see the room that the specification,
# section 10, keeps at the truncation stage: the 36 rounded registers'
# setup uncertainty is core_clk's 0.25 ns plus the 2 ns of room plus 0.1 ns
# of margin. write_sdc carries it on to global and detailed routing. The fix
# and final stages and sign-off read constraints/func.sdc, without it.
#
# Left out, the placer put the rounded Q registers by the CORDIC's start
# registers in the north-east corner, 600 um from lane 2 and 500 um from
# lane 3 (run 26: site slack 1.608 ns at u_project.cordic_q[17]).

set site_room_clk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_project\.cordic_[iq]\\?\[} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend site_room_clk [sta::find_pin "[$inst getName]/CLK"]
  }
}
if {[llength $site_room_clk] != 36} {
  utl::error FLW 1125 "Found [llength $site_room_clk] ECO A site flops, expected 36"
}
set_clock_uncertainty -setup 2.35 $site_room_clk
utl::info FLW 1126 "ECO A site room: setup uncertainty 2.35 ns on [llength $site_room_clk] flops"
