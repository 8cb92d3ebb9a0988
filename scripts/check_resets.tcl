# ============================================================================
# check_resets.tcl
# Asynchronous clears behind macro and crossing registers
# ============================================================================
# Usage: [DICE_NETLIST=...] [DICE_TOP=...] [DICE_SDC=...] sta -exit -no_init scripts/check_resets.tcl
# A register that loads an SRAM macro input, or whose output the other clock
# domain samples, must have no asynchronously cleared register anywhere in
# its register fan-in: the clear changes that logic between clock edges, so
# the first edge after a reset can load a half-changed value. The fan-in runs
# through data pins and through the enable of any clock gate on the clock.

set started [clock milliseconds]
set root    [file normalize [file dirname [info script]]/..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Registers, by name, among the startpoints of the fan-in of the pins. The
# fan-in stops at register outputs and returns the clock pin (or the output
# pin) of each register; a pin without any startpoint comes back itself.
proc sources {pins} {
  if {![llength $pins]} {
    return {}
  }
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $::pin_owner $name]} {
      dict set found [dict get $::pin_owner $name] 1
    }
  }
  return [dict keys $found]
}

proc rtl_name {register} {
  regsub {\$_[A-Z0-9_]+_$} $register "" register
  regsub {\[[0-9]+\]$} $register "" register
  return $register
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

set status [catch {
  set netlist [setting DICE_NETLIST $root/build/flow/results/1_synth.v]
  set top     [setting DICE_TOP dice]
  set sdc     [setting DICE_SDC $root/constraints/func.sdc]
  foreach file [list $netlist $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "RESETS netlist $netlist, top $top, constraints $sdc"

  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {2P_512x32 2P_512x16 1P_256x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  }
  read_verilog $netlist
  if {![link_design $top]} {
    error "$top did not link"
  }
  read_sdc $sdc

  # --------------------------------------------------------------------------
  # Registers and their pins
  # --------------------------------------------------------------------------
  # all_registers also returns the SRAM macros, which are kept apart: they
  # hold no clear, and the registers that load them are protected below.
  set flops  {}
  set macros {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict set macros $name $cell
    } else {
      dict set flops $name $cell
    }
  }
  if {![dict size $flops]} {
    error "no registers in $top"
  }

  set pin_owner {}
  foreach pin [concat [all_registers -clock_pins] [all_registers -output_pins]] {
    dict set pin_owner [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
  }

  set domain {}
  foreach clock {core_clk ctl_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
      error "no clock $clock in $sdc"
    }
    set cells [all_registers -cells -clock [get_clocks $clock]]
    if {![llength $cells]} {
      error "no register clocked by $clock"
    }
    foreach cell $cells {
      dict set domain [get_full_name $cell] $clock
    }
  }

  # The data pins that all_registers returns hold the clear pins too, which
  # are taken out here. A scan flop's SCD is no data pin while its scan
  # enable holds at 0.
  set async_pins {}
  foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
  }
  set data_pins {}
  set skipped   0
  foreach pin [all_registers -data_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $flops $name] || [dict exists $async_pins [get_full_name $pin]]} continue
    if {[constant $pin]} continue
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
      if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "0"} {
        incr skipped
        continue
      }
    }
    dict lappend data_pins $name $pin
  }

  # Clock gates and the registers they clock
  set gate_enable {}
  set gated       {}
  set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
  foreach gate $gates {
    set name        [get_full_name $gate]
    set gated_clock ""
    foreach pin [get_pins -of_objects $gate] {
      switch [get_property $pin lib_pin_name] {
        GATE {dict set gate_enable $name $pin}
        GCLK {set gated_clock $pin}
      }
    }
    if {$gated_clock eq ""} {
      error "clock gate $name has no GCLK pin"
    }
    foreach cell [get_fanout -from $gated_clock -only_cells -flat] {
      set register [get_full_name $cell]
      if {[dict exists $flops $register]} {
        dict lappend gated $register $name
      }
    }
  }
  puts "RESETS registers [dict size $flops], macros [dict size $macros],\
        clock gates [llength $gates], scan inputs off $skipped"

  # --------------------------------------------------------------------------
  # Asynchronously cleared registers
  # --------------------------------------------------------------------------
  # The synchronizers' own registers make the reset nets and so are cleared
  # by design; they are left out of the check.
  set cleared   {}
  set excluded  {}
  set tie_kinds {}
  set net_kind  {}
  foreach pin [all_registers -async_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $flops $name]} continue
    if {[constant $pin]} {
      set net [get_nets -of_objects $pin]
      set key [get_full_name $net]
      if {![dict exists $net_kind $key]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
          dict set net_kind $key "constant net"
        } elseif {[string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
          dict set net_kind $key "tie cell"
        } else {
          dict set net_kind $key "logic or case analysis"
        }
      }
      dict incr tie_kinds [dict get $net_kind $key]
      continue
    }
    if {[regexp {^u_(core|ctl)_reset[./]} $name]} {
      dict set excluded $name 1
    } else {
      dict set cleared $name [get_property $pin lib_pin_name]
    }
  }
  dict for {kind count} $tie_kinds {
    puts "RESETS clear pins held inactive by $kind: $count"
  }
  foreach name [lsort [dict keys $excluded]] {
    puts "RESETS excluded $name: reset synchronizer register"
  }
  puts "RESETS cleared asynchronously: [dict size $cleared] registers"
  set cleared_names {}
  foreach name [dict keys $cleared] {
    dict incr cleared_names [rtl_name $name]
  }
  foreach name [lsort [dict keys $cleared_names]] {
    puts "RESETS cleared asynchronously: $name ([dict get $cleared_names $name])"
  }

  foreach sync {u_core_reset u_ctl_reset} {
    if {![llength [lsearch -all -regexp [dict keys $excluded] "^${sync}\[./\]"]]} {
      error "no asynchronously cleared register in $sync"
    }
  }

  # A clear net that reaches registers which the search above missed means
  # that the constant test misread the netlist.
  set reset_loads 0
  foreach name [dict keys $excluded] {
    set outputs [get_pins -of_objects [dict get $flops $name] -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end lib_pin_name] in {RESET_B SET_B}} {
        set owner [get_full_name [get_cells -of_objects $end]]
        if {![dict exists $excluded $owner]} {
          incr reset_loads
        }
      }
    }
  }
  if {$reset_loads && ![dict size $cleared]} {
    error "the synchronizers clear $reset_loads pins but no cleared register was found"
  }

  # --------------------------------------------------------------------------
  # Register fan-in
  # --------------------------------------------------------------------------
  set gate_sources {}
  dict for {name pin} $gate_enable {
    dict set gate_sources $name [sources $pin]
  }

  set data_from {}
  set gate_from {}
  dict for {name cell} $flops {
    set pins [expr {[dict exists $data_pins $name] ? [dict get $data_pins $name] : {}}]
    dict set data_from $name [sources $pins]
    set through {}
    if {[dict exists $gated $name]} {
      foreach gate [dict get $gated $name] {
        foreach source [dict get $gate_sources $gate] {
          dict set through $source $gate
        }
      }
    }
    dict set gate_from $name $through
  }

  # --------------------------------------------------------------------------
  # Protected registers
  # --------------------------------------------------------------------------
  # Macro inputs, less the clock pins and the pins held at a constant
  set protected   {}
  set macro_pins  0
  set macro_skips 0
  dict for {macro cell} $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || [constant $pin]} {
        incr macro_skips
        continue
      }
      incr macro_pins
      foreach source [sources $pin] {
        if {[dict exists $flops $source] && ![dict exists $protected $source]} {
          dict set protected $source "loads $macro/[get_property $pin lib_pin_name]"
        }
      }
    }
  }
  set by_macro [dict size $protected]

  # Registers sampled by the other clock, through data pins or a gate enable
  dict for {name cell} $flops {
    if {![dict exists $domain $name]} continue
    set clock [dict get $domain $name]
    foreach source [concat [dict get $data_from $name] [dict keys [dict get $gate_from $name]]] {
      if {![dict exists $flops $source] || ![dict exists $domain $source]} continue
      if {[dict get $domain $source] eq $clock} continue
      if {![dict exists $protected $source]} {
        dict set protected $source "reaches $name ($clock)"
      }
    }
  }
  puts "RESETS macro inputs checked $macro_pins, clock or constant $macro_skips"
  puts "RESETS protected: $by_macro load macros, [expr {[dict size $protected] - $by_macro}]\
        more cross between the clocks"
  if {![dict size $protected]} {
    error "no protected registers found"
  }

  set self_cleared {}
  foreach name [dict keys $protected] {
    if {[dict exists $cleared $name]} {
      lappend self_cleared $name
    }
  }
  if {[llength $self_cleared]} {
    puts "RESETS note: [llength $self_cleared] protected registers are cleared asynchronously\
          themselves; the rule covers only their fan-in"
  }

  # --------------------------------------------------------------------------
  # First level
  # --------------------------------------------------------------------------
  set first      {}
  set gate_first {}
  dict for {name reason} $protected {
    foreach source [dict get $data_from $name] {
      if {[dict exists $cleared $source]} {
        dict set first [list $source $name] untimed
      }
    }
    dict for {source gate} [dict get $gate_from $name] {
      if {[dict exists $cleared $source]} {
        dict set gate_first [list $source $name] $gate
      }
    }
  }

  # One query per cleared register, for its worst path to each protected
  # register that it feeds. A batch query from all of them at once lists too
  # few paths per endpoint and drops startpoints. A pair that the timer does
  # not list is false or unconstrained and is kept as untimed.
  set targets {}
  foreach pair [dict keys $first] {
    lassign $pair source name
    dict lappend targets $source $name
  }
  dict for {source names} $targets {
    set start [get_pins -of_objects [dict get $flops $source] -filter "direction == output"]
    set ends  [concat {*}[lmap name $names {dict get $data_pins $name}]]
    foreach path [sta::find_timing_paths -from $start -to $ends -unique_paths_to_endpoint \
                    -group_path_count [llength $ends] -endpoint_path_count 1] {
      set pair  [list $source [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
      set slack [get_property $path slack]
      if {![dict exists $first $pair]} continue
      set known [dict get $first $pair]
      if {$known eq "untimed" || $slack < $known} {
        dict set first $pair $slack
      }
    }
  }

  # Listed by RTL register pair, each with its worst path
  set pairs {}
  dict for {pair slack} $first {
    lassign $pair source name
    set key [list [rtl_name $source] [rtl_name $name]]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list 0 $slack $pair]
    }
    lassign [dict get $pairs $key] count worst worst_pair
    if {$worst eq "untimed" || ($slack ne "untimed" && $slack < $worst)} {
      set worst      $slack
      set worst_pair $pair
    }
    dict set pairs $key [list [incr count] $worst $worst_pair]
  }
  set untimed [llength [lsearch -all -exact [dict values $first] untimed]]
  puts "RESETS first level: [dict size $first] paths from cleared to protected registers,\
        $untimed untimed, in [dict size $pairs] RTL register pairs"
  set shown 0
  foreach key [lsort [dict keys $pairs]] {
    if {[incr shown] > 50} {
      puts "  and [expr {[dict size $pairs] - 50}] more pairs"
      break
    }
    lassign [dict get $pairs $key] count worst worst_pair
    if {$worst ne "untimed"} {
      set worst [format "slack %.3f" $worst]
    }
    puts "  [join $key { -> }]: $count paths, worst $worst from [join $worst_pair { to }]"
  }
  puts "RESETS first level: [dict size $gate_first] clock-gate enables of protected registers\
        start at cleared registers"
  set shown 0
  dict for {pair gate} $gate_first {
    if {[incr shown] > 50} break
    lassign $pair source name
    puts "  $source -> $gate/GATE -> $name"
  }

  # --------------------------------------------------------------------------
  # Closure
  # --------------------------------------------------------------------------
  # Breadth first from the protected registers, so that each register keeps
  # a shortest chain back to one of them.
  set closure {}
  set parent  {}
  set queue   [dict keys $protected]
  set visited {}
  foreach name $queue {
    dict set visited $name 1
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set name [lindex $queue $index]
    set steps {}
    foreach source [dict get $data_from $name] {
      lappend steps $source ""
    }
    dict for {source gate} [dict get $gate_from $name] {
      lappend steps $source $gate
    }
    foreach {source gate} $steps {
      if {![dict exists $flops $source] || [dict exists $closure $source]} continue
      dict set closure $source 1
      dict set parent  $source [list $name $gate]
      if {![dict exists $visited $source]} {
        dict set visited $source 1
        lappend queue $source
      }
    }
  }

  set violations {}
  foreach name [lsort [dict keys $cleared]] {
    if {[dict exists $closure $name]} {
      lappend violations $name
    }
  }
  puts "RESETS closure: [dict size $protected] protected registers, [dict size $closure] in their\
        fan-in, [llength $violations] of these cleared asynchronously"
  foreach name [dict keys $excluded] {
    if {[dict exists $closure $name]} {
      puts "RESETS note: excluded $name is in the fan-in"
    }
  }

  # Each violation with its chain to the first protected register. Parents
  # were queued before their sources, so every chain ends at one.
  set groups {}
  foreach name $violations {
    set chain [list $name]
    set node  $name
    while {1} {
      lassign [dict get $parent $node] next gate
      if {$gate ne ""} {
        lappend chain "($gate/GATE)"
      }
      lappend chain $next
      set node $next
      if {[dict exists $protected $node]} break
    }
    puts "  [join $chain { -> }]: [dict get $protected $node]"

    dict set groups [rtl_name $name] bits $name 1
    dict set groups [rtl_name $name] chain [rtl_name $node] 1
  }
  foreach pair [concat [dict keys $first] [dict keys $gate_first]] {
    lassign $pair source name
    dict set groups [rtl_name $source] direct [rtl_name $name] 1
  }

  # By RTL register: the protected registers fed directly, or else the first
  # one that the chain reaches.
  if {[llength $violations]} {
    puts "RESETS cleared registers in protected fan-in, by RTL register:"
    puts [format "  %-30s %4s  %-7s  %s" register bits level "protected registers reached"]
    foreach group [lsort [dict keys $groups]] {
      set entry [dict get $groups $group]
      if {[dict exists $entry direct]} {
        set level   first
        set reached [dict keys [dict get $entry direct]]
      } else {
        set level   closure
        set reached [dict keys [dict get $entry chain]]
      }
      puts [format "  %-30s %4d  %-7s  %s" $group [dict size [dict get $entry bits]] $level \
              [join [lsort $reached] ", "]]
    }
    set verdict "RESET CHECK FAIL: [llength $violations] asynchronously cleared registers\
                 ([dict size $groups] RTL registers) among [dict size $closure] in the fan-in of\
                 [dict size $protected] protected registers, [dict size $first] first-level paths"
  } else {
    set verdict "RESET CHECK PASS: [dict size $protected] protected registers,\
                 [dict size $closure] in their fan-in, none cleared asynchronously"
  }
} message]

puts [format "RESETS run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$status} {
  puts "RESET CHECK FAIL: check did not complete: $message"
  exit 2
}
puts $verdict
exit [expr {[string match "RESET CHECK PASS:*" $verdict] ? 0 : 1}]
