# ============================================================================
# split_retie_case.tcl
# The tie move of the routing stages' split rounds, and the fill check, on a
# layout of six cells
# ============================================================================
# Usage: DICE_ROOT=. FLOW_HOME=... openroad -exit -no_init scripts/split_retie_case.tcl
#
# tests/cases/spef/split_tie.spef reads the spare tie net spare_1_low_0 in
# two parts, {spare_1_tie_0/L_LO spare_1_and_0/A} and {spare_1_or_0/B
# diode_0/A}, and the plain net data_net in two as well. The cluster's tie
# nearest to the second part drives spare_1_low_2, which holds seven
# inputs. split_nets_retie must move spare_1_or_0/B there, which fills it
# to the spare plan's eight, move diode_0/A on to spare_1_low_1, leave
# spare_1_and_0/A on its tie, and hand data_net back for a plain reroute. fill_check must stop on
# the layout before its fill and pass once filler_placement has run.

source $::env(DICE_ROOT)/flow/split_nets.tcl
source $::env(DICE_ROOT)/flow/fill_check.tcl
set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip retie_case]
$block setDieArea [odb::new_Rect 0 0 60000 30240]
$block setCoreArea [odb::new_Rect 4800 3780 55200 26460]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
for {set row 0} {$row < 6} {incr row} {
  odb::dbRow_create $block row_$row $site 4800 [expr {3780 * ($row + 1)}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 105 480
}

# Cells at legal sites: the first tie and the AND on the left; on the
# right, the OR, the diode and two more ties of the cluster, of which the
# nearer one's net already holds seven inverters' inputs.
proc cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc join_net {name pins} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  foreach pin $pins {
    lassign [split $pin /] inst term
    [[$block findInst $inst] findITerm $term] connect $net
  }
}
cell spare_1_tie_0 sg13g2_tielo      4.80 3.78
cell spare_1_and_0 sg13g2_and2_1     9.60 3.78
cell spare_1_or_0  sg13g2_or2_1     43.20 3.78
cell spare_1_tie_2 sg13g2_tielo     46.08 3.78
cell diode_0       sg13g2_antennanp 48.96 3.78
cell spare_1_tie_1 sg13g2_tielo     53.28 3.78
cell u_and         sg13g2_and2_1     9.60 7.56
cell u_or          sg13g2_or2_1     24.00 7.56
set inverters {}
for {set index 0} {$index < 7} {incr index} {
  cell spare_1_inv_$index sg13g2_inv_1 [expr {4.80 + 2.40 * $index}] 11.34
  lappend inverters spare_1_inv_$index/A
}
join_net spare_1_low_0 {spare_1_tie_0/L_LO spare_1_and_0/A spare_1_or_0/B diode_0/A}
join_net spare_1_low_1 {spare_1_tie_1/L_LO}
join_net spare_1_low_2 [concat spare_1_tie_2/L_LO $inverters]
join_net data_net {u_and/X u_or/A u_or/B}

set failed {}
set rest [split_nets_retie [split_net_parts $::env(DICE_ROOT)/tests/cases/spef/split_tie.spef]]
if {$rest ne {data_net}} { lappend failed "the plain nets handed back were {$rest}, not {data_net}" }
foreach {pin want} {spare_1_and_0/A spare_1_low_0 spare_1_or_0/B spare_1_low_2 diode_0/A spare_1_low_1
                    spare_1_tie_0/L_LO spare_1_low_0 spare_1_tie_1/L_LO spare_1_low_1} {
  lassign [split $pin /] inst term
  set net [[[$block findInst $inst] findITerm $term] getNet]
  set got [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$got ne $want} { lappend failed "$pin is on $got, not $want" }
}
if {[lsort $::split_retie_targets] ne {spare_1_low_1 spare_1_low_2}} {
  lappend failed "the tie nets that took pins were {$::split_retie_targets}"
}
if {![catch {fill_check "Case before fill"} message]} {
  lappend failed "fill_check passed a layout without fill"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
if {[catch {fill_check "Case after fill"} filled]} { lappend failed "fill_check failed the filled layout: $filled" }
if {[llength $failed]} {
  puts "RETIE CASE FAIL: [join $failed {; }]"
  exit 1
}
puts "RETIE CASE PASS: spare_1_or_0/B moved to spare_1_low_2, diode_0/A past its eight inputs to spare_1_low_1,\
data_net handed back;\
fill_check stopped the layout without fill ($message) and passed $filled filler cells"
