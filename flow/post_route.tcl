# ============================================================================
# post_route.tcl
# Repair on extracted parasitics after detailed routing
# ============================================================================

# Routed nets out of the channels and round the macro columns came out longer
# than global routing had them: sign-off found slew, load and hold misses on
# them that no earlier repair saw. They are repaired here on extracted
# parasitics, and only the nets that changed are routed again.

source $::env(DICE_ROOT)/flow/slack.tcl

# ----------------------------------------------------------------------------
# Extraction at both corners
# ----------------------------------------------------------------------------
proc load_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

define_process_corner -ext_model_index 0 X
load_extraction
puts "Routed, before repair\n[corner_slack]"

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------
# A net's pins and their places: a net whose signature changes loses its
# wires, so that the router takes it again.
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[$iterm getInst] getLocation]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set before [net_signatures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Load with a fifth in hand, since sign-off times the slow corner at 1.12
# times the nominal capacitance. Slew with 40% in hand: the macros' input
# pins allow 0.38 ns at the fast corner and 0.476 ns at the typical one,
# which the flow does not load, and typical slews run about 1.75 times the
# fast ones.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20 -match_cell_footprint
repair_timing -setup -hold -hold_margin 0.08 -sequence unbuffer,sizeup,swap,clone,split \
  -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Changed nets routed again
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
global_route -end_incremental
puts "Routing $changed changed nets again"
detailed_route {*}$::all_args

if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

load_extraction
puts "Routed, after repair\n[corner_slack]"
