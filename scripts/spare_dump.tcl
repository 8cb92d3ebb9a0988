# ============================================================================
# spare_dump.tcl
# Cells, edges and spare pins of a layout
# ============================================================================
# Sourced by check_spares.tcl with block and work set.

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc csv_line {values} {
  set fields {}
  foreach value $values {
    if {[regexp {[,"]} $value]} {
      set value "\"[string map {\" \"\"} $value]\""
    }
    lappend fields $value
  }
  return [join $fields ,]
}

proc is_spare {inst} {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Cells and their loads, as the plan reads them
# ----------------------------------------------------------------------------
set cells [open $work/cells.csv w]
puts $cells "name,kind,unit,x,y"
set edges [open $work/edges.csv w]
puts $edges "driver,load"
set spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    lappend spares $inst
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE" || [regexp {fill|tap|antenna|decap|tie} [$master getName]]} continue

  set name [plain [$inst getName]]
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
      if {[$sink isInputSignal] && ![is_spare [$sink getInst]]} {
        puts $edges "$name,[plain [[$sink getInst] getName]]"
      }
    }
  }
  set box [$inst getBBox]
  puts $cells [format "%s,%s,%s,%.3f,%.3f" $name $kind $unit \
                 [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $cells
close $edges

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# Walks from a net to the input port that feeds it. Buffers and inverters
# pass their single input, clock gates their CLK pin. Anything else (a
# register, a mux) ends the walk with no root, which the judge reports.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [plain [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[regexp {gcp} [[$driver getMaster] getName]]} {
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin eq "NULL"} { return "" }
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port:[plain [$bterm getName]]" }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Spare instances, one line for each signal pin
# ----------------------------------------------------------------------------
# Nets of the flops' scan and clock pins are no spare nets, so only their
# names and roots go out, not their loads.
set rows [open $work/spares.csv w]
puts $rows [csv_line {name master x y orientation status dont_touch x_centre y_centre pin direction net driver clock}]
set spare_nets {}
foreach inst $spares {
  set name   [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set x_centre [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set y_centre [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set flop [regexp {^sg13g2_s?df} $master]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
    set clock ""
    if {$pin eq "CLK" && $net ne "NULL"} { set clock [clock_root $net] }
    puts $rows [csv_line [list $name $master $x $y [$inst getOrient] [$inst getPlacementStatus] \
                            [$inst isDoNotTouch] $x_centre $y_centre $pin [$iterm getIoType] \
                            $net_name [net_driver $net] $clock]]
    if {$net ne "NULL" && !($flop && $pin in {CLK SCD SCE Q})} {
      dict set spare_nets $net_name $net
    }
  }
}
close $rows

# ----------------------------------------------------------------------------
# Loads of the spare nets
# ----------------------------------------------------------------------------
set nets [open $work/spare_nets.csv w]
puts $nets [csv_line {net driver inputs diodes others other_example}]
dict for {net_name net} $spare_nets {
  set inputs 0
  set diodes 0
  set others 0
  set example ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_spare $inst]} {
      incr others
      if {$example eq ""} { set example "[plain [$inst getName]]/[[$iterm getMTerm] getName]" }
    } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      incr diodes
    } else {
      incr inputs
    }
  }
  foreach bterm [$net getBTerms] {
    incr others
    if {$example eq ""} { set example "port:[plain [$bterm getName]]" }
  }
  puts $nets [csv_line [list $net_name [net_driver $net] $inputs $diodes $others $example]]
}
close $nets
