# ============================================================================
# check_eco_room.tcl
# Setup slack and free area at the ECO sites
# ============================================================================
# Usage: DICE_ODB=... DICE_SPEF=<slow-corner SPEF> openroad -exit -no_init scripts/check_eco_room.tcl

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Specification, section 10: setup slack at the truncation stage R + 8 at the
# slow corner, and free placement area within reach of each patched block.
set min_site_slack 2.0
set min_free_area  10000.0
set reach          100.0
set bin            10.0
set site_pattern   {^u_project\.cordic_[iq]\\?\[}
set room_blocks    {dice_project u_project. dice_post u_post. dice_out u_out. dice_regs u_regs.}

foreach name {DICE_ODB DICE_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ECO_ROOM cannot read $name"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Slow corner with sign-off's derates
# ----------------------------------------------------------------------------
# The flow's copy of the standard-cell library, as sign-off reads it
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 2P_512x16 1P_256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(DICE_ODB)
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DICE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults 0

# ----------------------------------------------------------------------------
# Setup slack at the site
# ----------------------------------------------------------------------------
# Register names hold '.', escaped brackets and '$', so the pins are found
# through the database rather than by pattern.
set pins {}
foreach inst [$block getInsts] {
  if {[regexp $site_pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend pins [sta::find_pin "[$inst getName]/D"]
  }
}
if {[llength $pins] != 36} {
  puts "ECO_ROOM found [llength $pins] site registers, expected 36"
  exit 2
}

set worst ""
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "ECO_ROOM no setup slack at [get_full_name $pin]"
    exit 2
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts [format "ECO_ROOM site slack %.3f ns at %s (at least %.1f ns)" $worst $worst_pin $min_site_slack]
if {$worst < $min_site_slack} {
  puts "ECO_ROOM site slack below its bound"
  incr faults
}

# ----------------------------------------------------------------------------
# Free area within reach of each block
# ----------------------------------------------------------------------------
# Area is counted in bins of 10 um: the row area of a bin less the cells
# placed in it, fill cells counting as free. A bin is within reach when it
# lies within 100 um, in x and in y, of a bin holding a cell of the block.
set die     [$block getDieArea]
set columns [expr {int(ceil([$die dx] / ($bin * $dbu)))}]
set lines   [expr {int(ceil([$die dy] / ($bin * $dbu)))}]
set step    [expr {int($bin * $dbu)}]

array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $step + 1) * $step}]} {
    set end [expr {min([$box xMax], ($x / $step + 1) * $step)}]
    set key [expr {$x / $step}],[expr {[$box yMin] / $step}]
    set area [expr {double($end - $x) * [$box dy] / $dbu / $dbu}]
    set free($key) [expr {[info exists free($key)] ? $free($key) + $area : $area}]
  }
}

array set owner {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $step}],[expr {([$box yMin] + [$box yMax]) / 2 / $step}]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set free($key) [expr {[info exists free($key)] ? $free($key) - $area : -$area}]
  dict for {module prefix} $room_blocks {
    if {[string first $prefix [$inst getName]] == 0} { set owner($module,$key) 1 }
  }
}

set span [expr {int($reach / $bin)}]
dict for {module prefix} $room_blocks {
  set marked {}
  foreach item [array names owner $module,*] {
    lassign [split $item ,] - column line
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        dict set marked [expr {$column + $dx}],[expr {$line + $dy}] 1
      }
    }
  }
  if {![dict size $marked]} {
    puts "ECO_ROOM no cell of $module ($prefix)"
    exit 2
  }
  set total 0.0
  foreach key [dict keys $marked] {
    if {[info exists free($key)] && $free($key) > 0} { set total [expr {$total + $free($key)}] }
  }
  puts [format "ECO_ROOM %-12s free area %9.0f um2 within %.0f um (at least %.0f um2)" \
          $module $total $reach $min_free_area]
  if {$total < $min_free_area} {
    puts "ECO_ROOM free area of $module below its bound"
    incr faults
  }
}

if {$faults} {
  puts "ECO_ROOM FAIL"
  exit 1
}
puts "ECO_ROOM PASS"
