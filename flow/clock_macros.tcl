# ============================================================================
# clock_macros.tcl
# SRAM clock pins held off the tree builder
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that capture their read data. Their clock pins are
# therefore taken off the clock net here and hung on leaves of the register
# tree once it is built (post_cts.tcl). The pins are kept in a global, since
# ORFS sources both hooks inside procedures of one session.

set ::dice_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin] || [$iterm getNet] eq "NULL"} continue
    lappend ::dice_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

if {![llength $::dice_macro_clocks]} {
  utl::error FLW 951 "No SRAM clock pin found"
}
puts "Held [llength $::dice_macro_clocks] SRAM clock pins off the tree"

# ----------------------------------------------------------------------------
# S capture gate, one for each channel of sample registers
# ----------------------------------------------------------------------------
source $::env(DICE_ROOT)/flow/capture_split.tcl

# ----------------------------------------------------------------------------
# core_clk split at its root for the east strip
# ----------------------------------------------------------------------------
source $::env(DICE_ROOT)/flow/clock_east.tcl
