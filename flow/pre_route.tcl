# ============================================================================
# pre_route.tcl
# Layer capacities and SRAM pin diodes before global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Layer capacities
# ----------------------------------------------------------------------------
# Metal2 carries most pin access, so the detailed router gets more room
# there than the placer's flat 0.3 gave it. Set here, so that placement keeps
# its own figure. With 0.5 on Metal3 and 0.15 on Metal5, a few GCells at
# the east end of the class buffer's channel overflowed by one track; with
# 0.40 on Metal3, eight GCells at the west end of the channel between the
# class buffer and coefficient macro 2 (x = 1238 to 1246 um, y = 590 to
# 706 um) did, each by one track (commit 228768a).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------
# Clock nets above the leaves (those that clock no register) route on
# Metal4 and Metal5 alone, the two layers of lowest resistance below the
# supply grid's TopMetal1, one for each direction, so that the wire
# parasitics that the clock-tree stage estimates for them (flow/setrc.tcl)
# are those of the wires that the router lays. Run 12 routed its clock nets
# on any signal layer: its long feeds arrived 0.27 to 0.36 ns earlier than
# estimated and the S capture tree 0.28 to 0.41 ns later (run 12 record,
# section 3). The router's clock layer range binds no leaf net: leaf nets
# route on any signal layer, as the estimate assumes (run 13: 79.7 of the
# 126.6 mm of clock wire on Metal4 and Metal5 after routing). The setting
# is kept in the database, so every later incremental route keeps it. No
# non-default rule is set: the estimate
# carries one capacitance per layer, with its usual coupling, and a wider
# spacing on a few nets would move them away from the figures that the
# balance reads.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The router takes a net for a clock by its type: the tree builder's nets
# have it, the clock gates' outputs and the delay cells' nets of the tree
# stage get it here.
source $::env(DICE_ROOT)/flow/clock_skew.tcl
source $::env(DICE_ROOT)/flow/clock_rebalance.tcl
puts "Tree nets marked as clock nets: [mark_clock_nets]"

# ----------------------------------------------------------------------------
# Repair moves
# ----------------------------------------------------------------------------
# As after the tree, repair resizes, swaps, clones and splits only:
# rebuffering strung chains of up to 25 buffers onto CORDIC paths and then
# failed on them.
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------
# The SRAMs' LEFs state no antenna areas, so check_antennas passes nets
# across a macro edge that can break the rule in silicon. A diode goes beside
# every macro input that a cell drives and beside every gate that a macro
# output drives. Tie cells stand beside their pins, and the clock pins sit on
# nearby leaves, so those nets get none.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0

proc place_diode {iterm} {
  upvar block block diode diode placed placed
  set box  [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode "macro_diode_$placed"]
  [$inst findITerm A] connect [$iterm getNet]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr placed
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { place_diode $iterm }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { place_diode $other }
      }
    }
  }
}
puts "Placed $placed diodes at SRAM pins"

global_connect
detailed_placement
check_placement -verbose
