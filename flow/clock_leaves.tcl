# ============================================================================
# clock_leaves.tcl
# Free clock leaf slots beside the ECO modules
# ============================================================================
# Usage: openroad -exit -no_init flow/clock_leaves.tcl, with DICE_ODB naming
# the database and DICE_REPORTS the report folder.

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DICE_ODB)
}
source $::env(DICE_ROOT)/flow/clock_tree.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set fanout_max 8
set modules    {dice_regs u_regs dice_project u_project dice_post u_post dice_out u_out}

# ----------------------------------------------------------------------------
# Leaves of both trees
# ----------------------------------------------------------------------------
set leaves {}
foreach clock {core_clk ctl_clk} {
  dict for {name leaf} [clock_leaves $clock] {
    dict set leaves $name [linsert $leaf 0 $clock]
  }
}
if {![dict size $leaves]} {
  utl::error FLW 962 "No clock leaf found: the tree is not built"
}

# ----------------------------------------------------------------------------
# Leaves by module
# ----------------------------------------------------------------------------
# A leaf is near a module when it clocks at least one of its registers.
file mkdir $::env(DICE_REPORTS)
set report [open $::env(DICE_REPORTS)/clock_leaves.rpt w]
puts $report "Clock leaves that clock registers of dice_regs, dice_project, dice_post and dice_out"
puts $report "Free slots are counted against the fanout limit of $fanout_max.\n"

set summary {}
foreach {module prefix} $modules {
  set rows {}
  set served 0
  set load_sum 0
  set free 0
  set open 0
  dict for {name leaf} $leaves {
    lassign $leaf clock x y fanout gated loads
    set own 0
    foreach load $loads {
      if {[string match $prefix.* [lindex $load 0]]} { incr own }
    }
    if {!$own} continue
    set slots [expr {$fanout_max - $fanout}]
    lappend rows [format "  %-40s %-8s %5s %9.1f %9.1f %6d %5d %6d" $name $clock \
                    [expr {$gated ? "gated" : "free"}] [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}] $fanout $slots $own]
    incr served
    incr load_sum $fanout
    incr free $slots
    if {$slots > 0} { incr open }
  }
  if {!$served} {
    utl::error FLW 963 "No clock leaf reaches a register of $module ($prefix)"
  }
  puts $report "$module ($prefix.*)"
  puts $report [format "  %-40s %-8s %5s %9s %9s %6s %5s %6s" leaf clock tree "x um" "y um" \
                  loads free module]
  puts $report [join [lsort $rows] \n]
  puts $report ""
  lappend summary [format "  %-10s %7d %6d %6d %12d" $module $served $load_sum $free $open]
}

puts $report "Summary"
puts $report [format "  %-10s %7s %6s %6s %12s" module leaves loads free "leaves free"]
puts $report [join $summary \n]
close $report

puts "Clock leaf report in $::env(DICE_REPORTS)/clock_leaves.rpt"
puts [join $summary \n]
