# ============================================================================
# unit_map.tcl
# Placed cells coloured by unit
# ============================================================================

if {![info exists ::env(DICE_ODB)] || ![file readable $::env(DICE_ODB)]} {
  set given [expr {[info exists ::env(DICE_ODB)] ? $::env(DICE_ODB) : "(unset)"}]
  puts "UNIT_MAP cannot read DICE_ODB $given"
  exit 1
}
if {![info exists ::env(DICE_UNITS_CSV)] || $::env(DICE_UNITS_CSV) eq ""} {
  puts "UNIT_MAP DICE_UNITS_CSV names no output file"
  exit 1
}
read_db $::env(DICE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  puts "UNIT_MAP found no instance in $::env(DICE_ODB)"
  exit 1
}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
set ids {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  # Spare cells, diodes and ties included, are drawn as spares
  if {[string match spare_* [$inst getName]]} {
    set id [$inst getId]
    lappend ids $id
    set handle($id) $inst
    set kind($id) spare
    continue
  }
  if {[regexp -nocase {fill|decap|tap|antenna} $master_name]} {
    incr skipped
    continue
  }
  set id [$inst getId]
  lappend ids $id
  set handle($id) $inst
  set name [string map {\\ {}} [$inst getName]]

  if {[$master isBlock]} {
    set kind($id) macro
    continue
  }
  if {[regexp {^sg13g2_s?df} $master_name]} {
    set kind($id) register
    set dot [string first . $name]
    set unit($id) [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
    continue
  }

  set kind($id) logic
  set on_clock [regexp {^(clkbuf_|clkdly_|core_clk_|ctl_clk_)} $name]
  set sinks($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
    if {![$iterm isOutputSignal]} continue
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} { lappend sinks($id) [[$sink getInst] getId] }
    }
  }
  if {$on_clock} { set unit($id) clock }
}

# ----------------------------------------------------------------------------
# Registers reached through logic
# ----------------------------------------------------------------------------
# reach(id) is "" (no register), one unit, or "shared". The walk also goes
# through clock cells, so a clock gate's enable logic takes the unit of the
# registers on the gated clock. A cell met again while still open is a
# combinational loop and adds nothing.
foreach start $ids {
  if {$kind($start) ne "logic" || [info exists reach($start)]} continue
  set stack [list $start]
  while {[llength $stack]} {
    set top [lindex $stack end]
    if {[info exists reach($top)]} {
      set stack [lreplace $stack end end]
      continue
    }
    if {![info exists open($top)]} {
      set open($top) 1
      foreach sink $sinks($top) {
        if {[info exists kind($sink)] && $kind($sink) eq "logic"
            && ![info exists reach($sink)] && ![info exists open($sink)]} {
          lappend stack $sink
        }
      }
      continue
    }

    set found ""
    foreach sink $sinks($top) {
      if {![info exists kind($sink)]} continue
      if {$kind($sink) eq "register"} {
        set seen $unit($sink)
      } elseif {$kind($sink) eq "logic" && [info exists reach($sink)]} {
        set seen $reach($sink)
      } else {
        continue
      }
      if {$seen eq "" || $seen eq $found} continue
      if {$found eq ""} {
        set found $seen
        continue
      }
      set found shared
      break
    }
    set reach($top) $found
    set stack [lreplace $stack end end]
  }
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
set csv [open $::env(DICE_UNITS_CSV) w]
puts $csv "unit,x0,y0,x1,y1"
set counts [dict create register 0 logic 0 clock 0 macro 0 spare 0 unplaced 0 unreached 0]
foreach id $ids {
  set inst $handle($id)
  if {![$inst isPlaced]} {
    dict incr counts unplaced
    continue
  }
  if {$kind($id) eq "macro"} {
    set cell_unit macro
    dict incr counts macro
  } elseif {$kind($id) eq "spare"} {
    set cell_unit spare
    dict incr counts spare
  } elseif {$kind($id) eq "register"} {
    set cell_unit $unit($id)
    dict incr counts register
  } elseif {[info exists unit($id)]} {
    set cell_unit clock
    dict incr counts clock
  } else {
    # Logic that reaches no register drives only ports, macros or nothing.
    set cell_unit $reach($id)
    if {$cell_unit eq ""} {
      set cell_unit top
      dict incr counts unreached
    }
    dict incr counts logic
  }
  set box [$inst getBBox]
  puts $csv [format "%s,%.3f,%.3f,%.3f,%.3f" $cell_unit \
               [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
               [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}
close $csv

puts [format "UNIT_MAP %d registers, %d logic (%d reach no register), %d clock, %d macros, %d spares; %d unplaced and %d physical cells left out" \
        [dict get $counts register] [dict get $counts logic] [dict get $counts unreached] \
        [dict get $counts clock] [dict get $counts macro] [dict get $counts spare] [dict get $counts unplaced] $skipped]
puts "UNIT_MAP wrote $::env(DICE_UNITS_CSV)"
