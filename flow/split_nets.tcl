# ============================================================================
# split_nets.tcl
# Nets that the extraction reads in pieces, found and routed again
# ============================================================================

# The extractor joins a net's wire paths by their junctions and pins. A
# routed wire whose paths only touch, with no junction between them, can
# come out of it in two or more pieces, though the metal is one: the
# routing check then reads no open and LVS passes, but the SPEF holds two
# RC networks and the sign-off tool's parasitics check fails the net as
# "no or partial parasitics". scripts/spef_split_nets.py finds such nets in
# a SPEF. The stages that route (the fix stage, ECO A and ECO B, ECO C)
# read their own last extraction with it and give each split net new wires
# in a new global route, for at most three rounds.

# split_net_names SPEF: the split nets of SPEF, or an error when the check
# cannot read it.
proc split_net_names {spef} {
  set script $::env(DICE_ROOT)/scripts/spef_split_nets.py
  set code 0
  if {[catch {exec python3 $script $spef} output options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      utl::error FLW 1130 "spef_split_nets.py did not run on $spef: $output"
    }
    set code [lindex $status 2]
    regsub {\n?child process exited abnormally$} $output {} output
  }
  if {$code == 0 && [regexp -line {^SPEF SPLIT PASS: 0 of \d+ nets split$} $output]} {
    return {}
  }
  if {$code != 1} {
    utl::error FLW 1131 "spef_split_nets.py failed on $spef (exit $code): $output"
  }
  set names {}
  foreach line [split $output \n] {
    if {[regexp {^SPEF SPLIT (\S+): \d+ pins in \d+ parts$} $line -> name]} {
      lappend names [string map {\\ {}} $name]
    } elseif {![regexp {^SPEF SPLIT FAIL: \d+ of \d+ nets split$} $line] && $line ne ""} {
      utl::error FLW 1132 "Unparsed line of spef_split_nets.py: $line"
    }
  }
  if {![llength $names]} { utl::error FLW 1133 "spef_split_nets.py failed on $spef and named no net" }
  return $names
}

# split_nets_release NAMES: inside global_route -start_incremental, each
# net loses its wire, and its first sink pin is connected again, so that the
# global router takes the net afresh instead of keeping its old guides.
proc split_nets_release {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1134 "Split net $name is not in the layout" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    # Spare cells and their tie nets are dont_touch, which bars the
    # reconnection: the marks are lifted for it and put back.
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_held
      $net setDoNotTouch $net_held
      break
    }
    utl::info FLW 1135 "Split net $name routed again"
  }
}
