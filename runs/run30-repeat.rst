=======================================================================================
Run 30: commit ffc47fb again, to the final layout, and the split-net mend on its routes
=======================================================================================

1 Setup
=======

Run 30 is ``make final eco-a NUM_CORES=8`` in a fresh clone of commit ffc47fb (the flow of run
29, commit 410578c, with documents only since) with an empty build folder, started at 15:05 UTC.
The stages ended at these times (UTC): synthesis 15:05, floorplan 15:06, placement 15:13, clock
tree 15:17, routing 16:43, fix 17:02 and final 17:05. Runs 31 and 32 ran beside it from 15:15,
so the load stood at up to 20 on 15 cores during its routing. ECO A's stage was stopped at 17:10
to free the cores for run 32; no sign-off ran.

Run 30's final layout:

.. image:: img/run30-final.png

2 The final layout against run 29
=================================

The flow's final report reads what run 29's did::

    Slack by corner (ns)
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        0.067      0.000      0.258      0.000
    fast        3.105      0.000      0.050      0.000

and the fix stage read the ECO A site at 2.101 ns before its repair and 2.105 ns routed, as in
run 29. scripts/spef_split_nets.py on the final extraction::

    SPEF SPLIT spare_48_low_3: 7 pins in 2 parts
    SPEF SPLIT FAIL: 1 of 37296 nets split

the net that failed run 29's parasitics check on every level. The fix stage's first extraction
(route_fix_before, on the route stage's database) already holds the split, so the route stage
made the wire; the fix stage's later extractions hold it too.

3 The crossing path
===================

The worst path from ctl_clk to core_clk on the final layout (slow corner, the final extraction at
1.12 times capacitance, constraints/func.sdc; a scratch OpenROAD session)::

    Startpoint: u_regs.tbl_word[1]$_SDFFE_PN0P_ (ctl_clk)
    Endpoint:   u_fetch.tbl_rdata[15]$_SDFFE_PN0P_ (core_clk)
    Fanout      Cap     Slew    Delay     Time   Description
                                2.984    2.984   clock network delay (propagated)
         5    0.072    0.376    0.605    3.589 v u_regs.tbl_word[1]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2    0.033    0.457    0.535    4.124 ^ _51737_/Y (sg13g2_nor2_1)
         2    0.023    0.305    0.419    4.543 v _51738_/Y (sg13g2_nand2_1)
         1    0.005    0.161    0.182    4.725 ^ _51778_/Y (sg13g2_nor2_1)
         2    0.143    0.906    0.761    5.486 ^ place10820/X (sg13g2_buf_1)
         8    0.134    0.850    0.924    6.410 ^ fanout14149/X (sg13g2_buf_1)
         8    0.061    0.390    0.642    7.052 ^ place10819/X (sg13g2_buf_1)
         8    0.055    0.354    0.470    7.522 ^ place10818/X (sg13g2_buf_1)
         1    0.044    0.630    0.578    8.100 v _53192_/Y (sg13g2_a22oi_1)
         1    0.018    0.265    0.382    8.483 ^ _53195_/Y (sg13g2_nand4_1)
         1    0.086    0.546    0.570    9.053 ^ place10697/X (sg13g2_buf_1)
         1    0.032    0.291    0.313    9.365 v _53196_/Y (sg13g2_nor4_2)
         1    0.061    0.171    0.352    9.717 v place10666/X (sg13g2_buf_2)
         1    0.008    0.144    0.187    9.904 ^ _53197_/Y (sg13g2_nor2_1)
                                         9.905   data arrival time
                                2.497   10.830   clock network delay (propagated)
                               -0.500   10.330   inter-clock uncertainty
                               -0.358    9.972   library setup time
                                         0.067   slack (MET)

The select of dice_fetch's ten-way read-word multiplexer is decoded from tbl_word and spread
over the coefficient column by a tree of buf_1 cells, two of which drive 134 and 143 fF at
0.85 and 0.91 ns of slew. The same paths read 0.837 ns of slack on the clock-tree stage's
placement estimate, so the routed wires cost them about 0.77 ns, and no repair after the tree
sized them, since their slack stayed positive. Five tbl_rdata endpoints lie within 0.12 ns of
the worst.

4 The fix stage of commit 6aed675 on run 30's routes
====================================================

The fix stage of commit 6aed675 was run alone, at 4 threads, on run 30's route-stage database
(5_route.odb) in a scratch folder, with run 30's spare-plan passes. Its load and site rounds
read as run 30's own fix stage (site 2.105 ns routed). Its first crossing round::

    Crossing round 1: ctl_clk to core_clk setup slack, routed: 0.067 ns
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    Crossing round 1: estimate for changed nets 0.499 ns
    Crossing round 2: ctl_clk to core_clk setup slack, routed: 0.404 ns

so sizing seven cells of the select tree gave the crossing paths 0.337 ns on the routed and
extracted layout. The stage then stopped at its split rounds (FLW 1131), which looked for the
extraction in the spare plan's folder (run 32's record, section 3); commit 2e8319a mends that.
Run 33 runs the whole fix stage of commit f8b462e on these routes.

5 The tie move on run 30's fixed database
=========================================

Run 33 showed that routing spare_48_low_3 again gives the same wire and the same split (its
record, section 2). The tie move of commit df0f398 (flow/split_nets.tcl, split_nets_retie) was
then tried alone, at 6 threads, on run 30's fix-stage database (5_fix.odb), in a scratch
session with the fix stage's own routing of changed nets and its extraction::

    Split round 1: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_a21oi_0/B1 tied to spare_48_low_2 instead
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_diode_0/A tied to spare_48_low_2 instead
    Routing 2 changed nets again
    [INFO DRT-0199]   Number of violations = 0.
    Split round 2: nets that the extraction reads in pieces: 0 ()

The two pins of the part apart from the tie cell moved to the cluster's nearest other tie-low
cell, the two nets were routed again with no routing violation and no antenna violation, and
the extraction read no split net. Setup and hold read as before the move (+0.067 and +0.067
ns in that session). No final stage or sign-off ran on the result.
