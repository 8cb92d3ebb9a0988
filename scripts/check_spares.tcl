# ============================================================================
# check_spares.tcl
# Spare-cell clusters of a layout against their plan
# ============================================================================
# Usage: DICE_ODB=... DICE_SPARES_WORK=<folder> [DICE_SPARES_REFERENCE=<spares.csv>]
#        [DICE_SPARES_REACH=reported]
#        openroad -exit -no_init scripts/check_spares.tcl

set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc give_up {message} {
  puts "SPARES $message"
  puts "SPARES FAIL"
  exit 2
}

foreach name {DICE_ODB DICE_SPARES_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "cannot run: $name is not set" }
}
if {![file readable $::env(DICE_ODB)]} { give_up "cannot read $::env(DICE_ODB)" }
set reference {}
if {[info exists ::env(DICE_SPARES_REFERENCE)] && $::env(DICE_SPARES_REFERENCE) ne ""} {
  if {![file readable $::env(DICE_SPARES_REFERENCE)]} {
    give_up "cannot read the reference $::env(DICE_SPARES_REFERENCE)"
  }
  set reference [list --reference [file normalize $::env(DICE_SPARES_REFERENCE)]]
}
# On an ECO layout the reach is reported, not judged
set reach_args {}
if {[info exists ::env(DICE_SPARES_REACH)] && $::env(DICE_SPARES_REACH) eq "reported"} {
  set reach_args --reach-reported
}
set work [file normalize $::env(DICE_SPARES_WORK)]
if {[catch {file mkdir $work} message]} { give_up "cannot make $work: $message" }

if {[catch {read_db $::env(DICE_ODB)} message]} { give_up "cannot read $::env(DICE_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "found no block in $::env(DICE_ODB)" }

# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
# A Tcl error would end openroad with exit 1, which reads as a failed check,
# so the dump runs under catch and an error gives exit 2.
if {[catch {source $root_dir/scripts/spare_dump.tcl} message]} { give_up "stopped in the dump: $message" }
if {![llength $spares]} { give_up "found no spare instance in $::env(DICE_ODB)" }

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
puts "SPARES layout $::env(DICE_ODB), [llength $spares] spare instances"
flush stdout
set judge [list python3 $root_dir/scripts/check_spares.py --work $work {*}$reference {*}$reach_args]
set code [catch {exec {*}$judge >@ stdout 2>@ stderr} message options]
if {$code} {
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} { exit [lindex $error_code 2] }
  give_up "cannot run check_spares.py: $message"
}
exit 0
