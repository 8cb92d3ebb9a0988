# ============================================================================
# check_leaf_slots.tcl
# Free clock-leaf slots for the ECO B flops
# ============================================================================
# Usage: DICE_ODB=... openroad -exit -no_init scripts/check_leaf_slots.tcl
# Fails (exit 1) when a clock that ECO B's flops join has too few free slots
# on the leaves that clock the module where they go, against the kit's limit
# of 8 sinks to a leaf (specification, section 10). Exit 2 when the layout
# cannot be read.

set root_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(DICE_ODB)] || ![file exists $::env(DICE_ODB)]} {
  puts "LEAF_SLOTS cannot read DICE_ODB"
  exit 2
}
read_db $::env(DICE_ODB)
source $root_dir/flow/eco_patch.tcl
source $root_dir/flow/eco_hookup.tcl

# ----------------------------------------------------------------------------
# Needs
# ----------------------------------------------------------------------------
# Clock root, module prefix, free slots wanted: the 8 threshold flops on
# ctl_clk by dice_regs, result_data[49] on core_clk by dice_post, and one
# flag flop on each gated clock of dice_out (eight FIFO entries, skid and
# output register).
set needs {
  port:ctl_clk u_regs 8
  port:core_clk u_post 1
}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend needs "inst:u_out.g_entry\[$entry\].u_gate.u_cell/GCLK" u_out 1
}
lappend needs inst:u_out.u_skid_gate.u_cell/GCLK u_out 1 inst:u_out.u_output_gate.u_cell/GCLK u_out 1

# ----------------------------------------------------------------------------
# Free slots of the leaves that clock each module
# ----------------------------------------------------------------------------
set leaves [eco_clock_leaves]
if {![dict size $leaves]} {
  puts "LEAF_SLOTS found no clock leaf"
  exit 2
}
set block [ord::get_db_block]
set faults 0
foreach {root prefix wanted} $needs {
  set free 0
  set count 0
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root sinks
    if {$leaf_root ne $root} continue
    set near 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [string match $prefix.* [eco_key [[$iterm getInst] getName]]]} {
        set near 1
        break
      }
    }
    if {!$near} continue
    incr count
    incr free [expr {max(0, 8 - $sinks)}]
  }
  if {!$count} {
    puts "LEAF_SLOTS no leaf of $root clocks $prefix"
    exit 2
  }
  set verdict [expr {$free >= $wanted ? "ok" : "short"}]
  puts [format "LEAF_SLOTS %-46s %-7s %3d leaves, %3d free slots, %d wanted: %s" \
          $root $prefix $count $free $wanted $verdict]
  if {$free < $wanted} { incr faults }
}

if {$faults} {
  puts "LEAF_SLOTS FAIL"
  exit 1
}
puts "LEAF_SLOTS PASS"
