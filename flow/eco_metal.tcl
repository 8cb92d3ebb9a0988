# ============================================================================
# eco_metal.tcl
# Metal-only ECO on the spare gates
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(DICE_ECO_RESULTS)
set reports $::env(DICE_ECO_REPORTS)
file mkdir $results $reports

# Mapped patch (metal_cells, metal_inputs, metal_outputs) and where its
# ports meet the layout (metal_sources, metal_sinks)
source $::env(DICE_METAL_PATCH)
source $::env(DICE_ECO_HOOKUP)

read_db $::env(DICE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(DICE_ROOT)/flow/dice.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout_limit 8

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# Registers by name without the flop kind or the clone number that repair
# appends, so that every copy of a register is found.
proc register_key {name} {
  regsub {\$_.*$} [string map {\\ {}} $name] "" key
  return $key
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    dict lappend registers [register_key [$inst getName]] $inst
  }
}

proc register_pins {target} {
  if {![regexp {^(.*)/([^/]+)$} $target -> name pin]} { utl::error FLW 1111 "Bad pin name $target" }
  if {![dict exists $::registers $name]} { utl::error FLW 1112 "No register $name in the layout" }
  set pins {}
  foreach inst [dict get $::registers $name] { lappend pins [$inst findITerm $pin] }
  return $pins
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ----------------------------------------------------------------------------
# Unused spares
# ----------------------------------------------------------------------------
# A spare is free while every input sits on a tie-low net of its cluster
# and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} [$inst getName]] || ![$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master] || [string match sg13g2_sdf* $master]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} { set unused 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set unused 0 }
  }
  if {$unused} { dict lappend free $master $inst }
}
dict for {master insts} $free { puts "Free spares: [llength $insts] $master" }

# ----------------------------------------------------------------------------
# Patch nets on the layout
# ----------------------------------------------------------------------------
# Layer capacities as in flow/pre_route.tcl, for the nets routed again
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

set layout_nets {}
foreach port $metal_inputs {
  if {![dict exists $metal_sources $port]} { utl::error FLW 1113 "Patch input $port meets no layout net" }
  set nets {}
  foreach iterm [register_pins [dict get $metal_sources $port]] { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
  if {[dict size $nets] != 1} { utl::error FLW 1114 "Patch input $port meets [dict size $nets] nets" }
  dict set layout_nets $port [lindex [dict values $nets] 0]
}

# Places the patch's cells are drawn to: the layout pins of their nets
set anchors {}
foreach port $metal_inputs {
  set points {}
  foreach iterm [[dict get $layout_nets $port] getITerms] { lappend points [centre $iterm] }
  dict set anchors $port [mean $points]
}
foreach port $metal_outputs {
  if {![dict exists $metal_sinks $port]} { utl::error FLW 1115 "Patch output $port meets no layout pin" }
  set points {}
  foreach iterm [register_pins [dict get $metal_sinks $port]] { lappend points [centre $iterm] }
  dict set anchors $port [mean $points]
}

# ----------------------------------------------------------------------------
# Spares for the patch cells
# ----------------------------------------------------------------------------
# Cells with a layout net come first, then those wholly inside the patch at
# the mean of their neighbours. Within a pass the cells of one type get the
# matching with the shortest longest distance (a threshold searched over the
# distances, then augmenting paths that try the nearest spares first), so
# that no bit of a wide mask is left with a far spare.
set assigned {}
set places {}

proc augment {cell seen_name} {
  upvar 1 $seen_name seen
  foreach spare [dict get $::choices $cell] {
    if {[dict exists $seen $spare]} continue
    dict set seen $spare 1
    if {![dict exists $::owner $spare] || [augment [dict get $::owner $spare] seen]} {
      dict set ::owner $spare $cell
      return 1
    }
  }
  return 0
}

proc match_within {cells ranked limit} {
  set ::choices {}
  set ::owner {}
  foreach cell $cells {
    set list {}
    foreach item [dict get $ranked $cell] {
      if {[lindex $item 0] <= $limit} { lappend list [lindex $item 1] }
    }
    dict set ::choices $cell $list
  }
  foreach cell $cells {
    set seen {}
    if {![augment $cell seen]} { return 0 }
  }
  return 1
}

proc assign_pass {indices} {
  set groups {}
  set ranked {}
  foreach index $indices {
    lassign [lindex $::metal_cells $index] master pins
    set points {}
    foreach {pin net} $pins {
      if {[dict exists $::anchors $net]} { lappend points [dict get $::anchors $net] }
    }
    if {![llength $points]} continue
    set anchor [mean $points]
    if {![dict exists $::free $master]} { utl::error FLW 1116 "No free spare $master" }
    set list {}
    foreach spare [dict get $::free $master] {
      lappend list [list [distance $anchor [centre [lindex [$spare getITerms] 0]]] $spare]
    }
    dict set ranked $index [lsort -real -index 0 $list]
    dict lappend groups $master $index
  }

  dict for {master cells} $groups {
    set spans {}
    foreach cell $cells { foreach item [dict get $ranked $cell] { lappend spans [lindex $item 0] } }
    set spans [lsort -real -unique $spans]
    if {![match_within $cells $ranked [lindex $spans end]]} {
      utl::error FLW 1117 "[llength $cells] patch cells of $master find too few free spares"
    }
    set low 0
    set high [expr {[llength $spans] - 1}]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[match_within $cells $ranked [lindex $spans $middle]]} { set high $middle } else { set low [expr {$middle + 1}] }
    }
    match_within $cells $ranked [lindex $spans $low]

    set used {}
    dict for {spare index} $::owner {
      dict set ::assigned $index $spare
      dict set used $spare 1
      set span 0
      foreach item [dict get $ranked $index] {
        if {[lindex $item 1] eq $spare} { set span [lindex $item 0] }
      }
      puts [format "Patch cell %d (%s) on %s, %.1f um from its pins" $index $master [$spare getName] \
              [expr {$span / $::dbu}]]
      dict set ::places $index [centre [lindex [$spare getITerms] 0]]
    }
    set left {}
    foreach spare [dict get $::free $master] { if {![dict exists $used $spare]} { lappend left $spare } }
    dict set ::free $master $left
    puts [format "Patch cells of %s: %d, farthest %.1f um from their pins" $master [llength $cells] \
            [expr {[lindex $spans $low] / $::dbu}]]
  }
}

set indices {}
for {set index 0} {$index < [llength $metal_cells]} {incr index} { lappend indices $index }
for {set pass 0} {$pass < 8 && [dict size $assigned] < [llength $metal_cells]} {incr pass} {
  set open {}
  foreach index $indices { if {![dict exists $assigned $index]} { lappend open $index } }
  assign_pass $open
  dict for {index place} $places {
    lassign [lindex $metal_cells $index] master pins
    foreach {pin net} $pins {
      if {![dict exists $anchors $net]} { dict set anchors $net $place }
    }
  }
}
if {[dict size $assigned] < [llength $metal_cells]} {
  utl::error FLW 1124 "[expr {[llength $metal_cells] - [dict size $assigned]}] patch cells found no spare"
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
set new_nets {}
proc patch_net {name} {
  if {[dict exists $::layout_nets $name]} { return [dict get $::layout_nets $name] }
  set net [odb::dbNet_create [ord::get_db_block] "eco_c_[string map {[ _ ] {}} $name]"]
  if {$net eq "NULL"} { utl::error FLW 1118 "Net for $name was not made" }
  dict set ::layout_nets $name $net
  lappend ::new_nets $net
  return $net
}

# The database refuses to change a held net or cell, so a spare is released
# first and its tie net is held again once the pin has left it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

set used_spares {}
dict for {index spare} $assigned {
  lassign [lindex $metal_cells $index] master pins
  $spare setDoNotTouch 0
  foreach {pin name} $pins {
    if {$name ne "@low"} { reconnect [$spare findITerm $pin] [patch_net $name] }
  }
  dict incr used_spares $master
}

foreach port $metal_outputs {
  foreach iterm [register_pins [dict get $metal_sinks $port]] { reconnect $iterm [patch_net $port] }
}

# ----------------------------------------------------------------------------
# Buffer trees of spares
# ----------------------------------------------------------------------------
# A net over the kit's fanout limit is split by halves of its loads' box
# until each group holds at most the limit, and each group is driven by
# the free spare buffer nearest its centre.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_loads {loads} {
  if {[llength $loads] <= $::fanout_limit} { return [list $loads] }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted {}
  foreach iterm $loads { lappend sorted [list [lindex [centre $iterm] $axis] $iterm] }
  set sorted [lsort -real -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] { lappend first [lindex $item 1] }
  foreach item [lrange $sorted $half end] { lappend second [lindex $item 1] }
  return [concat [split_loads $first] [split_loads $second]]
}

set buffer_master sg13g2_buf_2
set tree_buffers 0
set buffered {}
foreach net [dict values $layout_nets] {
  while {[llength [net_loads $net]] > $fanout_limit} {
    set groups [split_loads [net_loads $net]]
    dict set buffered [$net getName] [llength [net_loads $net]]
    foreach group $groups {
      set points {}
      foreach iterm $group { lappend points [centre $iterm] }
      set centre [mean $points]
      set best ""
      foreach spare [dict get $free $buffer_master] {
        set span [distance $centre [centre [lindex [$spare getITerms] 0]]]
        if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $spare] }
      }
      if {$best eq ""} { utl::error FLW 1119 "No free spare buffer for [$net getName]" }
      set spare [lindex $best 1]
      dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $spare]
      set group_net [odb::dbNet_create $block "eco_c_tree_$tree_buffers"]
      lappend new_nets $group_net
      $spare setDoNotTouch 0
      reconnect [$spare findITerm A] $net
      reconnect [$spare findITerm X] $group_net
      foreach iterm $group { reconnect $iterm $group_net }
      dict incr used_spares $buffer_master
      puts [format "Tree buffer %s drives %d loads of %s, %.1f um from their centre" [$spare getName] \
              [llength $group] [$net getName] [expr {[lindex $best 0] / $dbu}]]
      incr tree_buffers
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
puts "Nets rerouted: [dict size $touched]"

# Fanout, slew and load of the patch nets before detailed routing
estimate_parasitics -global_routing
set report [open $reports/metal_nets.rpt w]
puts $report [format "%-28s %6s %9s %9s" Net Fanout "Slew ns" "Load pF"]
set worst_slew 0.0
set worst_fanout 0
foreach net [lsort -unique [concat [dict values $layout_nets] $new_nets]] {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  set fanout [llength [net_loads $net]]
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} { utl::error FLW 1120 "The timer does not know net [$net getName]" }
  set load 0.0
  foreach scene [sta::scenes] {
    set load [expr {max($load, [$sta_net capacitance $scene max] * 1e12)}]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
  puts $report [format "%-28s %6d %9.3f %9.4f" [$net getName] $fanout $slew $load]
}
puts $report [format "Worst: fanout %d, slew %.3f ns" $worst_fanout $worst_slew]
close $report
if {$worst_fanout > $fanout_limit} { utl::error FLW 1121 "A patch net drives $worst_fanout loads" }

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
set route_args [list -output_drc $reports/metal_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# A violating net is joined to the nearest free spare diode, which leaves
# its tie, and is routed again.
proc antenna_nets {} {
  set file $::env(DICE_ECO_REPORTS)/metal_antennas.log
  check_antennas -report_file $file
  set source [open $file]
  set nets {}
  set net ""
  set pin ""
  foreach line [split [read $source] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} { set pin [list $inst_name $pin_name] }
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} { dict set nets $net $pin }
  }
  close $source
  return $nets
}

set diodes 0
for {set round 0} {$round < 3} {incr round} {
  set violating [antenna_nets]
  if {![dict size $violating]} break
  global_route -start_incremental
  set changed {}
  dict for {name pin} $violating {
    set net [$block findNet $name]
    set place [centre [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]]
    set best ""
    foreach spare [dict get $free sg13g2_antennanp] {
      set span [distance $place [centre [lindex [$spare getITerms] 0]]]
      if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $spare] }
    }
    if {$best eq ""} { utl::error FLW 1122 "No free spare diode for $name" }
    set diode [lindex $best 1]
    dict set free sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $free sg13g2_antennanp] $diode]
    set input [$diode findITerm A]
    dict set changed [[$input getNet] getName] [$input getNet]
    $diode setDoNotTouch 0
    reconnect $input $net
    dict set changed $name $net
    dict incr used_spares sg13g2_antennanp
    incr diodes
    puts [format "Antenna on %s: %s joined, %.1f um away" $name [$diode getName] [expr {[lindex $best 0] / $dbu}]]
  }
  foreach net [dict values $changed] {
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
set left [dict size [antenna_nets]]
puts "Antenna violations after the spare diodes: $left"

# ----------------------------------------------------------------------------
# Split nets
# ----------------------------------------------------------------------------
# A net that the extraction reads in pieces is routed again, for at most
# three rounds (flow/split_nets.tcl), its pins moved to another tie of its
# cluster from the second round on when it is a spare tie net. Extraction runs in a process of its
# own (flow/extract.tcl), since it drops the router's patches from the
# database of the session that runs it.
source $::env(DICE_ROOT)/flow/split_nets.tcl
proc metal_extraction {name} {
  set ::env(DICE_EXTRACT_ODB)  $::env(DICE_ECO_RESULTS)/$name.odb
  set ::env(DICE_EXTRACT_SPEF) $::env(DICE_ECO_RESULTS)/$name.spef
  write_db $::env(DICE_EXTRACT_ODB)
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(DICE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  return $::env(DICE_EXTRACT_SPEF)
}
set split_rerouted 0
set spef [metal_extraction eco_split_0]
for {set round 1} {$round <= 3} {incr round} {
  set split [split_net_names $spef]
  puts "Split round $round: nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
  if {![llength $split]} break
  global_route -start_incremental
  if {$round == 1} {
    split_nets_release $split
  } else {
    # From the second round on, the pins of a split spare tie net apart
    # from its tie move to another tie of the cluster: a change in metal
    # only, since no cell moves or changes.
    set spef_parts [split_net_parts $spef]
    split_nets_release [split_nets_retie $spef_parts]
    foreach name $::split_retie_targets { dict set touched $name [$block findNet $name] }
  }
  foreach name $split { dict set touched $name [$block findNet $name] }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  incr split_rerouted [llength $split]
  set spef [metal_extraction eco_split_$round]
}
set split [split_net_names $spef]
puts "Nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
if {[llength $split]} { utl::warn FLW 1136 "Split nets left after the split rounds: [join $split { }]" }
set left [dict size [antenna_nets]]
puts "Antenna violations after the split rounds: $left"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
source $::env(DICE_ROOT)/flow/fill_check.tcl
fill_check "ECO $::env(DICE_ECO)"
write_db $::env(DICE_ECO_OUT)

set report [open $reports/eco.rpt w]
puts $report "ECO $::env(DICE_ECO) on $::env(DICE_ECO_START), in metal only"
puts $report "patch cells        [llength $metal_cells]"
puts $report "tree buffers       $tree_buffers"
puts $report "spare diodes       $diodes"
puts $report "nets rerouted      [dict size $touched]"
puts $report "split nets routed  $split_rerouted"
puts $report "antenna violations $left"
puts $report "spares used:"
dict for {master count} $used_spares { puts $report [format "  %-18s %3d" $master $count] }
dict for {name loads} $buffered { puts $report "buffered net $name: $loads loads" }
close $report
if {$left} { utl::error FLW 1123 "$left antenna violations left" }
