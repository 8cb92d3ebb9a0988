# ============================================================================
# place_check.tcl
# Legal placement, legal macros and connected supplies
# ============================================================================
# Usage: openroad -exit -no_init flow/place_check.tcl  (DICE_ODB names the
# database). Exits with status 1 on any fault.

read_db $::env(DICE_ODB)
set block  [ord::get_db_block]
set faults 0

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  puts "PLACE_CHECK illegal placement: $message"
  incr faults
}

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, apart
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  puts "PLACE_CHECK expected 10 macros, found [llength $macros]"
  incr faults
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "PLACE_CHECK macro [$inst getName] is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "PLACE_CHECK macro [$inst getName] lies outside the core"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "PLACE_CHECK macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies: every power and ground pin on a supply net
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      if {$open_supply < 10} {
        puts "PLACE_CHECK unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supply
    } elseif {[$net getSigType] ne $type} {
      puts "PLACE_CHECK supply pin [$inst getName]/[[$iterm getMTerm] getName] on net [$net getName]"
      incr faults
    }
  }
}
incr faults $open_supply

if {$faults > 0} {
  puts "PLACE_CHECK FAIL $faults faults"
  exit 1
}
puts "PLACE_CHECK PASS [llength $macros] macros, [llength [$block getInsts]] instances"
