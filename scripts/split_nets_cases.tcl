# ============================================================================
# split_nets_cases.tcl
# The split-net finder of the routing stages on its test cases
# ============================================================================
# Usage: DICE_ROOT=. openroad -exit -no_init scripts/split_nets_cases.tcl
#
# flow/split_nets.tcl's split_net_names must name no net of
# tests/cases/spef/whole.spef, name tie_net alone in split.spef (the same
# net with its wire in two pieces), and stop on a file that is missing.

source $::env(DICE_ROOT)/flow/split_nets.tcl
set cases $::env(DICE_ROOT)/tests/cases/spef
set failed {}
set whole [split_net_names $cases/whole.spef]
if {$whole ne {}} { lappend failed "whole.spef gave {$whole}" }
set split [split_net_names $cases/split.spef]
if {$split ne {tie_net}} { lappend failed "split.spef gave {$split}, not {tie_net}" }
set parts [split_net_parts $cases/split.spef]
if {$parts ne {tie_net {{u_tie/L_LO u_and/A} {u_or/B u_diode/A}}}} {
  lappend failed "split.spef gave the parts {$parts}"
}
if {[split_net_parts $cases/whole.spef] ne {}} { lappend failed "whole.spef gave parts" }
if {![catch {split_net_names $cases/missing.spef} message]} {
  lappend failed "a missing file gave no error"
}
if {[llength $failed]} {
  puts "SPLIT CASES FAIL: [join $failed {; }]"
  exit 1
}
puts "SPLIT CASES PASS: whole.spef none, split.spef tie_net in two parts, a missing file stops ($message)"
