# ============================================================================
# eco.tcl
# Functional ECO of the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DICE_ROOT)/flow/slack.tcl
source $::env(DICE_ROOT)/flow/eco_patch.tcl
source $::env(DICE_ROOT)/flow/eco_hookup.tcl

set results $::env(DICE_ECO_RESULTS)
set reports $::env(DICE_ECO_REPORTS)
file mkdir $results $reports
set ::eco_prefix "eco_$::env(DICE_ECO)_"
set ::eco_serial 0
set ::eco_reused 0
set ::eco_added {}
set ::eco_copied {}
set ::eco_new_keys {}

# Changed registers (eco_registers, patterns of names without the flop kind),
# output ports that the ECO drives anew (eco_ports) and the nets that the
# copy may take from the layout (eco_reuse).
set eco_reuse {}
source $::env(DICE_ECO_REGISTERS)

# ----------------------------------------------------------------------------
# Start layout and new netlist
# ----------------------------------------------------------------------------
read_db $::env(DICE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# The flow's constraints, with the scan controls free, so that the shift
# paths of new flops are timed too (ECO B on run 12: the scan path from the
# new result_data[49] missed hold by 0.237 ns in shift mode at sign-off,
# which the functional constraints hid from the repair round).
read_sdc $::env(DICE_ROOT)/flow/dice.sdc
set block [ord::get_db_block]

set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(DICE_ECO_NETLIST)
set netlist [[$netlist_db getChip] getBlock]

set ::eco_layout_registers {}
foreach inst [$block getInsts] {
  if {[eco_is_boundary $inst]} { dict set ::eco_layout_registers [eco_key [$inst getName]] $inst }
}
eco_word_widths layout [dict keys $::eco_layout_registers]
set netlist_registers {}
foreach inst [$netlist getInsts] {
  if {[eco_is_register $inst]} { lappend netlist_registers [eco_rename_key [eco_key [$inst getName]]] }
}
eco_word_widths netlist $netlist_registers

# Of two merged registers, synthesis may keep either name. A netlist
# register that the layout does not know by name is looked up by the net
# that it drives.
set layout_outputs {}
dict for {key inst} $::eco_layout_registers {
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    dict set layout_outputs [eco_key [[$output getNet] getName]] $key
  }
}
set ::eco_aliases {}
foreach inst [$netlist getInsts] {
  if {![eco_is_register $inst]} continue
  set key [eco_key [$inst getName]]
  set mapped [eco_layout_key $key]
  if {[string match new:* $mapped] || [dict exists $::eco_layout_registers $mapped]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [eco_word_key [eco_key [[$output getNet] getName]]]
  if {[dict exists $layout_outputs $net]} { dict set ::eco_aliases $key [dict get $layout_outputs $net] }
}
puts "Registers found by their output net: [dict size $::eco_aliases]"

# Registers that synthesis numbered itself (a recoded state machine's
# flops, _58291_) have names and output nets that change with any change
# before them in the netlist (ECO B of run 25: the two state flops of
# dice_regs were _58291_ and _58292_ in the layout and _58228_ and _58229_ in
# the ECO's synthesis). The numbered netlist registers still unmatched pair
# with the numbered layout registers that no netlist register claims, in
# the order of their numbers, when the counts agree; the sign-off tool's
# equivalence check proves the pairing.
set numbered_netlist {}
set claimed {}
foreach inst [$netlist getInsts] {
  if {![eco_is_register $inst]} continue
  set key [eco_key [$inst getName]]
  set mapped [eco_layout_key $key]
  if {[dict exists $::eco_layout_registers $mapped]} {
    dict set claimed $mapped 1
  } elseif {[regexp {^_(\d+)_$} $key -> number]} {
    lappend numbered_netlist [list $number $key]
  }
}
set numbered_layout {}
dict for {key inst} $::eco_layout_registers {
  if {[dict exists $claimed $key] || ![eco_is_register $inst]} continue
  if {[regexp {^_(\d+)_$} $key -> number]} { lappend numbered_layout [list $number $key] }
}
if {[llength $numbered_netlist]} {
  if {[llength $numbered_netlist] != [llength $numbered_layout]} {
    utl::error FLW 960 "[llength $numbered_netlist] numbered netlist registers without a layout register\
      ([join [lmap pair $numbered_netlist {lindex $pair 1}]]) against [llength $numbered_layout] unclaimed\
      numbered layout registers ([join [lmap pair $numbered_layout {lindex $pair 1}]])"
  }
  foreach from [lsort -integer -index 0 $numbered_netlist] to [lsort -integer -index 0 $numbered_layout] {
    dict set ::eco_aliases [lindex $from 1] [lindex $to 1]
    puts "Numbered register [lindex $from 1] paired with layout register [lindex $to 1]"
  }
}

# ----------------------------------------------------------------------------
# Fill out, incremental global routing
# ----------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)

# Layer capacities as in flow/pre_route.tcl, for the nets routed again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental

# A net's pins and their places, as in flow/route_repair.tcl.
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[$iterm getInst] getLocation]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [net_signatures]

# ----------------------------------------------------------------------------
# Registers to patch
# ----------------------------------------------------------------------------
set changed {}
set created {}
set renamed {}
set regrouped {}
set words 0
foreach inst [$netlist getInsts] {
  set key [eco_layout_key [eco_key [$inst getName]]]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $::eco_layout_registers $key]} { utl::error FLW 941 "Macro $key is not in the layout" }
    continue
  }
  if {![eco_is_register $inst]} continue
  if {![dict exists $::eco_layout_registers $key]} {
    lappend created $inst
    continue
  }
  if {[eco_rename_key [eco_key [$inst getName]]] ne [eco_key [$inst getName]]} { lappend renamed $inst }
  if {$key ne [eco_rename_key [eco_key [$inst getName]]]} {
    lappend regrouped $inst
    incr words
  }
  foreach pattern $eco_registers {
    if {[string match $pattern $key]} {
      lappend changed $inst
      break
    }
  }
}
puts "ECO $::env(DICE_ECO): [llength $changed] changed registers, [llength $created] new,\
  [llength $renamed] renumbered, $words in array words of another width, ports {$eco_ports}"

# New flops take the scan twin of the netlist's cell, and its name once the
# layout's registers have been renamed.
foreach inst $created {
  regsub {^sg13g2_} [[$inst getMaster] getName] sg13g2_s master
  set scan [[ord::get_db] findMaster $master]
  if {$scan eq "NULL"} { utl::error FLW 942 "No scan twin $master for [$inst getName]" }
  set flop [odb::dbInst_create $block $scan "[$inst getName]_eco_new"]
  dict set ::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]] $flop
  dict set ::eco_new_keys [$flop getName] [eco_layout_key [eco_key [$inst getName]]]
}

# Layout nets named by the reuse list
eco_seed_patterns 1
puts "Reuse list: [eco_read_reuse $eco_reuse $netlist] nets"

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
set old_nets {}
set endpoints {}
foreach inst [concat $changed $created] {
  set flop [dict get $::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} continue
    set target [$flop findITerm $pin]
    lappend endpoints [list $target [$iterm getNet]]

    # A pin that the layout already ties to the same level keeps its own tie
    # cell (every reset pin of a flop without reset has one).
    set tie [eco_tie [$iterm getNet]]
    if {$tie ne "" && [$target getNet] ne "NULL" && [eco_tie [$target getNet]] eq $tie} continue

    set net [eco_copy_net [$iterm getNet]]
    if {[$target getNet] eq $net} continue
    if {[$target getNet] ne "NULL"} { lappend old_nets [[$target getNet] getName] }
    $target connect $net
  }
}

# Each port is driven anew through a buffer of its own, on the net that
# reaches its pin.
foreach port $eco_ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set source [eco_copy_net [[$netlist findBTerm $port] getNet]]
  set driver [eco_driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
    }
    lappend ::eco_removed_ports [$inst getName]
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [eco_new_name cell]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net
  lappend ::eco_added $buffer
}

set removed [eco_sweep $old_nets]
if {[info exists ::eco_removed_ports]} { set removed [concat $removed $::eco_removed_ports] }
puts "Copied [llength $::eco_added] cells, reused $::eco_reused nets, shared $::eco_shared layout gates,\
  passed $::eco_passed netlist buffers, removed [llength $removed] cells"

# ----------------------------------------------------------------------------
# Check by simulation with a fifth pattern set
# ----------------------------------------------------------------------------
eco_seed_patterns 5
set wrong 0
foreach endpoint $endpoints {
  lassign $endpoint target net
  if {[eco_signature [$target getNet] ::eco_layout_check] != [eco_signature $net ::eco_netlist_check]} {
    puts "Patched [[$target getInst] getName]/[[$target getMTerm] getName] differs from the netlist"
    incr wrong
  }
}
foreach port $eco_ports {
  set buffer_input [[[eco_driver [[$block findBTerm $port] getNet]] getInst] findITerm A]
  if {[eco_signature [$buffer_input getNet] ::eco_layout_check]
      != [eco_signature [[$netlist findBTerm $port] getNet] ::eco_netlist_check]} {
    puts "Patched port $port differs from the netlist"
    incr wrong
  }
}
if {$wrong} { utl::error FLW 943 "$wrong patched pins differ from the new netlist" }

# Registers of the start layout keep their names, since a renamed cell
# counts as one removed and one added, and leaves its clock-tree sink: the
# new netlist is named after the layout instead (register_names.map, read
# by scripts/eco_netlist_names.py), where synthesis numbered or grouped a
# register otherwise (ECO B on run 06: 333 CORDIC registers in array words
# of another width). New flops take the netlist's names.
set map [open $results/register_names.map w]
set mapped 0
set targets {}
foreach inst [$netlist getInsts] {
  if {![eco_is_register $inst] || [lsearch -exact $created $inst] >= 0} continue
  set flop [dict get $::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]]]
  if {[dict exists $targets [$flop getName]]} {
    utl::error FLW 947 "[$inst getName] and [dict get $targets [$flop getName]] pair with one layout register"
  }
  dict set targets [$flop getName] [$inst getName]
  if {[$flop getName] ne [$inst getName]} {
    puts $map "[$inst getName] [$flop getName]"
    incr mapped
  }
}
close $map
set renamed_new 0
foreach inst $created {
  set flop [dict get $::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]]]
  if {[$block findInst [$inst getName]] ne "NULL"} {
    utl::error FLW 948 "New flop [$inst getName] takes the name of a layout cell"
  }
  $flop rename [$inst getName]
  incr renamed_new
}
puts "Netlist registers named after the layout: $mapped; new flops named: $renamed_new"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new cell starts at the centroid of its placed neighbours; cells between
# new cells only are placed in later rounds. A cell whose output goes to a
# single register of the start layout is placed at that register and stays
# there, so that the last gate of a cone drives a short wire and the long
# wires are left to the gates ahead of it.
set fresh [concat $::eco_added [lmap inst $created { dict get $::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]] }]]
proc centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      if {[info exists ::eco_cone_cells] && [dict exists $::eco_cone_cells [$neighbour getName]]
          && ![dict exists $::eco_cone_cells [$inst getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc register_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { lappend loads [$other getInst] }
    }
    if {[llength $loads] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
      set load [lindex $loads 0]
      if {[eco_is_register $load] && [$load isPlaced]} { return $load }
    }
  }
  return ""
}

set anchored {}
foreach inst $fresh {
  set register [register_load $inst]
  if {$register eq "" || [lsearch -exact $fresh $register] >= 0} continue
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  dict set anchored [$inst getName] 1
}
puts "[dict size $anchored] new cells placed at the register that they drive"

# A new register named in eco_anchors of the register list stands at the
# start register named beside it, with the new gates that feed it alone
# (its exclusive fan-in cone), so that they read their near inputs over
# short wires and only the inputs from afar travel, on nets that feed
# buffers drive (below). Placed at the centroids of their neighbours, the
# gates of ECO B's flag comparison zig-zagged between dice_regs and
# dice_post, each driving a long wire, and the flag missed setup by
# 2.572 ns (run 12 record, section 5). A gate that also feeds other logic
# stays out of the cone, and the cone's gates are left out of the
# centroids of the other new cells, which therefore gather at their own
# logic.
if {![info exists eco_anchors]} { set eco_anchors {} }
set fresh_set {}
foreach inst $fresh { dict set fresh_set [$inst getName] 1 }
proc eco_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { return "" }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isInputSignal] || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lappend loads [[$other getInst] getName]
    }
  }
  return $loads
}
proc eco_cone {flop fresh} {
  set inside [dict create [$flop getName] 1]
  set cone {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $fresh {
      set name [$inst getName]
      if {[dict exists $inside $name] || [eco_is_register $inst]} continue
      set loads [eco_loads $inst]
      if {![llength $loads]} continue
      set all 1
      foreach load $loads { if {![dict exists $inside $load]} { set all 0; break } }
      if {!$all} continue
      dict set inside $name 1
      lappend cone $inst
      set grown 1
    }
  }
  return $cone
}
set ::eco_cone_cells {}
set ::eco_anchor_flops {}
foreach {register at} $eco_anchors {
  set keys {}
  foreach key [list $register $at] {
    set key [eco_layout_key $key]
    if {![dict exists $::eco_layout_registers $key]} { utl::error FLW 949 "No register $key for eco_anchors" }
    lappend keys $key
  }
  set flop  [dict get $::eco_layout_registers [lindex $keys 0]]
  set start [dict get $::eco_layout_registers [lindex $keys 1]]
  if {![dict exists $fresh_set [$flop getName]]} { utl::error FLW 950 "eco_anchors register $register is not new" }
  set cone [eco_cone $flop $fresh]
  foreach cell [concat [list $flop] $cone] {
    $cell setLocation {*}[$start getLocation]
    $cell setPlacementStatus PLACED
    dict set anchored [$cell getName] 1
  }
  foreach cell $cone { dict set ::eco_cone_cells [$cell getName] 1 }
  dict set ::eco_anchor_flops [$flop getName] 1
  puts "Anchored $register and the [llength $cone] new gates that feed it alone at $at"
}

# A group named in eco_groups of the register list (a pattern of changed
# registers and a depth) gathers the new gates that feed its registers alone,
# up to that many levels before them, at the centroid of the registers.
# Placed at their neighbours' centroids, ECO A's rounding gates zig-zagged
# across a coefficient macro between the base's sum logic and the rounded
# registers, each crossing a wire of about 200 fF, and ECO A missed setup by
# 0.486 ns (run 25 record). Unlike an anchored cone, a group's gates count in
# the centroids of the other new cells, which therefore stand between their
# sources and the group rather than at their sources (with the group's gates
# left out, a copied gate stood among the lanes and loaded a lane register's
# output with 125 fF). Nets into a group's gates get no feed buffers: the
# drive buffers after routing take the slow ones.
if {![info exists eco_groups]} { set eco_groups {} }
set ::eco_group_cells {}
foreach {pattern depth} $eco_groups {
  set inside {}
  set sum_x 0
  set sum_y 0
  dict for {key inst} $::eco_layout_registers {
    if {![string match $pattern $key] || ![$inst isPlaced]} continue
    dict set inside [$inst getName] 1
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set members [dict size $inside]
  if {!$members} { utl::error FLW 959 "No placed register matches eco_groups pattern $pattern" }
  set at [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  set cone {}
  for {set level 0} {$level < $depth} {incr level} {
    set found {}
    foreach inst $fresh {
      set name [$inst getName]
      if {[dict exists $inside $name] || [eco_is_register $inst]} continue
      set loads [eco_loads $inst]
      if {![llength $loads]} continue
      set all 1
      foreach load $loads { if {![dict exists $inside $load]} { set all 0; break } }
      if {$all} { lappend found $inst }
    }
    foreach inst $found { dict set inside [$inst getName] 1 }
    set cone [concat $cone $found]
  }
  set moved 0
  foreach cell $cone {
    dict set ::eco_group_cells [$cell getName] 1
    if {[dict exists $anchored [$cell getName]]} continue
    $cell setLocation {*}$at
    $cell setPlacementStatus PLACED
    dict set anchored [$cell getName] 1
    incr moved
  }
  puts [format "Group %s: %d registers, %d new gates within %d levels, %d placed at (%.1f, %.1f)" \
          $pattern $members [llength $cone] $depth $moved \
          [expr {double([lindex $at 0]) / [$block getDbUnitsPerMicron]}] \
          [expr {double([lindex $at 1]) / [$block getDbUnitsPerMicron]}]]
}

for {set round 0} {$round < 50} {incr round} {
  set waiting 0
  foreach inst $fresh {
    if {[$inst isPlaced]} continue
    set place [centroid $inst]
    if {$place eq ""} {
      incr waiting
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {!$waiting} break
}
foreach inst $fresh {
  if {![$inst isPlaced]} { utl::error FLW 944 "[$inst getName] has no placed neighbour" }
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chains of new flops
# ----------------------------------------------------------------------------
# A new flop joins the leaf of its clock with a free slot that is nearest to
# its logic, and is then placed among that leaf's sinks and stays there, so
# that the leaf's wire stays short. Its logic follows it in the passes below.
set ::eco_leaves [eco_clock_leaves]
foreach inst $created {
  set flop [dict get $::eco_layout_registers [eco_layout_key [eco_key [$inst getName]]]]
  set clock [[$inst findITerm CLK] getNet]
  set root [eco_clock_root $clock]
  set leaf [lindex [eco_join_leaf $flop $root] 0]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$block findNet $leaf] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || $sink eq $flop || ![$sink isPlaced]} continue
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} { $flop setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
  dict set anchored [$flop getName] 1
  lassign [[[eco_driver [$block findNet $leaf]] getInst] getLocation] leaf_x leaf_y
  lassign [$flop getLocation] x y
  set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
  set chain [eco_join_chain $flop [eco_clock_port $clock]]
  puts [format "New flop %s: leaf %s at %.1f um, scan chain %d" [$flop getName] $leaf $distance $chain]
}
eco_write_chains $reports/scan_chains.rpt


# Each other new cell then moves to the centroid of all its neighbours, new
# cells included, for 20 passes. The copied logic gathers between its
# sources and loads, where it would otherwise spread along their wires and
# drive them.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $fresh {
    if {![dict exists $anchored [$inst getName]]} { $inst setLocation {*}[centroid $inst] }
  }
}

# Every net that enters an anchored cone from a driver more than 200 um
# away reaches its cone loads through a buffer of its own beside the
# driver, and through repeaters at equal steps of at most 400 um on the way,
# so that no new flop or gate drives a long wire itself (ECO B on run 12: a
# threshold flop drove 334 fF, 1.778 ns from clock to Q).
set dbu [$block getDbUnitsPerMicron]
set feeds 0
set inside [dict merge $::eco_cone_cells $::eco_anchor_flops]
set entering {}
foreach name [dict keys $inside] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [eco_driver $net]
    if {$driver eq "" || [dict exists $inside [[$driver getInst] getName]]} continue
    dict set entering [$net getName] $net
  }
}
dict for {net_name net} $entering {
  set driver [[eco_driver $net] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $inside [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set span [expr {double(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / $dbu}]
  if {$span <= 200} continue
  set name ${::eco_prefix}feed_$feeds
  # insert_buffer appends a number to the names that it is given
  set buffer [insert_buffer -load_pins $far -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  set added [list [$block findInst [get_full_name $buffer]]]
  set segments [expr {int(ceil($span / 400.0))}]
  for {set k 1} {$k < $segments} {incr k} {
    set feed_net [[[lindex $added end] findITerm X] getNet]
    set repeater [insert_buffer -net [$feed_net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {($driver_x + ($far_x - $driver_x) * $k / double($segments)) / $dbu}] \
                      [expr {($driver_y + ($far_y - $driver_y) * $k / double($segments)) / $dbu}]] \
      -buffer_name ${name}_$k -net_name ${name}_${k}_net]
    lappend added [$block findInst [get_full_name $repeater]]
  }
  foreach cell $added {
    if {$cell eq "NULL"} { utl::error FLW 958 "Feed buffer $name was not made" }
    lappend fresh $cell
    dict set anchored [$cell getName] 1
  }
  puts [format "Feed of %s from %s: %d cone loads, %.0f um away, %d buffers" $net_name [$driver getName] \
          [llength $far] $span [llength $added]]
  incr feeds
}
puts "Feeds into anchored cones: $feeds"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell of the start layout is locked, so that only new cells move: an
# unchanged cell that moves leaves its routed wires off grid (DRT-1010).
proc lock_start_cells {fresh} {
  set names {}
  foreach inst $fresh { dict set names [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Held start cells, released again after a repair
proc hold_start_cells {fresh} {
  set names {}
  foreach inst $fresh { dict set names [$inst getName] 1 }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held { $inst setDoNotTouch 0 }
}

# The copied cells keep the sizes that synthesis chose for short wires. They
# are sized again on placement parasitics before routing, with every start
# cell held, so that the copy adds no buffer and leaves the start cells alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set held [hold_start_cells $fresh]
repair_timing -setup -setup_margin 0.5 -sequence sizeup,swap -match_cell_footprint
release $held

global_connect
set locked [lock_start_cells $fresh]
detailed_placement
check_placement -verbose
unlock $locked

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::eco_rerouted {}
proc reroute_changed {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend ::eco_rerouted $name
    incr count
  }
  global_route -end_incremental -allow_congestion
  return $count
}
puts "Routing [reroute_changed $before] changed nets"

# Arguments of the flow's detailed route (ORFS detail_route.tcl).
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set_propagated_clock [all_clocks]
detailed_route {*}$route_args

# Antenna repair until clean, three rounds at most. Every violating net
# counts, since the router also moves base nets beside the changed ones (ECO
# A on run 05: a base net at ratio 235). Diodes are legalized with the start
# cells locked.
proc rerouted_antennas {} {
  set file $::env(DICE_ECO_REPORTS)/eco_antennas.log
  check_antennas -report_file $file
  set source [open $file]
  set violating [regexp -all -inline -line {^Net: (\S+)} [read $source]]
  close $source
  return [expr {[llength $violating] / 2}]
}
# Diodes are placed by this script at each violating pin, because
# repair_antennas ended in a segmentation fault in its diode placement on
# the ECO B layout.
set ::eco_diodes 0
proc place_antenna_diodes {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set net    ""
  set pin    ""
  set done   {}
  set placed {}
  set source [open $::env(DICE_ECO_REPORTS)/eco_antennas.log]
  foreach line [split [read $source] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && ![dict exists $done $pin]} {
      dict set done $pin 1
      set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
      set box   [$iterm getBBox]
      # Named with the ECO's prefix: ECO B's start layout holds ECO A's diodes
      # (run 13: ECO B's first diode took the name of ECO A's eco_diode_0, and
      # the stage stopped on the instance that was not made).
      set diode [odb::dbInst_create $block $master "${::eco_prefix}diode_$::eco_diodes"]
      if {$diode eq "NULL"} { utl::error FLW 959 "Antenna diode ${::eco_prefix}diode_$::eco_diodes was not made" }
      [$diode findITerm A] connect [$iterm getNet]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      lappend placed $diode
      incr ::eco_diodes
    }
  }
  close $source
  return $placed
}

proc antenna_rounds {route_args} {
  for {set round 0} {$round < 3 && [rerouted_antennas]} {incr round} {
    set before_diodes [net_signatures]
    global_route -start_incremental
    set diodes [place_antenna_diodes]
    global_connect
    set locked [lock_start_cells $diodes]
    detailed_placement
    unlock $locked
    puts "Diodes placed: $::eco_diodes, routing [reroute_changed $before_diodes] changed nets"
    detailed_route {*}$route_args
  }
  puts "Antenna violations after the diodes: [rerouted_antennas]"
}
antenna_rounds $route_args

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# Extraction runs in a process of its own (flow/extract.tcl), since it drops
# the router's patches from the database of the session that runs it.
proc load_extraction {name} {
  set ::env(DICE_EXTRACT_ODB)  $::env(DICE_ECO_RESULTS)/$name.odb
  set ::env(DICE_EXTRACT_SPEF) $::env(DICE_ECO_RESULTS)/$name.spef
  write_db $::env(DICE_EXTRACT_ODB)
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(DICE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $::env(DICE_ECO_RESULTS)/${name}_$corner.spef }
  set ::eco_latest $name
}

# Worst slack at the patched registers and ports.
proc endpoint_slack {endpoints side} {
  set worst 1e30
  foreach pin $endpoints {
    foreach path [find_timing_paths -to $pin -path_delay $side] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set patched {}
foreach endpoint $endpoints {
  set target [lindex $endpoint 0]
  lappend patched [get_pins [[$target getInst] getName]/[[$target getMTerm] getName]]
}
foreach port $eco_ports { lappend patched [get_ports $port] }

load_extraction eco_routed
puts "Routed\n[corner_slack]"
set setup [endpoint_slack $patched max]
set hold  [endpoint_slack $patched min]
puts [format "Patched endpoints: setup %.3f ns, hold %.3f ns" $setup $hold]

# Nets that a new cell drives or loads with a pin slower than the given slew
# (ns) at any corner, on the parasitics in use (ECO B on run 06: a net of the
# start layout reaching new gates 1 mm away had 3.1 ns at their pins).
proc slow_new_nets {fresh_names limit} {
  set block  [ord::get_db_block]
  set report $::env(DICE_ECO_REPORTS)/eco_slew.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set nets {}
  set chan [open $report]
  foreach line [split [read $chan] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
      close $chan
      utl::error FLW 946 "Unparsed line in $report: $line"
    }
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} continue
    set pin_nets [get_nets -quiet -of_objects $pins]
    if {![llength $pin_nets]} continue
    set net [sta::sta_to_db_net [lindex $pin_nets 0]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[dict exists $fresh_names [[$iterm getInst] getName]]} { dict set nets [$net getName] $net }
    }
  }
  close $chan
  return [dict values $nets]
}

# Signal loads of a net; antenna diodes are not loads.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets over the kit's fanout limit of 8 that a new cell drives or loads
# (ECO B on run 06: the new result_data[49] drove 10 loads, and a start
# register at 8 loads took 2 more).
proc overloaded_nets {fresh_names} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [net_loads $net]] <= 8} continue
    foreach iterm [$net getITerms] {
      if {[dict exists $fresh_names [[$iterm getInst] getName]]} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}

# A repair round only where the patch itself misses setup or hold. Buffers
# and delay cells are placed by this script and every start cell is held,
# since repair_design stopped on the held macro pins (RSZ-3006) and
# repair_timing -hold buffered the start layout's ports (RSZ-3009).
# New flops on the scan chain meet each other without logic between them,
# so their hold is checked as well (ECO B on run 05: -0.232 ns between two
# new FIFO flops).
set fresh_names {}
foreach inst $fresh { dict set fresh_names [$inst getName] 1 }
set slow_nets [slow_new_nets $fresh_names 0.8]
set overloaded [overloaded_nets $fresh_names]
set short_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 500 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  set ends [list [get_full_name [get_cells -of_objects $pin]]]
  foreach cell [get_cells -quiet -of_objects [get_property $path startpoint]] { lappend ends [get_full_name $cell] }
  foreach name $ends {
    if {[dict exists $fresh_names $name]} {
      lappend short_pins $pin
      break
    }
  }
}
puts "New nets with slow edges: [llength $slow_nets], over the fanout limit: [llength $overloaded],\
  new flop pins short of hold: [llength $short_pins]"

if {$setup < 0 || $hold < 0.05 || [llength $slow_nets] || [llength $overloaded] || [llength $short_pins]} {
  set before [net_signatures]
  global_route -start_incremental

  # Nets with a slow edge on the extracted routes get a buffer at their
  # driver, one for every 8 loads: all loads of a net that a new cell
  # drives, and only the new loads of a start net. A new gate that drove
  # 140 fF across the block had 2.84 ns of slew on ECO B, and a rule by net
  # span alone added 78 buffers and took the ECO past 300 cells. Nets over
  # the fanout limit have all their loads buffered in eights.
  set dbu     [$block getDbUnitsPerMicron]
  set drivers 0
  set to_buffer {}
  foreach net $overloaded { dict set to_buffer [$net getName] [list $net all] }
  foreach net $slow_nets {
    if {![dict exists $to_buffer [$net getName]]} { dict set to_buffer [$net getName] [list $net slow] }
  }
  dict for {name entry} $to_buffer {
    lassign $entry net reason
    set driver_iterm [eco_driver $net]
    if {$driver_iterm eq ""} continue
    set fresh_driver [dict exists $fresh_names [[$driver_iterm getInst] getName]]
    set loads {}
    foreach iterm [net_loads $net] {
      if {$reason eq "slow" && !$fresh_driver && ![dict exists $fresh_names [[$iterm getInst] getName]]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box xMin] + [$box xMax]}] \
                       [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set loads [lsort -integer -index 0 $loads]

    # An antenna diode of this ECO protects the wire to the load beside it,
    # so it follows that load onto the buffer's net. In run 19 ECO B's diode
    # eco_b_diode_7 stayed on its a21oi_1's net, 300 um from the drive buffer
    # beside the gate, and read 2.977 ns of slew against 2.507 ns.
    set diodes {}
    foreach iterm [$net getITerms] {
      set diode_inst [$iterm getInst]
      if {![string match ${::eco_prefix}diode_* [$diode_inst getName]]} continue
      lassign [$diode_inst getLocation] diode_x diode_y
      set nearest ""
      foreach load $loads {
        set load_iterm [sta::sta_to_db_pin [get_pins [lindex $load 1]]]
        lassign [[$load_iterm getInst] getLocation] load_x load_y
        set span [expr {abs($load_x - $diode_x) + abs($load_y - $diode_y)}]
        if {$nearest eq "" || $span < [lindex $nearest 0]} { set nearest [list $span $load_iterm] }
      }
      if {$nearest ne ""} { lappend diodes [list $iterm [lindex $nearest 1]] }
    }

    lassign [[$driver_iterm getInst] getLocation] x y
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group {}
      foreach load [lrange $loads $first [expr {$first + 7}]] { lappend group [get_pins [lindex $load 1]] }
      insert_buffer -load_pins $group -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${::eco_prefix}drive_$drivers -net_name ${::eco_prefix}drive_net_$drivers
      incr drivers
    }
    foreach entry $diodes {
      lassign $entry diode load_iterm
      set load_net [$load_iterm getNet]
      if {$load_net eq "NULL" || $load_net eq [$diode getNet]} continue
      $diode disconnect
      $diode connect $load_net
      puts "Antenna diode [[$diode getInst] getName] moved with [[$load_iterm getInst] getName] to [$load_net getName]"
    }
  }
  puts "Drive buffers on slow or overloaded nets: $drivers"

  # A delay cell ahead of each patched register and new flop pin short of
  # hold, on the extracted parasitics
  set delays 0
  set hold_pins $short_pins
  foreach pin $patched {
    if {[get_property $pin direction] ne "input" || [endpoint_slack [list $pin] min] >= 0.05} continue
    if {[lsearch -exact $hold_pins $pin] < 0} { lappend hold_pins $pin }
  }
  foreach pin $hold_pins {
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name ${::eco_prefix}hold_$delays -net_name ${::eco_prefix}hold_net_$delays
    incr delays
  }
  puts "Hold delay cells: $delays"
  estimate_parasitics -placement

  # Only this ECO's buffers and delay cells join the new cells: an earlier
  # ECO's are start cells, held like the rest (ECO B on run 07 resized 2
  # and moved 3 of ECO A's when both used one prefix).
  set names {}
  foreach inst [$block getInsts] {
    if {[string match ${::eco_prefix}drive_* [$inst getName]] || [string match ${::eco_prefix}hold_* [$inst getName]]} {
      lappend fresh $inst
    }
  }
  foreach inst $fresh { dict set names [$inst getName] 1 }
  set held {}
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst isDoNotTouch]} {
      dict set kept [$inst getName] 1
    } else {
      dict set held [$inst getName] 1
      $inst setDoNotTouch 1
    }
  }

  # Placement parasitics for the repair: the global routes of rerouted nets
  # are incomplete once detailed routing has run, and repair on them stops
  # with RSZ-0074. Setup is repaired by sizing the new cells.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -sequence sizeup,swap
  set fresh {}
  foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} {
      $inst setDoNotTouch 0
    } elseif {![dict exists $kept [$inst getName]]} {
      lappend fresh $inst
    }
  }
  global_connect
  set locked [lock_start_cells $fresh]
  detailed_placement
  unlock $locked
  puts "Repair: routing [reroute_changed $before] changed nets"
  detailed_route {*}$route_args
  antenna_rounds $route_args
  load_extraction eco_repaired
  puts "Repaired\n[corner_slack]"
  puts [format "Patched endpoints: setup %.3f ns, hold %.3f ns" \
          [endpoint_slack $patched max] [endpoint_slack $patched min]]
}

# ----------------------------------------------------------------------------
# Split nets
# ----------------------------------------------------------------------------
# A net that the last extraction reads in pieces is routed again, for at
# most three rounds (flow/split_nets.tcl). From the second round on, the
# pins of a split spare tie net that lie apart from its tie cell move to
# the nearest other tie cell of their cluster, since the router lays the
# same wire again; no cell moves or changes.
source $::env(DICE_ROOT)/flow/split_nets.tcl
for {set round 1} {$round <= 3} {incr round} {
  set split [split_net_names $::env(DICE_ECO_RESULTS)/$::eco_latest.spef]
  puts "Split round $round: nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
  if {![llength $split]} break
  set before [net_signatures]
  global_route -start_incremental
  if {$round == 1} {
    split_nets_release $split
  } else {
    split_nets_release [split_nets_retie [split_net_parts $::env(DICE_ECO_RESULTS)/$::eco_latest.spef]]
  }
  puts "Split round $round: [llength $split] split nets and [reroute_changed $before] changed nets routed again"
  detailed_route {*}$route_args
  antenna_rounds $route_args
  load_extraction eco_split_$round
  puts "Routed, after split round $round\n[corner_slack]"
}
set split [split_net_names $::env(DICE_ECO_RESULTS)/$::eco_latest.spef]
puts "Nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
if {[llength $split]} { utl::warn FLW 1136 "Split nets left after the split rounds: [join $split { }]" }

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source $::env(DICE_ROOT)/flow/fill_check.tcl
fill_check "ECO $::env(DICE_ECO)"
write_db $::env(DICE_ECO_OUT)

set report [open $reports/eco.rpt w]
puts $report "ECO $::env(DICE_ECO) on $::env(DICE_ECO_START)"
puts $report "changed registers  [llength $changed]"
puts $report "new registers      [llength $created]"
puts $report "cells added        [llength $fresh]"
puts $report "antenna diodes     $::eco_diodes"
puts $report "cells removed      [llength $removed]"
puts $report "nets reused        $::eco_reused"
puts $report [format "patched endpoints  setup %.3f ns, hold %.3f ns" \
                [endpoint_slack $patched max] [endpoint_slack $patched min]]
puts $report "removed: [join $removed { }]"
close $report
