# ============================================================================
# views.tcl
# One step of the hand-off views of dice
# ============================================================================

set step   $::env(DICE_VIEWS_STEP)
set odb    $::env(DICE_VIEWS_ODB)
set out    $::env(DICE_VIEWS_DIR)
set design dice

# Liberty of the standard cells and of each macro master, by corner
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set cell_lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macro_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc load_corners {corners} {
  global corner_libs cell_lib_dir macro_lib_dir odb out design
  define_corners {*}$corners
  set db [ord::get_db]
  if {![llength [$db getChips]]} { read_db $odb }
  set macros {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend macros [$master getName] }
    }
  }
  foreach corner $corners {
    lassign [dict get $corner_libs $corner] cell_lib macro_suffix
    read_liberty -corner $corner $cell_lib_dir/$cell_lib.lib
    foreach macro [lsort -unique $macros] {
      read_liberty -corner $corner $macro_lib_dir/${macro}_$macro_suffix.lib
    }
    read_spef -corner $corner $out/${design}_$corner.spef
  }
}

switch $step {

  # --------------------------------------------------------------------------
  # Mode constraints, resolved
  # --------------------------------------------------------------------------
  # The mode's SDC measures the port budgets against the built tree through
  # an installed helper. Written back after reading, the constraints hold
  # only plain commands, with each budget's reference pin named.
  sdc {
    set mode $::env(DICE_VIEWS_MODE)
    load_corners {slow typ fast}
    set ::clock_tree_built 1
    read_sdc $::env(DICE_ROOT)/constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $out/${design}_$mode.sdc
  }

  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------
  # Only this corner is loaded: with several, the fast model takes the slow
  # corner's clock-to-output. The constraints are the resolved func ones
  # without set_driving_cell, which write_timing_model would count into
  # every arc. The chip supplies the ctl_clk lag, so the source latency is
  # taken out of the model.
  liberty {
    set corner $::env(DICE_VIEWS_CORNER)
    load_corners [list $corner]

    # whole commands, continuation lines included
    set source [open $out/${design}_func.sdc]
    set kept ""
    set command ""
    foreach line [split [read $source] \n] {
      append command $line \n
      if {[string index $line end] eq "\\" || ![info complete $command]} continue
      if {![regexp {^\s*set_driving_cell\M} $command]} { append kept $command }
      set command ""
    }
    close $source
    if {[string first set_driving_cell $kept] >= 0} {
      error "set_driving_cell left in the model constraints"
    }
    set model_sdc $out/work/${design}_func_model.sdc
    set copy [open $model_sdc w]
    puts -nonewline $copy $kept
    close $copy

    read_sdc $model_sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
      $out/${design}_$corner.lib
  }

  # --------------------------------------------------------------------------
  # Netlists and abstract
  # --------------------------------------------------------------------------
  # The logical netlist leaves out fill, tap, antenna and decap cells. The
  # physical one keeps them, with the supply connections they need.
  netlist {
    read_db $odb
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_physical.v
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }

  default {
    error "Unknown views step $step"
  }
}
