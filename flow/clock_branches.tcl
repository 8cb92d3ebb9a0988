# ============================================================================
# clock_branches.tcl
# Registers moved from clock branch nets onto leaves
# ============================================================================

# The tree builder leaves a few registers on a branch net, whose wire runs
# hundreds of microns to the next level of buffers. Such a register sees the
# branch's slew (up to 640 ps at the typical corner). Each one joins the
# nearest buffer driven by the same branch that has a free slot, so that it
# stays in the same gated tree, one buffer later, and at most 100 um away.

proc ::tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# A register with no free leaf within reach gets a leaf buffer of its own
# beside it, of the same size as the branch's other loads, so that its clock
# wire stays short.
proc ::branch_leaf {branch sibling iterm} {
  set block  [ord::get_db_block]
  set name   "clkbuf_branch_[incr ::dice_branch_leaves]"
  set leaf   [odb::dbInst_create $block [$sibling getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [[$branch findITerm X] getNet]
  [$leaf findITerm X] connect $net
  $leaf setLocation {*}[[$iterm getInst] getLocation]
  $leaf setPlacementStatus PLACED
  return $net
}

set ::dice_branch_leaves 0

proc ::move_branch_registers {fanout_max} {
  set block [ord::get_db_block]
  set distance_max [expr {100 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue

    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[tree_buffer $load]} {
        lappend children $load
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $children] || ![llength $registers]} continue

    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set best ""
      foreach child $children {
        set child_net [[$child findITerm X] getNet]
        if {$child_net eq "NULL" || [llength [$child_net getITerms]] > $fanout_max} continue
        set child_box [$child getBBox]
        set distance [expr {abs([$child_box xMin] - [$box xMin]) + abs([$child_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $child_net
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $distance_max} {
        set best [branch_leaf $inst [lindex $children 0] $iterm]
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}
