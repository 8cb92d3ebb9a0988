# ============================================================================
# masked_slack.tcl
# Setup and hold at the registers that ECO C masks
# ============================================================================
# Usage: DICE_ODB=... DICE_SPEF=... DICE_CORNER=slow|fast
#        openroad -exit -no_init scripts/masked_slack.tcl
# A report, not a check: the sign-off tool judges timing. One corner per
# session, setup at slow and hold at fast, on the extracted parasitics as
# written (the sign-off tool also scales their capacitance by corner, which
# this report does not).

proc give_up {message} {
  puts "MASKED cannot run: $message"
  exit 2
}

foreach name {DICE_ODB DICE_SPEF DICE_CORNER FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach name {DICE_ODB DICE_SPEF} {
  if {![file readable $::env($name)]} { give_up "cannot read $::env($name)" }
}
set corner $::env(DICE_CORNER)
switch -- $corner {
  slow { set cells sg13g2_stdcell_slow_1p08V_125C; set macros slow_1p08V_125C; set check setup }
  fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set macros fast_1p32V_m55C; set check hold }
  default { give_up "DICE_CORNER is $corner, not slow or fast" }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach macro {2P_512x32 2P_512x16 1P_256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$macros.lib
}
read_db $::env(DICE_ODB)
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DICE_SPEF)

# The masked bits [29:0] and the flag bit 45, each copy of the register
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_post\.result_data\[(\d+)\]} $name -> bit] || ($bit > 29 && $bit != 45)} continue
  # Buffers that repair named after a register are no register
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin "[$inst getName]/D"]
  if {$pin eq "NULL" || $pin eq ""} { give_up "no D pin on $name" }
  set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack]} { give_up "no $check slack at $name/D" }
  lappend rows [list $slack $bit $name]
}
if {[llength $rows] < 31} { give_up "found [llength $rows] masked registers, at least 31 wanted" }
set rows [lsort -real -index 0 $rows]
lassign [lindex $rows 0] worst bit name
puts [format "MASKED %s %s: %d registers, worst %.3f ns at %s/D (bit %d), best %.3f ns" \
        $corner $check [llength $rows] $worst $name $bit [lindex $rows end 0]]
foreach row [lrange $rows 0 4] {
  puts [format "MASKED   %8.3f  %s" [lindex $row 0] [lindex $row 2]]
}
exit 0
