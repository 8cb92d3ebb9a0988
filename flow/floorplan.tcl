# ============================================================================
# floorplan.tcl
# Outline and macro placement of dice
# ============================================================================

# ORFS sources this file twice: before the rows exist, to size the outline,
# and again as the macro placement step.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc master_area {master} {
  upvar dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {[[$block getDieArea] dx] == 0} {
  # Starting utilization counts the synthesized cells without ABC's buffers,
  # and the macros, over the core.
  set logic_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      set logic_area [expr {$logic_area + [master_area $master]}]
    }
  }
  set utilization [expr {$::env(DICE_UTILIZATION) / 100.0}]
  set aspect      $::env(DICE_ASPECT)
  set core_target [expr {($logic_area + $macro_area) / $utilization}]

  # Margins of whole sites and rows keep the core on the cell grid.
  set margin_x [expr {32 * $site_width}]
  set margin_y [expr {4 * $row_height}]

  # Die of width aspect*H and height H whose core holds core_target.
  set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

  set rows       [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height  [expr {$core_height + 2.0 * $margin_y}]
  set sites      [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width  [expr {$core_width + 2.0 * $margin_x}]

  puts [format "Outline at %.0f%%: logic %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
          $::env(DICE_UTILIZATION) $logic_area $macro_area $die_width $die_height \
          $core_width $core_height [expr {$die_width / $die_height}]]

  # The outline is fixed at RTL freeze: the configured die and core stand,
  # and the derivation above only shows how far the netlist has moved.
  if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
    lassign $::env(CORE_AREA) x1 y1 x2 y2
    set fixed_core [expr {($x2 - $x1) * ($y2 - $y1)}]
    puts [format "Outline fixed: die %s, core %s, starting utilization %.2f%%" \
            $::env(DIE_AREA) $::env(CORE_AREA) [expr {100.0 * ($logic_area + $macro_area) / $fixed_core}]]
    return
  }

  set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                          [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  puts [format "Outline computed: starting utilization %.2f%%" \
          [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]
  return
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro brings its signal pins out on its south edge in R0, so MX turns
# them north. Macros stand in pairs around a channel: the lower one in MX, the
# upper one in R0.
set core      [$block getCoreArea]
set core_llx  [microns [$core xMin]]
set core_lly  [microns [$core yMin]]
set core_urx  [microns [$core xMax]]
set core_ury  [microns [$core yMax]]
set core_h    [expr {$core_ury - $core_lly}]

set halo         6.0
set cell_density 0.5

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "No instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Flat synthesis keeps the names of registers only, so a unit's logic is
# taken as its registers' area times the design's ratio of logic to
# registers.
proc logic_under {prefix} {
  upvar dbu dbu
  set unit 0.0
  set flops 0.0
  set logic 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|tie)} [$master getName]]} continue
    set area [master_area $master]
    set logic [expr {$logic + $area}]
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      set flops [expr {$flops + $area}]
      if {[string match $prefix* [$inst getName]]} { set unit [expr {$unit + $area}] }
    }
  }
  return [expr {$unit * $logic / $flops}]
}

# Channel height between two facing macros. Registers on the macros' nets sit
# in the channel at half density, counted twice for their drivers, and every
# signal net leaves the channel on a horizontal track of Metal3 or, over the
# macros, Metal5 (0.42 um pitch). About a third of those tracks is left to the
# macros' nets, because the channels also carry traffic between the strips:
# at half, the top coefficient channel overflowed in global routing.
proc channel_height {upper lower} {
  upvar dbu dbu halo halo cell_density cell_density row_height row_height
  set nets {}
  set flops {}
  foreach macro [list $upper $lower] {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
      set constant 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set constant 1 }
        if {[regexp {^sg13g2_s?df} [[[$other getInst] getMaster] getName]]} {
          dict set flops [[$other getInst] getName] [master_area [[$other getInst] getMaster]]
        }
      }
      if {!$constant} { dict set nets [$net getName] 1 }
    }
  }
  set width     [microns [[$upper getMaster] getWidth]]
  set flop_area [tcl::mathop::+ 0.0 {*}[dict values $flops]]
  set for_cells [expr {2.0 * $flop_area / ($cell_density * $width)}]
  set for_nets  [expr {[dict size $nets] * 0.42 / (2 * 0.35)}]
  set height    [expr {max($for_cells, $for_nets) + 2.0 * $halo}]
  set height    [expr {ceil($height / $row_height) * $row_height}]
  puts [format "Channel %s / %s: %d nets, %d registers (%.0f um2), %.1f um" \
          [$upper getName] [$lower getName] [dict size $nets] [dict size $flops] $flop_area $height]
  return $height
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Stack pairs {lower upper channel} upward from y, column edge at x.
proc place_column {pairs x y} {
  upvar dbu dbu halo halo
  foreach pair $pairs {
    lassign $pair lower upper channel
    place $lower $x $y MX
    set y [expr {$y + [microns [[$lower getMaster] getHeight]] + $channel}]
    place $upper $x $y R0
    set y [expr {$y + [microns [[$upper getMaster] getHeight]] + 2.0 * $halo}]
  }
}

proc column_height {pairs} {
  upvar dbu dbu halo halo
  set height [expr {-2.0 * $halo}]
  foreach pair $pairs {
    lassign $pair lower upper channel
    set height [expr {$height + [microns [[$lower getMaster] getHeight]] + $channel \
                        + [microns [[$upper getMaster] getHeight]] + 2.0 * $halo}]
  }
  return $height
}

lassign [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] s0 s1 s2 s3
lassign [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] c0 c1 c2 c3 c4
set k [instances_of RM_IHPSG13_2P_512x16_c2_bm_bist]

# West column: S0/S1 and S2/S3, sample buffers beside the ingest.
set west_pairs [list \
  [list $s0 $s1 [channel_height $s1 $s0]] \
  [list $s2 $s3 [channel_height $s3 $s2]]]

# Centre-east column: C0/C1, C2/K in the middle (class register close to every
# C address), C3/C4.
set east_pairs [list \
  [list $c0 $c1 [channel_height $c1 $c0]] \
  [list $c2 $k  [channel_height $k $c2]] \
  [list $c3 $c4 [channel_height $c4 $c3]]]

# Strip widths from the logic that lives there, at half density over the core
# height: the ingest west of the sample buffers, CORDIC to output east of the
# coefficient column. The lanes take the centre.
set west_width [expr {max(40.0, [logic_under u_ingest.] / ($cell_density * $core_h)) + $halo}]
set east_logic [expr {[logic_under u_cordic.] + [logic_under u_post.] + [logic_under u_out.]}]
set east_width [expr {max(80.0, $east_logic / ($cell_density * $core_h)) + $halo}]

set s_width [microns [[$s0 getMaster] getWidth]]
set c_width [microns [[$c0 getMaster] getWidth]]
set west_x  [expr {$core_llx + $west_width}]
set east_x  [expr {$core_urx - $east_width - $c_width}]
set centre  [expr {$east_x - $west_x - $s_width}]
puts [format "Strips: west %.1f um, centre %.1f um, east %.1f um" $west_width $centre $east_width]

foreach pairs [list $west_pairs $east_pairs] x [list $west_x $east_x] {
  set height [column_height $pairs]
  if {$height > $core_h} {
    utl::error FLW 902 [format "Macro column of %.1f um exceeds the core height of %.1f um" $height $core_h]
  }
  place_column $pairs $x [expr {$core_lly + ($core_h - $height) / 2.0}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo on each macro and a hard placement blockage over it, so that no cell
# sits on a pin's escape and the rows beside the macros are cut.
foreach inst [concat $s0 $s1 $s2 $s3 $k $c0 $c1 $c2 $c3 $c4] {
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Soft blockages over the mouths of the channels keep general logic out of
# them, so that the buses entering the channels have room.
set mouth 20.0
foreach pairs [list $west_pairs $east_pairs] {
  foreach pair $pairs {
    lassign $pair lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set y1 [expr {[$lower_box yMax] + round($halo * $dbu)}]
    set y2 [expr {[$upper_box yMin] - round($halo * $dbu)}]
    set left  [$lower_box xMin]
    set right [expr {max([$lower_box xMax], [$upper_box xMax])}]
    set length [expr {round($mouth * $dbu)}]
    foreach x1 [list $left [expr {$right - $length}]] {
      set blockage [odb::dbBlockage_create $block $x1 $y1 [expr {$x1 + $length}] $y2]
      $blockage setSoft
    }
  }
}
