# ============================================================================
# scan_chains.tcl
# Scan chains stitched by placement
# ============================================================================

# Chain 0 holds the ctl_clk flops, chains 1 to 7 the core_clk flops in equal
# lengths. A flop whose output feeds only the data input of the next flop of
# its clock (a synchronizer stage, a delay line) is kept right ahead of it,
# so that a chain never ends on a synchronizer's first stage and the scan
# path reuses the functional net.

source $::env(DICE_ROOT)/flow/spares.tcl

set block [ord::get_db_block]
set core_chains 7
set unit_limit  8

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set domain {}
foreach clock {core_clk ctl_clk} {
  set all    [all_registers -clock $clock -cells]
  set rising [all_registers -rise_clock $clock -cells]
  if {[llength $all] != [llength $rising]} {
    utl::error FLW 931 "$clock clocks [expr {[llength $all] - [llength $rising]}] flops on its falling edge"
  }
  foreach cell $all {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    utl::error FLW 932 "[$inst getName] is no scan flop of core_clk or ctl_clk"
  }
}

# ----------------------------------------------------------------------------
# Units: runs of flops that feed only the next one
# ----------------------------------------------------------------------------
proc sole_successor {inst} {
  upvar domain domain
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain [$next getName]]} { return "" }
  if {[dict get $domain [$next getName]] ne [dict get $domain [$inst getName]]} { return "" }
  return [$next getName]
}

set successor {}
set has_predecessor {}
dict for {name clock} $domain {
  set next [sole_successor [$block findInst $name]]
  if {$next ne ""} {
    dict set successor $name $next
    dict set has_predecessor $next 1
  }
}

# Runs longer than unit_limit are cut after whole multiples of it, never
# after their first flop.
set units {core_clk {} ctl_clk {}}
dict for {name clock} $domain {
  if {[dict exists $has_predecessor $name]} continue
  set run [list $name]
  while {[dict exists $successor [lindex $run end]]} {
    lappend run [dict get $successor [lindex $run end]]
  }
  for {set i 0} {$i < [llength $run]} {incr i $unit_limit} {
    dict lappend units $clock [lrange $run $i [expr {$i + $unit_limit - 1}]]
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
proc unit_x {unit} {
  return [[[ord::get_db_block] findInst [lindex $unit 0]] getLocation]
}

# Down the west half of a strip and back up its east half, so that a chain
# starts and ends on the north side, near the scan pins.
proc serpentine {units} {
  set located {}
  foreach unit $units {
    lassign [[[ord::get_db_block] findInst [lindex $unit 0]] getLocation] x y
    lappend located [list $x $y $unit]
  }
  set located [lsort -integer -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 1 [lrange $located $half end]]
  set order {}
  foreach item [concat $down $up] { lappend order [lindex $item 2] }
  return $order
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}

set chains [list [serpentine [dict get $units ctl_clk]]]

# Core flops: strips of equal flop count from west to east.
set located {}
foreach unit [dict get $units core_clk] {
  lappend located [list [lindex [unit_x $unit] 0] $unit]
}
set located [lsort -integer -index 0 $located]
set total   [flop_count [dict get $units core_clk]]
set strip   {}
set taken   0
set chain   1
foreach item $located {
  lappend strip [lindex $item 1]
  incr taken [llength [lindex $item 1]]
  if {$chain < $core_chains && $taken >= round(double($total) * $chain / $core_chains)} {
    lappend chains [serpentine $strip]
    set strip {}
    incr chain
  }
}
lappend chains [serpentine $strip]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 933 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each scan input gets a buffer halfway between its pin and the chain's
# first flop, since the ports were buffered before the chains existed. With
# the buffer at the pin, the wire on to a distant first flop broke the
# antenna ratio (317 against 200).
proc scan_in_buffer {index first} {
  set block  [ord::get_db_block]
  set name   "scan_in\[$index\]"
  set core   [$block getCoreArea]
  set pin    [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set pin_x  [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set pin_y  [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
  lassign [[$block findInst $first] getLocation] flop_x flop_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  set net    [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect [port_net $name]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {($pin_x + $flop_x) / 2}] [expr {($pin_y + $flop_y) / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

set scan_enable [port_net scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

for {set index 0} {$index < [llength $chains]} {incr index} {
  set flops [concat {*}[lindex $chains $index]]
  set previous [scan_in_buffer $index [lindex $flops 0]]
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }

  # The tie that held scan_out in the RTL gives way to a buffer from the last
  # flop, which keeps the port's load off the functional net.
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 934 "scan_out\[$index\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[$block findInst [lindex $flops end]] getLocation]
  $buffer setPlacementStatus PLACED

  set last [$block findInst [lindex $flops end]]
  if {[sole_successor $last] ne ""} {
    utl::error FLW 935 "Chain $index ends on [$last getName], which feeds only [sole_successor $last]"
  }
  puts [format "Scan chain %d: %s, %d flops, %s to %s" $index \
          [dict get $domain [lindex $flops 0]] [llength $flops] [lindex $flops 0] [lindex $flops end]]
}

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] eq "NULL"} {
    utl::error FLW 936 "[$inst getName] is on no chain"
  }
}

# Clusters for the cells that the scan-in buffers and the chains leave out of
# reach, then the spares are held and reported (flow/spares.tcl)
spare_top_up top_up
spare_finish
