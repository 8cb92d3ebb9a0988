# ============================================================================
# spares.tcl
# Spare-cell clusters after global placement and after the scan chains
# ============================================================================

# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are made global first.
global block dbu work spare_masters spare_mix tie_loads core core_box clock_nets row_height \
  held count by_unit clusters
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  $::env(RESULTS_DIR)/spares
file mkdir $work

# ----------------------------------------------------------------------------
# Cluster mixes
# ----------------------------------------------------------------------------
# Gates of each kind, with the master that stands for it. The east strip's
# clusters carry more AND2 and buffers, for masks of whole result fields.
set spare_masters {
  inv   sg13g2_inv_2
  buf   sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  xor2  sg13g2_xor2_1
  mux2  sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  diode sg13g2_antennanp
}
set spare_mix {
  general {inv 1 buf 1 nand2 1 nor2 1 and2 1 or2 1 xor2 1 mux2 1 a21oi 1 o21ai 1 diode 1}
  east    {inv 1 buf 2 nand2 1 nor2 1 and2 4 or2 1 xor2 1 mux2 1 a21oi 1 o21ai 1 diode 2}
}
set tie_loads 8

# ----------------------------------------------------------------------------
# Cells and macros of the global placement
# ----------------------------------------------------------------------------
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cells (spares aside), their loads and the macro boxes, for the plan
proc spare_dump {folder} {
  set block [ord::get_db_block]
  file mkdir $folder
  set cells [open $folder/cells.csv w]
  puts $cells "name,kind,unit,x,y"
  set edges [open $folder/edges.csv w]
  puts $edges "driver,load"
  set macros [open $folder/macros.csv w]
  puts $macros "x0,y0,x1,y1"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set edges_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set edges_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                         [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
      puts $macros [join [lmap edge $edges_out {microns $edge}] ,]
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {fill|tap|antenna|decap|tie} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue

    # Registers name their unit, logic takes the units of the registers it feeds
    set name [string map {\\ {}} [$inst getName]]
    set unit ""
    set kind logic
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      set kind register
      set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : "top"}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[$net getSigType] eq "CLOCK"} { set kind clock }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} { puts $edges "$name,[string map {\\ {}} [[$sink getInst] getName]]" }
      }
    }
    puts $cells [format "%s,%s,%s,%.3f,%.3f" $name $kind $unit \
                   [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  # The channels' soft blockages are kept clear of spares too
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $macros "[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]]"
  }
  close $cells
  close $edges
  close $macros
}

set core [$block getCoreArea]
set core_box [join [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] ,]

# Plan of the clusters in a folder, with the sites of an earlier plan
# counted as built
proc spare_plan {folder args} {
  puts [exec python3 $::env(DICE_ROOT)/flow/spare_plan.py --cells $folder/cells.csv --edges $folder/edges.csv \
          --macros $folder/macros.csv --core $::core_box --out $folder/clusters.csv {*}$args]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every gate and diode input of a cluster sits on one of its tie-low cells,
# at most tie_loads pins to each, and every output is left open. Spare
# flops take their data from the same ties and their reset from a tie-high
# of their own, and are left to the clock tree and the scan chains.
set clock_nets {}
foreach clock {core_clk ctl_clk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_inst {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 1101 "Spare $name was not made" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set held {}
set count {}
set by_unit {}
set clusters 0

# Clusters of a plan, built at their sites
proc spare_build {plan} {
  global block dbu spare_mix spare_masters tie_loads clock_nets row_height held count by_unit clusters
  set source [open $plan]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] cluster site_x site_y kind unit flop
    set x0 [expr {round($site_x * $dbu)}]
    set y0 [expr {round($site_y * $dbu)}]

    # Cells side by side on two rows about the site
    set members {}
    dict for {type number} [dict get $spare_mix $kind] {
      for {set i 0} {$i < $number} {incr i} { lappend members $type $i }
    }
    set width 0
    foreach {type i} $members {
      incr width [[[ord::get_db] findMaster [dict get $spare_masters $type]] getWidth]
    }
    set x [expr {$x0 - $width / 4}]
    set y $y0
    set half [expr {$x0 + $width / 4}]
    set gates {}
    foreach {type i} $members {
      set master [dict get $spare_masters $type]
      set inst [spare_inst "spare_${cluster}_${type}_$i" $master $x $y]
      lappend gates $inst
      incr x [[$inst getMaster] getWidth]
      if {$x > $half && $y == $y0} {
        set x [expr {$x0 - $width / 4}]
        set y [expr {$y0 + $row_height}]
      }
      dict incr count $type
      dict incr by_unit "$unit $type"
    }

    # Inputs of the cluster
    set pins {}
    set diodes {}
    foreach inst $gates {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
          lappend diodes $iterm
        } else {
          lappend pins $iterm
        }
      }
    }
    set flops {}
    if {$flop ne ""} {
      set inst [spare_inst "spare_${cluster}_flop_0" sg13g2_sdfrbpq_1 $x0 [expr {$y0 - $row_height}]]
      lappend flops $inst
      lappend pins [$inst findITerm D]
      dict incr count "flop $flop"
      dict incr by_unit "$unit flop"
    }

    set ties {}
    for {set i 0} {$i * $tie_loads < [llength $pins]} {incr i} {
      set tie [spare_inst "spare_${cluster}_tie_$i" sg13g2_tielo [expr {$x0 + $width / 4 + $i * 2000}] \
                 [expr {$y0 + 2 * $row_height}]]
      set net [odb::dbNet_create $block "spare_${cluster}_low_$i"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $pins [expr {$i * $tie_loads}] [expr {($i + 1) * $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
    foreach iterm $diodes { $iterm connect [[[lindex $ties end] findITerm L_LO] getNet] }

    foreach inst $flops {
      set high [spare_inst "spare_${cluster}_tiehi_0" sg13g2_tiehi [expr {$x0 - $width / 4 - 2000}] \
                  [expr {$y0 - $row_height}]]
      set net [odb::dbNet_create $block "spare_${cluster}_high_0"]
      [$high findITerm L_HI] connect $net
      [$inst findITerm RESET_B] connect $net
      [$inst findITerm CLK] connect [dict get $clock_nets $flop]
      [$inst findITerm Q] connect [odb::dbNet_create $block "spare_${cluster}_flop_q_0"]
      lappend ties $high
    }

    lappend held {*}$gates {*}$ties
    incr clusters
  }
  close $source
}

# Called once every cluster is built
proc spare_finish {} {
  global block held count by_unit clusters
  # Held from here on, so that no repair sizes, buffers or removes them.
  # Supply pins first, since the database skips held cells when it connects.
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }

  spare_report
}

# Report of every spare in the layout, by type and by the unit of its
# cluster's site, from the plans of all passes
proc spare_report {} {
  set units {}
  set clocks {}
  foreach pass {. top_up top_up_dp top_up_cts top_up_grt top_up_fix} {
    set plan $::work/$pass/clusters.csv
    if {![file exists $plan]} continue
    set source [open $plan]
    gets $source
    while {[gets $source line] >= 0} {
      lassign [split $line ,] cluster site_x site_y kind unit flop
      dict set units $cluster $unit
      dict set clocks $cluster $flop
    }
    close $source
  }
  set count {}
  set by_unit {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} continue
    if {$type in {tie tiehi}} continue
    if {![dict exists $units $cluster]} { utl::error FLW 1102 "Spare [$inst getName] is in no plan" }
    set unit [dict get $units $cluster]
    if {$type eq "flop"} {
      dict incr count "flop [dict get $clocks $cluster]"
    } else {
      dict incr count $type
    }
    dict incr by_unit "$unit $type"
  }
  set report [open $::env(REPORTS_DIR)/spares.rpt w]
  puts $report "Spare clusters: [dict size $units]"
  set gates 0
  foreach type [concat [dict keys $::spare_masters] {{flop core_clk} {flop ctl_clk}}] {
    if {![dict exists $count $type]} continue
    puts $report [format "  %-14s %4d" $type [dict get $count $type]]
    if {![string match flop* $type] && $type ne "diode"} { incr gates [dict get $count $type] }
  }
  puts $report "Spare gates: $gates"
  puts $report "By unit:"
  foreach key [lsort [dict keys $by_unit]] {
    puts $report [format "  %-12s %-6s %4d" {*}$key [dict get $by_unit $key]]
  }
  close $report
  puts "Spare gates: $gates in [dict size $units] clusters"
}

# A later pass: clusters for the cells that the passes before it leave out
# of reach, numbered on from theirs. Only the passes before it count, and
# the folders of the passes after it are removed: a stage run again in a
# build that holds a later stage's pass would read that stale pass (run 26:
# the route stage, run again after run 25's fix stage, numbered its clusters
# on from the old fix-stage pass, and the spare check then missed 9 of them).
proc spare_top_up {name} {
  set passes {. top_up top_up_dp top_up_cts top_up_grt top_up_fix}
  set index [lsearch -exact $passes $name]
  if {$index < 1} { utl::error FLW 987 "Unknown spare pass $name" }
  set existing {}
  foreach pass [lrange $passes 0 [expr {$index - 1}]] {
    if {[file exists $::work/$pass/clusters.csv]} { lappend existing $::work/$pass/clusters.csv }
  }
  foreach pass [lrange $passes [expr {$index + 1}] end] { file delete -force $::work/$pass }
  spare_dump $::work/$name
  spare_plan $::work/$name --existing {*}$existing
  spare_build $::work/$name/clusters.csv
}

# ----------------------------------------------------------------------------
# First pass, on the global placement
# ----------------------------------------------------------------------------
# The chains' scan-in buffers come later, halfway between their pins and
# the chains' first flops, so scan_chains.tcl calls spare_top_up once they
# stand, and then spare_finish. The buffers of the resizer's repair after
# global placement come later still, and detailed placement moves cells, so
# flow/spares_dp.tcl tops up once more on the legal placement, and
# flow/post_cts.tcl once more for the clock tree's buffers and the hold
# cells of its repair, flow/post_grt.tcl once more for the buffers of
# the repair of global routing, and flow/route_fix.tcl once more for the
# cells of the repairs after detailed routing. Sourced by those hooks, this file only
# defines.
if {![info exists ::spare_first_pass] || $::spare_first_pass} {
  file delete -force $work/top_up $work/top_up_dp $work/top_up_cts $work/top_up_grt $work/top_up_fix
  spare_dump $work
  spare_plan $work
  spare_build $work/clusters.csv
}
