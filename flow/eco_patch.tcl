# ============================================================================
# eco_patch.tcl
# Logic patch of a routed database from a new netlist
# ============================================================================

# The new netlist is read into a database of its own. Each changed or new
# register's fan-in cone is copied into the layout, gate by gate, until the
# copy meets a register, port or macro of the same name, or a net of the
# ECO's reuse list. Nets are never matched by function alone: random
# patterns miss rare carries, and a reused net that only agreed on them
# fails the equivalence check. Simulation signatures over the common
# registers and ports check the patch afterwards. Whatever stops driving a
# load is swept.

set ::eco_patterns 4096
set ::eco_ones [expr {(1 << $::eco_patterns) - 1}]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Synthesis appends the flop's kind ($_DFF_P_, $_SDFFE_PN0P_) to a register's
# name, and the kind follows the register's enable and reset.
proc eco_key {name} {
  regsub -all {\\} $name "" plain
  regsub {\$_[A-Z0-9_]*_$} $plain "" plain
  return $plain
}

# Registers that the new netlist numbers differently (a widened packed
# array) are mapped to their layout names by eco_rename, if the ECO's
# register list defines it. It returns "" for a register that is new.
proc eco_rename_key {key} {
  if {[info procs ::eco_rename] eq ""} { return $key }
  set mapped [::eco_rename $key]
  if {$mapped eq ""} { return "new:$key" }
  return $mapped
}

# Synthesis may keep a register array as words of several entries, named
# ARRAY[word][bit], and the number of entries to a word can differ from one
# synthesis to the next (release 1.0's CORDIC stage array), so that equal
# names can stand for different flops. Such names are taken to the layout's word width through
# the bit's place in the whole array. The widths are the highest bit number
# of each database plus one (eco_word_widths).
proc eco_word_widths {side names} {
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $name -> array word bit]} continue
    set key $side,$array
    if {![info exists ::eco_word_width($key)] || $bit >= $::eco_word_width($key)} {
      set ::eco_word_width($key) [expr {$bit + 1}]
    }
  }
}

proc eco_word_key {key} {
  if {![regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> array word bit]} { return $key }
  if {![info exists ::eco_word_width(netlist,$array)] || ![info exists ::eco_word_width(layout,$array)]} {
    return $key
  }
  set from $::eco_word_width(netlist,$array)
  set to $::eco_word_width(layout,$array)
  if {$from == $to || ([expr {max($from, $to) % min($from, $to)}])} { return $key }
  set flat [expr {$word * $from + $bit}]
  return "$array\[[expr {$flat / $to}]\]\[[expr {$flat % $to}]\]"
}

proc eco_layout_key {key} {
  if {[info exists ::eco_aliases] && [dict exists $::eco_aliases $key]} { return [dict get $::eco_aliases $key] }
  set mapped [eco_rename_key $key]
  if {[string match new:* $mapped]} { return $mapped }
  return [eco_word_key $mapped]
}

# Flops, latches and clock gates. The hold delay cells (dlygate) are not.
proc eco_is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]]
}

proc eco_is_boundary {inst} {
  return [expr {[[$inst getMaster] isBlock] || [eco_is_register $inst]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The level of a net that a tie cell drives, or "" for any other net.
proc eco_tie {net} {
  set driver [eco_driver $net]
  if {$driver eq ""} { return "" }
  switch -glob [[[$driver getInst] getMaster] getName] {
    sg13g2_tiehi* { return 1 }
    sg13g2_tielo* { return 0 }
  }
  return ""
}

# The function a boundary net stands for: a register or macro output, or an
# input port, named as both databases name it.
proc eco_source_key {net {side layout}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
  }
  set iterm [eco_driver $net]
  if {$iterm eq ""} { return "" }
  set inst [$iterm getInst]
  if {[eco_is_boundary $inst]} {
    set key [eco_key [$inst getName]]
    if {$side eq "netlist"} {
      set key [eco_layout_key $key]
    } elseif {[info exists ::eco_new_keys] && [dict exists $::eco_new_keys [$inst getName]]} {
      # A new flop of the layout keeps its temporary name until the check
      # has passed, so it is known by the key that it was created under.
      set key [dict get $::eco_new_keys [$inst getName]]
    }
    return "inst:$key/[[$iterm getMTerm] getName]"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Liberty functions become Tcl expressions over bit-parallel patterns. The
# kit writes every mixed expression with full parentheses, so the operator
# precedence of Tcl, which differs from Liberty's, never decides.
proc eco_function {master pin} {
  set key $master/$pin
  if {[info exists ::eco_functions($key)]} { return $::eco_functions($key) }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} { utl::error FLW 951 "No Liberty cell $master" }
  set port [$cell find_liberty_port $pin]
  set text [$port function]
  if {$text eq ""} { utl::error FLW 952 "$master/$pin has no function" }
  set script ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!*+^()]|\S} $text] {
    switch -- $token {
      "!" { append script "~" }
      "*" { append script "&" }
      "+" { append script "|" }
      "^" - "(" - ")" { append script $token }
      "0" { append script "0" }
      "1" { append script {$::eco_ones} }
      default {
        if {![regexp {^[A-Za-z_]} $token]} { utl::error FLW 953 "$master/$pin: cannot read $text" }
        append script "\$in($token)"
      }
    }
  }
  set ::eco_functions($key) "(${script}) & \$::eco_ones"
  return $::eco_functions($key)
}

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# A quarter of the patterns are uniform. In the rest every bus is cut into
# segments of 16, 32 or 64 bits, one width a pattern, and each segment takes
# a word shared by the pattern, its complement or negation, a one-bit change
# of either, zero or all ones. Operands packed in one bus (a pair of lane
# sums) then meet as x and ~x, so that sums see carries through every bit.
proc eco_random_word {bits} {
  set word 0
  for {set taken 0} {$taken < $bits} {incr taken 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & ((1 << $bits) - 1)}]
}

proc eco_bus_value {pattern bus width} {
  set seed $::eco_seed
  if {![info exists ::eco_bus_words($seed,$bus)]} {
    set words {}
    for {set p 0} {$p < $::eco_patterns} {incr p} {
      if {$p < $::eco_patterns / 4} {
        lappend words [eco_random_word $width]
        continue
      }
      set segment $::eco_segments($seed,$p)
      set mask [expr {(1 << $segment) - 1}]
      set shared [expr {$::eco_shared_words($seed,$p) & $mask}]
      set word 0
      for {set low 0} {$low < $width} {incr low $segment} {
        set flip [expr {1 << int(rand() * $segment)}]
        switch [expr {int(rand() * 8)}] {
          0 { set part [eco_random_word $segment] }
          1 { set part $shared }
          2 { set part [expr {~$shared & $mask}] }
          3 { set part [expr {$shared ^ $flip}] }
          4 { set part [expr {(~$shared & $mask) ^ $flip}] }
          5 { set part [expr {(-$shared) & $mask}] }
          6 { set part 0 }
          7 { set part $mask }
        }
        set word [expr {$word | ($part << $low)}]
      }
      lappend words $word
    }
    set ::eco_bus_words($seed,$bus) $words
  }
  return [lindex $::eco_bus_words($seed,$bus) $pattern]
}

proc eco_source_signature {key} {
  set seed $::eco_seed
  if {[info exists ::eco_source_signatures($seed,$key)]} { return $::eco_source_signatures($seed,$key) }
  if {[regexp {^(.*)\[(\d+)\]$} $key -> bus bit]} {
    set width 1024
  } else {
    set bus $key
    set bit 0
    set width 1
  }
  set signature 0
  for {set p 0} {$p < $::eco_patterns} {incr p} {
    set signature [expr {$signature | ((([eco_bus_value $p $bus $width] >> $bit) & 1) << $p)}]
  }
  set ::eco_source_signatures($seed,$key) $signature
  return $signature
}

# Each seed has patterns and signature caches of its own.
proc eco_seed_patterns {seed} {
  set ::eco_seed $seed
  if {[info exists ::eco_segments($seed,0)]} return
  expr {srand($seed)}
  for {set p 0} {$p < $::eco_patterns} {incr p} {
    set ::eco_shared_words($seed,$p) [eco_random_word 64]
    set ::eco_segments($seed,$p) [lindex {16 32 64} [expr {int(rand() * 3)}]]
  }
}

# Signature of a net, through combinational cells back to boundary nets.
# Results are kept in the array named by cache, one for each database.
proc eco_signature {net cache} {
  upvar #0 $cache known
  set name [$net getName]
  if {[info exists known($name)]} { return $known($name) }
  set key [eco_source_key $net [expr {[string match ::eco_netlist_* $cache] ? "netlist" : "layout"}]]
  if {$key ne ""} {
    set known($name) [eco_source_signature $key]
    return $known($name)
  }
  set driver [eco_driver $net]
  if {$driver eq ""} { utl::error FLW 954 "Net $name has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set script [eco_function $master [[$driver getMTerm] getName]]
  array set in {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} { utl::error FLW 955 "[$inst getName] has an open input" }
    set in([[$iterm getMTerm] getName]) [eco_signature $input $cache]
  }
  set known($name) [expr $script]
  return $known($name)
}

# ----------------------------------------------------------------------------
# Reuse list
# ----------------------------------------------------------------------------
# Pairs of a net of the new netlist and a register pin of the layout whose
# net holds the same function (eco_reuse in the ECO's register list). Pins
# are read before the copy reconnects them, and every pair is checked by
# simulation, so that a wrong entry stops the patch.
proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc eco_read_reuse {pairs netlist} {
  set ::eco_reuse {}
  foreach {name pin} $pairs {
    set net [eco_find_net $netlist $name]
    if {$net eq "NULL"} { utl::error FLW 958 "Reused net $name is not in the new netlist" }
    if {![regexp {^(.*)/([^/]*)$} $pin -> register pin_name]
        || ![dict exists $::eco_layout_registers $register]} {
      utl::error FLW 958 "Reused pin $pin is not in the layout"
    }
    set layout_net [[[dict get $::eco_layout_registers $register] findITerm $pin_name] getNet]
    if {$layout_net eq "NULL"} { utl::error FLW 958 "Reused pin $pin is open" }
    if {[eco_signature $net ::eco_netlist_signatures] != [eco_signature $layout_net ::eco_layout_signatures]} {
      utl::error FLW 959 "$pin of the layout differs from $name of the new netlist"
    }
    dict set ::eco_reuse [$net getName] $layout_net
  }
  return [dict size $::eco_reuse]
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
proc eco_new_name {kind} {
  incr ::eco_serial
  return "$::eco_prefix${kind}_$::eco_serial"
}

# Layout net for a boundary key of the new netlist.
proc eco_layout_source {key} {
  set block [ord::get_db_block]
  if {[regexp {^port:(.*)$} $key -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 956 "No port $port in the layout" }
    set net [$bterm getNet]
    # An input port that feeds a single buffer is read after it, so that the
    # port keeps its one load.
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} { set net [[$buffer findITerm X] getNet] }
    }
    return $net
  }
  regexp {^inst:(.*)/([^/]*)$} $key -> name pin
  if {![dict exists $::eco_layout_registers $name]} {
    utl::error FLW 957 "Register or macro $name of the new netlist is not in the layout"
  }
  set inst [dict get $::eco_layout_registers $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [eco_new_name net]]
    [$inst findITerm $pin] connect $net
    return $net
  }
  return [$iterm getNet]
}

# A layout cell of the same function (the master without its drive
# strength) whose input pins are on the given layout nets, pin by pin, and
# its output net; "" if there is none. Such a cell gives the same output
# exactly, so that no function is guessed.
proc eco_twin {master output_pin inputs} {
  if {![dict size $inputs]} { return "" }
  regsub {_\d+$} $master "" family
  set first [lindex [dict values $inputs] 0]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    regsub {_\d+$} [[$inst getMaster] getName] "" other
    if {$other ne $family} continue
    set same 1
    set count 0
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      incr count
      set name [[$pin getMTerm] getName]
      if {![dict exists $inputs $name] || [$pin getNet] ne [dict get $inputs $name]} {
        set same 0
        break
      }
    }
    if {!$same || $count != [dict size $inputs]} continue
    set out [$inst findITerm $output_pin]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [$out getNet] }
  }
  return ""
}

# Layout net that carries the function of a net of the new netlist. A
# buffer that synthesis added (named _N_) passes its input on, since the
# netlist's buffering was made for its own placement; a buffer of the RTL
# stays, and a gate that the layout already has on
# the same nets is shared (eco_twin); any other gate is copied.
set ::eco_passed 0
set ::eco_shared 0
proc eco_copy_net {net} {
  set name [$net getName]
  if {[dict exists $::eco_copied $name]} { return [dict get $::eco_copied $name] }
  set block [ord::get_db_block]
  set key [eco_source_key $net netlist]
  if {$key ne ""} {
    set result [eco_layout_source $key]
  } elseif {[dict exists $::eco_reuse $name]} {
    set result [dict get $::eco_reuse $name]
    incr ::eco_reused
  } else {
    set driver [eco_driver $net]
    set original [$driver getInst]
    set master [[$original getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master] && [regexp {^_\d+_$} [$original getName]]} {
      set result [eco_copy_net [[$original findITerm A] getNet]]
      incr ::eco_passed
    } else {
      set inputs {}
      foreach iterm [$original getITerms] {
        if {![$iterm isInputSignal]} continue
        dict set inputs [[$iterm getMTerm] getName] [eco_copy_net [$iterm getNet]]
      }
      set output_pin [[$driver getMTerm] getName]
      set result [eco_twin $master $output_pin $inputs]
      if {$result ne ""} {
        incr ::eco_shared
      } else {
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_new_name cell]]
        lappend ::eco_added $copy
        set result [odb::dbNet_create $block [eco_new_name net]]
        [$copy findITerm $output_pin] connect $result
        dict for {pin layout_net} $inputs { [$copy findITerm $pin] connect $layout_net }
      }
    }
  }
  dict set ::eco_copied $name $result
  return $result
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# A cell whose outputs drive nothing is removed, with the antenna diodes on
# its nets, and the nets that fed it are looked at again. Registers and
# macros stay.
proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc eco_sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [eco_loads $net]} continue
    set driver [eco_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[eco_is_boundary $inst]} continue
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]]} { set dead 0 }
      }
      if {!$dead} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}
