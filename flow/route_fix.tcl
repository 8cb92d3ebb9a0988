# ============================================================================
# route_fix.tcl
# Last load and setup misses of the routed layout, fixed on its database
# ============================================================================

# What the repair after routing leaves is mended here, on extracted
# parasitics at sign-off's capacitance, with every other cell in place:
#
# - A driver over its pin's load limit takes the next size of its cell.
#   The coefficient capture registers drive routes round the macro columns
#   that came out longer than the Steiner estimate on which the flow's load
#   repair judges them (run 06: 356.5 fF on a 300 fF flop output).
# - On each path that misses setup, a buffer that drives a single input pin
#   over a short wire is taken out: its delay is more than the load that its
#   driver takes on (run 06: a buf_1 of 0.174 ns driving 3 fF, and a buf_2
#   of 0.151 ns driving 6 fF, on the one failing CORDIC path).
# - The truncation stage R + 8 (u_project.cordic_i and cordic_q), where ECO A
#   patches the layout, must hold 2 ns of setup slack at the slow corner
#   (specification, ECO provisions). Its flops take 2 ns more setup
#   uncertainty while their paths are mended: a buffer at the driver of each
#   slow net on them, then sizing and pin swaps (run 06: 1.199 ns at
#   cordic_i[16], whose last gate, an xnor2_1, drove 80 fF of wire at
#   1.04 ns slew). The resizer's own buffering stopped on the routed layout
#   (RSZ-0074: no complete global route for the nets it would split).
#
# Only the nets whose pins changed are routed again. The stage reads and
# writes the filled database of the route stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DICE_ROOT)/flow/slack.tcl

set work $::env(DICE_FIX_WORK)
file mkdir $work
read_db $::env(DICE_FIX_IN)
remove_fillers
set start_masters {}
foreach inst [[ord::get_db_block] getInsts] { dict set start_masters [$inst getName] [[$inst getMaster] getName] }
source $::env(DICE_ROOT)/flow/setrc.tcl
set ::clock_tree_built 1
read_sdc $::env(DICE_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extraction at both corners, in a process of its own (flow/extract.tcl)
# ----------------------------------------------------------------------------
proc load_extraction {name} {
  set ::env(DICE_EXTRACT_ODB)  $::env(DICE_FIX_WORK)/$name.odb
  set ::env(DICE_EXTRACT_SPEF) $::env(DICE_FIX_WORK)/$name.spef
  write_db $::env(DICE_EXTRACT_ODB)
  exec openroad -exit -no_init $::env(DICE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $::env(DICE_FIX_WORK)/${name}_$corner.spef }
}

# A net's pins, their cells' places and masters: a net whose signature
# changes loses its wires, so that the router takes it again.
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Pins over a limit in a report_check_types table: "pin limit value slack
# (VIOLATED)" rows. Any other row stops the stage.
proc violating_pins {option} {
  set file $::env(DICE_FIX_WORK)/check[string map {- _} $option].rpt
  report_check_types $option -violators > $file
  set chan [open $file]
  set text [read $chan]
  close $chan
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|max slew|max fanout|Pin\s+Limit|-+)} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 990 "Unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Pins over a limit with their worst value, as pin value pairs
proc violating_pin_values {option} {
  set file $::env(DICE_FIX_WORK)/check[string map {- _} $option]_values.rpt
  report_check_types $option -violators > $file
  set chan [open $file]
  set text [read $chan]
  close $chan
  set values {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|max slew|max fanout|Pin\s+Limit|-+)} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin value]} {
      utl::error FLW 990 "Unparsed line in $file: $line"
    }
    if {![dict exists $values $pin] || [dict get $values $pin] < $value} { dict set values $pin $value }
  }
  return $values
}

# Database instance of a timing cell
proc db_inst {cell} {
  set name [get_full_name $cell]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 994 "No instance $name in the database" }
  return $inst
}

proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The next larger size of a cell that the kit has and the flow may use
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set cells [get_lib_cells -quiet */${family}_$bigger]
    if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} { return ${family}_$bigger }
  }
  return ""
}

load_extraction route_fix_before
puts "Routed, before the fix\n[corner_slack]"

set before [net_signatures]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Load: the driver takes the next size
# ----------------------------------------------------------------------------
# Loads are read against five sixths of each output's limit, as slews are
# below. An ECO reroutes nets that it does not change: in run 22 ECO B's
# routing took u_fetch.coef_word[295] from 277.9 fF on the base to 302.8 fF
# against 300 fF. Every standard-cell output limit of the kit is 300 fF or
# more, so the design-wide bar below finds every candidate, and each is then
# judged against its own cell's limit from the slow Liberty.
proc load_limits {} {
  set limits {}
  foreach file $::env(SLOW_LIB_FILES) {
    set chan [open $file]
    set cell ""
    while {[gets $chan line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
      if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set value [expr {$value * 1000.0}]
        if {![dict exists $limits $cell] || [dict get $limits $cell] < $value} { dict set limits $cell $value }
      }
    }
    close $chan
  }
  return $limits
}
set limits [load_limits]
if {![dict exists $limits sg13g2_sdfrbpq_1]} { utl::error FLW 997 "No load limits read from SLOW_LIB_FILES" }
set_cmd_units -capacitance fF

# Drivers above five sixths of their limit take the next size, or are only
# counted when apply is 0
proc size_heavy_drivers {{apply 1}} {
  global limits
  set_max_capacitance 250 [current_design]
  set resized 0
  foreach {pin_name load} [violating_pin_values -max_capacitance] {
    # Ports meet the bar through their nets; the report of what is left
    # judges them at their own limits.
    if {[llength [get_ports -quiet $pin_name]]} continue
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      utl::error FLW 991 "Load limit missed at $pin_name, which is no output"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $limits $master]} { utl::error FLW 998 "No load limit for $master in SLOW_LIB_FILES" }
    set limit [dict get $limits $master]
    if {$load <= $limit * 5.0 / 6.0} continue
    set bigger [next_size $master]
    if {$bigger eq ""} {
      if {$load <= $limit} {
        puts [format "Load: %s %.1f fF of %.0f fF, no larger size of %s" $pin_name $load $limit $master]
        continue
      }
      utl::error FLW 992 "No larger size of $master for [get_full_name $cell]"
    }
    incr resized
    if {!$apply} continue
    replace_cell $cell $bigger
    puts [format "Load: %s %s -> %s (%s, %.1f fF of %.0f fF)" [get_full_name $cell] $master $bigger $pin_name \
            $load $limit]
  }
  # Back to the kit's limits: the design-wide bar is lifted above every one
  set_max_capacitance 100000 [current_design]
  return $resized
}
set resized [size_heavy_drivers]
puts "Drivers sized up for load: $resized"

# A macro output cannot take a larger size. One whose net is above five
# sixths of the macro's limit gets a buf_8 at the pin that drives the net's
# loads: in run 25 u_cls.u_macro/B_DOUT[6] drove 56 fF of wire to a repair
# buffer 167 um away and read 64.59 fF against the SRAM's 64 fF at sign-off.
proc net_load_ff {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  sta::with_output_to_variable text [list report_net -digits 4 $net_name]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    utl::error FLW 989 "No total capacitance in report_net of $net_name"
  }
  if {$high eq ""} { set high $low }
  return [expr {max($low, $high)}]
}
proc buffer_heavy_macro_outputs {prefix} {
  global limits
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} { utl::error FLW 988 "No load limit for the macro $master in SLOW_LIB_FILES" }
    set limit [dict get $limits $master]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set load [net_load_ff $iterm]
      if {$load <= $limit * 5.0 / 6.0} continue
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"] }
      }
      if {![llength $loads]} continue
      set box [$iterm getBBox]
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      puts [format "Load: buf_8 at the macro pin %s/%s (%.1f fF of %.0f fF)" [$inst getName] [[$iterm getMTerm] getName] $load $limit]
      incr count
    }
  }
  return $count
}
puts "Macro outputs buffered for load: [buffer_heavy_macro_outputs fix_load_macro]"

# ----------------------------------------------------------------------------
# Slew: the driver of a slow net takes the next size, or a buffer
# ----------------------------------------------------------------------------
# The route stage's last round reroutes nets after its last repair of slew:
# in run 14 one ctl_clk net (an o21ai_1 driving a mux 280 um away, routed
# round the register block) reached 3.218 ns against the slow corner's
# limit of 2.507 ns, and 8 pins missed. The driver of each pin over its
# limit takes the next size that the kit has; a cell without one (o21ai_1)
# gets a buf_4 beside it that drives the net's loads.
#
# The pins are read against 2.1 ns in place of the kit's 2.507 ns, a sixth
# in hand: in run 15 the fix stage's own rerouting took a pin that it had
# not judged from under the limit to 2.539 ns. The tighter limit holds in
# this session only (the database keeps no constraint).
set slew_fixed 0
set slew_buffers 0
set seen_drivers {}
set resized {}
set dbu [$block getDbUnitsPerMicron]
set_max_transition 2.1 [current_design]
set slow_pins [violating_pins -max_slew]
set macro_buffers 0
foreach pin_name $slow_pins {
  set pin [get_pins $pin_name]

  # A macro input takes a buf_4 at the pin, and its driver is left as it
  # is. A larger driver alone is judged on the old wire, and its net is
  # routed again once the cell has moved: in run 22 wire11265, sized to
  # buf_16, left u_coef2.u_macro/A_DIN[24] at 0.390 ns against the macro's
  # 0.38 ns at the fast corner after that new route.
  set inst [db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    if {[get_property $pin direction] ne "input"} {
      utl::error FLW 999 "Slew limit missed at the macro output $pin_name"
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name fix_slew_macro_$macro_buffers -net_name fix_slew_macro_net_$macro_buffers
    puts "Slew: buf_4 at the macro pin $pin_name"
    incr macro_buffers
    continue
  }

  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} { utl::error FLW 996 "No single cell driver for the slow pin $pin_name" }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $seen_drivers $name]} continue
  dict set seen_drivers $name 1
  set master [get_property $cell ref_name]
  set bigger [next_size $master]
  if {$bigger ne ""} {
    replace_cell $cell $bigger
    puts "Slew: $name $master -> $bigger ([get_full_name $driver])"
    dict set resized $name 1
    incr slew_fixed
  } else {
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [[db_inst $cell] getLocation] x y
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fix_slew_$slew_buffers -net_name fix_slew_net_$slew_buffers
    puts "Slew: buf_4 behind $name ($master has no larger size), [llength $loads] loads"
    incr slew_buffers
  }
}

# A pin still over its limit once its driver has taken a larger size sits
# at the end of a wire whose resistance sets the edge, so a buf_4 at the
# pin drives it alone. In run 17 the wire buffer wire11266, sized to
# buf_16, left u_coef2.u_macro/A_DIN[27] at 0.406 ns against the macro's
# 0.38 ns at the fast corner. The nets keep their extracted parasitics, so
# the timer judges the new sizes on the routed wires. A net that now ends
# at a buffer of the loop above still carries its old wire in the timer,
# although the buffer stands at the driver, so only the nets of resized
# drivers are taken.
set load_buffers 0
foreach pin_name [violating_pins -max_slew] {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || ![dict exists $resized [get_full_name [get_cells -of_objects $driver]]]} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name fix_slew_load_$load_buffers -net_name fix_slew_load_net_$load_buffers
  puts "Slew: buf_4 at $pin_name, which its driver leaves slow"
  incr load_buffers
}
puts "Drivers sized up for slew: $slew_fixed, slew buffers: $slew_buffers, buffers at macro pins: $macro_buffers,\
      buffers at slow pins: $load_buffers"
# Back to the kit's limit for the report of what is left
set_max_transition 2.507 [current_design]

# ----------------------------------------------------------------------------
# Setup: short single-load buffers out of failing paths
# ----------------------------------------------------------------------------
set taken {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
    if {[get_property $pin is_clock]} continue
    set inst [db_inst $cell]
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    # The load within 40 um of the buffer
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { set load [$iterm getInst] }
    }
    if {[$load isBlock] || [distance_um $inst $load] > 40} continue
    dict set taken [$inst getName] $cell
  }
}
if {[dict size $taken]} {
  remove_buffers {*}[dict values $taken]
}
puts "Buffers taken out of failing paths: [dict size $taken] ([join [dict keys $taken] { }])"

# ----------------------------------------------------------------------------
# ECO room at the truncation stage
# ----------------------------------------------------------------------------
# The site flops are found through the database, since their names hold
# escaped brackets. The extracted values stand for every unchanged net, and
# the estimate for nets that the moves above changed.
set site_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_project\.cordic_[iq]\\?\[} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend site_pins [sta::find_pin "[$inst getName]/CLK"]
  }
}
if {[llength $site_pins] != 36} { utl::error FLW 995 "Found [llength $site_pins] ECO A site flops, expected 36" }
proc site_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set d [sta::find_pin "[get_full_name [get_cells -of_objects $pin]]/D"]
    set worst [expr {min($worst, [get_property $d slack_max])}]
  }
  return $worst
}
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(DICE_FIX_WORK)/route_fix_before_$corner.spef }
puts [format "ECO A site setup slack before: %.3f ns" [site_slack $site_pins]]

# A buf_4 at the driver of each net slower than 0.4 ns on a failing site
# path, for at most 8 loads, then sizing and pin swaps, with the site flops'
# setup uncertainty raised by the 2 ns of room and a margin. The routes then
# cost the site up to 0.1 ns against the estimate (1.948 ns routed after
# 2.042 ns estimated, commit cdfb964), so the margin is 0.1 ns.
proc repair_site {site_pins prefix margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_clock_uncertainty -setup [expr {2.25 + $margin}] $site_pins
  puts [format "ECO A site setup slack with 2 ns more uncertainty and %.2f ns of margin: %.3f ns" \
    $margin [site_slack $site_pins]]
  set site_d {}
  foreach pin $site_pins { lappend site_d [sta::find_pin "[get_full_name [get_cells -of_objects $pin]]/D"] }
  set count 0
  set seen {}
  foreach path [find_timing_paths -to $site_d -path_delay max -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.4} continue
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 8 || ![llength $loads]} continue
      lassign [[db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      puts "Site buffer ${prefix}_$count on $name ([llength $loads] loads)"
      incr count
    }
  }
  puts "Site buffers: $count"
  repair_timing -setup -setup_margin 0.05 -sequence sizeup,swap
  unset_clock_uncertainty -setup $site_pins
  return $count
}
repair_site $site_pins fix_site 0.1

puts [format "ECO A site setup slack after repair (estimate for changed nets): %.3f ns" [site_slack $site_pins]]
puts "After the fixes (estimate for changed nets)\n[corner_slack]"

# ----------------------------------------------------------------------------
# Legalisation with every other cell in place, then routing of changed nets
# ----------------------------------------------------------------------------
# New cells and cells of another size move; every other cell is locked.
set moved_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    dict set moved_names $name 1
  }
}
puts "Cells new or resized: [dict size $moved_names]"
# Cells named in moved are legalized with every other cell locked
proc legalize_moved {moved} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
}
legalize_moved $moved_names

# ----------------------------------------------------------------------------
# Spare clusters for the cells added after global routing
# ----------------------------------------------------------------------------
# The repair after detailed routing and this stage add cells that no pass of
# the spare plan saw: in run 22 the route stage's hold cell hold13045 of
# dice_regs stood 108.3 um from a cluster against 100 um. A last pass of
# flow/spares.tcl adds clusters for such cells and legalizes them with every
# other cell locked. Their tie nets are new, so they are routed below with
# the changed nets.
set ::spare_first_pass 0
source $::env(DICE_ROOT)/flow/spares.tcl
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
spare_top_up top_up_fix
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
if {$added} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  utl::info FLW 1105 "Spare cells placed in the fix stage: $added, placement violations [check_placement -verbose]"
}
spare_finish
source $::env(DICE_ROOT)/flow/connect.tcl
source $::env(DICE_ROOT)/flow/fill_check.tcl

# Nets whose pins changed since before lose their wires and are routed
# again, then antennas are repaired and the fill put back.
proc route_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  global_route -end_incremental -allow_congestion
  puts "Routing $changed changed nets again"
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_fix_drc.rpt -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args
  # A round that kept the fill (the split rounds move no cell) takes it
  # out before the diodes go in; filler_placement after remove_fillers
  # places nothing until a detailed_placement has run, so the placement
  # is legalized with every cell locked before the fill goes back.
  set refill 0
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    if {[fill_count]} {
      remove_fillers
      set refill 1
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/fix_antennas.log
  if {![design_is_routed]} { utl::error FLW 993 "Design has unrouted nets after the fix" }

  if {$refill} { legalize_moved {} }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  fill_check "Fix stage"
}
route_changed $before
load_extraction route_fix_after
set latest route_fix_after
puts "Routed, after the fix\n[corner_slack]"

# ----------------------------------------------------------------------------
# Load rounds on the new routes
# ----------------------------------------------------------------------------
# The stage's own routing moves nets whose pins it did not change: on run
# 22's routed database it took u_fetch.coef_word[84] from 241.5 to 286.7 fF.
# Drivers that the new routes put above five sixths of their limit take the
# next size and their nets are routed again, for at most two rounds.
for {set round 1} {$round <= 2} {incr round} {
  set heavy [size_heavy_drivers 0]
  puts "Load round $round: drivers above five sixths of their limit: $heavy"
  if {!$heavy} break
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  size_heavy_drivers
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { dict set moved [$inst getName] 1 }
  }
  legalize_moved $moved
  route_changed $before
  load_extraction route_fix_after_$round
  set latest route_fix_after_$round
  puts "Routed, after load round $round\n[corner_slack]"
}
puts "Drivers above five sixths of their limit after the load rounds: [size_heavy_drivers 0]"
set heavy_macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set limit [dict get $limits [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[net_load_ff $iterm] > $limit * 5.0 / 6.0} { incr heavy_macro_pins }
  }
}
puts "Macro outputs above five sixths of their limit after the load rounds: $heavy_macro_pins"

# ----------------------------------------------------------------------------
# Site rounds on the new routes
# ----------------------------------------------------------------------------
# The routed site slack can still fall short of the 2 ns that ECO A needs
# (1.948 ns at commit cdfb964, where the start of the worst path, a lane's
# accumulator flop, drove 230 fF at 0.74 ns of slew). The site is mended
# again on the extracted routes, and the changed nets are routed again, for
# at most four rounds (at commit 7605a7a two rounds took the routed slack
# from 1.344 to 1.641 and 1.765 ns, still rising).
for {set round 1} {$round <= 4} {incr round} {
  set routed [site_slack $site_pins]
  puts [format "Site round %d: ECO A site setup slack, routed: %.3f ns" $round $routed]
  if {$routed >= 2.02} break
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(DICE_FIX_WORK)/${latest}_$corner.spef }
  repair_site $site_pins fix_site_round${round} 0.1
  puts [format "Site round %d: estimate for changed nets %.3f ns" $round [site_slack $site_pins]]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set moved $name 1
    }
  }
  legalize_moved $moved
  route_changed $before
  load_extraction route_fix_site_$round
  set latest route_fix_site_$round
  puts "Routed, after site round $round\n[corner_slack]"
}
puts [format "ECO A site setup slack, routed: %.3f ns" [site_slack $site_pins]]
puts "Load violations left: [llength [violating_pins -max_capacitance]]"
puts "Slew violations left: [llength [violating_pins -max_slew]]"

# ----------------------------------------------------------------------------
# Crossing rounds on the new routes
# ----------------------------------------------------------------------------
# The paths from ctl_clk to core_clk get 0.35 ns of room on the routed
# layout, for the ECOs, whose routing moves wires that they do not change:
# while their worst slack at the constraints' 0.50 ns of uncertainty is
# under 0.30 ns, they are sized and their pins swapped with 0.85 ns of
# uncertainty, and the changed nets are routed again, for at most two
# rounds. Their select is decoded from dice_regs' table word and spread
# over the coefficient column by a buffer tree that no earlier repair
# sizes, since the paths meet the constraints until the routes are laid.
proc crossing_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -from [get_clocks ctl_clk] -to [get_clocks core_clk] -path_delay max \
                  -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
for {set round 1} {$round <= 2} {incr round} {
  set routed [crossing_slack]
  puts [format "Crossing round %d: ctl_clk to core_clk setup slack, routed: %.3f ns" $round $routed]
  if {$routed >= 0.30} break
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(DICE_FIX_WORK)/${latest}_$corner.spef }
  set_clock_uncertainty -setup 0.85 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
  repair_timing -setup -setup_margin 0.05 -sequence sizeup,swap
  set_clock_uncertainty -setup 0.50 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
  puts [format "Crossing round %d: estimate for changed nets %.3f ns" $round [crossing_slack]]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set moved $name 1
    }
  }
  legalize_moved $moved
  route_changed $before
  load_extraction route_fix_crossing_$round
  set latest route_fix_crossing_$round
  puts "Routed, after crossing round $round\n[corner_slack]"
}
puts [format "ctl_clk to core_clk setup slack, routed: %.3f ns" [crossing_slack]]

# ----------------------------------------------------------------------------
# Split nets
# ----------------------------------------------------------------------------
# A net that the last extraction reads in pieces is routed again, for at
# most three rounds (flow/split_nets.tcl). From the second round on, the
# pins of a split spare tie net that lie apart from its tie cell move to
# the nearest other tie cell of their cluster, since the router lays the
# same wire again.
source $::env(DICE_ROOT)/flow/split_nets.tcl
for {set round 1} {$round <= 3} {incr round} {
  set split [split_net_names $::env(DICE_FIX_WORK)/$latest.spef]
  puts "Split round $round: nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
  if {![llength $split]} break
  # No cell moves here, so the fill stays: filler_placement after
  # remove_fillers with no legalization between placed no filler.
  set before [net_signatures]
  global_route -start_incremental
  if {$round == 1} {
    split_nets_release $split
  } else {
    split_nets_release [split_nets_retie [split_net_parts $::env(DICE_FIX_WORK)/$latest.spef]]
  }
  route_changed $before
  load_extraction route_fix_split_$round
  set latest route_fix_split_$round
  puts "Routed, after split round $round\n[corner_slack]"
}
set split [split_net_names $::env(DICE_FIX_WORK)/$latest.spef]
puts "Nets that the extraction reads in pieces: [llength $split] ([join $split { }])"
if {[llength $split]} { utl::warn FLW 1136 "Split nets left after the split rounds: [join $split { }]" }
puts [format "ECO A site setup slack, routed: %.3f ns" [site_slack $site_pins]]
fill_check "Fix stage, written"
write_db $::env(DICE_FIX_OUT)
