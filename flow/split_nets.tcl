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
# in a new global route, for at most three rounds; from the second round
# on, a split spare tie net's pins apart from its tie move to another tie
# of the cluster (split_nets_retie), which changes no cell.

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

# split_net_parts SPEF: a dict from each split net of SPEF to its parts,
# each a list of INST/PIN names.
proc split_net_parts {spef} {
  set script $::env(DICE_ROOT)/scripts/spef_split_nets.py
  set code 0
  if {[catch {exec python3 $script --parts $spef} output options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
      utl::error FLW 1130 "spef_split_nets.py did not run on $spef: $output"
    }
    set code [lindex $status 2]
    regsub {\n?child process exited abnormally$} $output {} output
  }
  if {$code == 0} { return {} }
  if {$code != 1} { utl::error FLW 1131 "spef_split_nets.py failed on $spef (exit $code): $output" }
  set parts {}
  foreach line [split $output \n] {
    if {[regexp {^SPEF PART (\S+) \d+: (.*)$} $line -> name pins]} {
      dict lappend parts [string map {\\ {}} $name] [string map {\\ {}} $pins]
    }
  }
  return $parts
}

# split_nets_retie PARTS ?LIMIT?: inside global_route -start_incremental,
# the pins of a split tie net that lie apart from its tie cell's part move
# to the nearest other tie cell of the same kind in the same spare cluster
# whose net holds fewer than LIMIT inputs, the spare plan's tie_loads
# (flow/spares.tcl). Each net that takes pins loses its wire as well, so
# that both are routed afresh: a wire that the router lays again the same
# way splits again in the extraction. Returns the split nets that are no
# tie nets of a cluster, for split_nets_release; ::split_retie_targets then
# names the tie nets that took pins.
proc split_nets_retie {parts {limit 8}} {
  set block [ord::get_db_block]
  set rest {}
  set ::split_retie_targets {}
  dict for {name net_parts} $parts {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1134 "Split net $name is not in the layout" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(spare_\d+)_tie_\d+$} [[$driver getInst] getName] -> cluster]} {
      lappend rest $name
      continue
    }
    set master [[$driver getInst] getMaster]
    set term [[$driver getMTerm] getName]
    set driver_pin [[$driver getInst] getName]/$term
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master || ![string match ${cluster}_tie_* [$inst getName]]} continue
      set out [[$inst findITerm $term] getNet]
      if {$out eq "NULL" || $out eq $net} continue
      lappend ties $inst
      set count 0
      foreach load [$out getITerms] { if {[$load isInputSignal]} { incr count } }
      dict set loads [$out getName] $count
    }
    if {![llength $ties]} {
      lappend rest $name
      continue
    }
    foreach part $net_parts {
      if {[lsearch -exact $part $driver_pin] >= 0} continue
      foreach pin $part {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { utl::error FLW 1138 "Bad pin name $pin" }
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach tie $ties {
          if {[dict get $loads [[[$tie findITerm $term] getNet] getName]] >= $limit} continue
          lassign [$tie getLocation] tx ty
          set span [expr {abs($tx - $x) + abs($ty - $y)}]
          if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $tie] }
        }
        if {$best eq ""} {
          utl::warn FLW 1142 "Split net $name: no other tie of $cluster has room for $pin"
          continue
        }
        set target [[[lindex $best 1] findITerm $term] getNet]
        dict incr loads [$target getName]
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch] [$target isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $target setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
        $target setDoNotTouch [lindex $held 2]
        if {[$target getWire] ne "NULL"} { odb::dbWire_destroy [$target getWire] }
        lappend ::split_retie_targets [$target getName]
        utl::info FLW 1139 "Split net $name: $pin tied to [$target getName] instead"
      }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $rest
}
