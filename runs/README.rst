======================
Vegreville-DICE runs
======================

1 Runs table
============

Each row is one run of the flow that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) in functional mode with 5% OCV, hold figures at the fast corner. Before the clock
tree the clocks are ideal, so hold is not yet repaired and is shown for reference only. The
sign-off tool times the slow corner with 1.12 times the extracted capacitance, so its setup
figures read worse than the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - 01
     - 2b3c4fa
     - global placement
     - -0.391
     - -4.12
     - -0.473 (ideal clocks)
     - 0
     - not run
     - 430,769
     - `Run 01 <run01-place.rst>`_
   * - 02
     - cd5a4b6 (flow), 950ec4c (bench)
     - GDS and sign-off (SIGNOFF FAIL)
     - -0.777 (sign-off), -0.450 (flow)
     - -7.12 (sign-off), -1.77 (flow)
     - met at every corner (sign-off)
     - 0
     - 27,240 (minimum area and width)
     - 507,976
     - `Run 02 <run02-full.rst>`_
   * - 03
     - 819e970 (flow), 38bd321 (bench)
     - GDS and sign-off (open: slack, electrical, clocks, antenna)
     - -0.707 (sign-off), -0.240 (flow)
     - -4.18 (sign-off), -0.57 (flow)
     - +0.021 (sign-off)
     - 0
     - 0
     - 507,139
     - `Run 03 <run03-full.rst>`_
   * - 04
     - 3e1ff80 (flow), 7ebffb3 (RTL)
     - GDS and sign-off (open: setup, hold, capacitance, clocks, antenna)
     - -0.617 (sign-off and flow)
     - -3.37 (sign-off and flow)
     - -0.009 (sign-off)
     - 0
     - 0
     - 517,312
     - `Run 04 <run04-full.rst>`_
   * - 05
     - 55a0f7e (flow and RTL), f6ddf23 (route repair)
     - GDS and sign-off (open: capacitance, port skew)
     - +0.125 (sign-off and flow)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 537,433
     - `Run 05 <run05-full.rst>`_
   * - 05 ECO A
     - e6b33be
     - ECO on run 05 and sign-off (failed: one antenna net)
     - +0.124 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 540,405
     - `Run 05 ECOs <run05-eco.rst>`_
   * - 05 ECO B
     - 8de7735
     - ECO on ECO A and sign-off (failed: cells, antenna, fanout, hold, rtl)
     - +0.095 (flow)
     - 0
     - -0.232 (flow)
     - 0
     - not read
     - not read
     - `Run 05 ECOs <run05-eco.rst>`_
   * - 06
     - 52c2b2b (flow), 55a0f7e (RTL)
     - GDS and sign-off (failed: setup on one CORDIC endpoint; open: capacitance)
     - -0.027 (sign-off and flow)
     - -0.03 (sign-off and flow)
     - +0.078 (sign-off)
     - 0
     - 0
     - 526,910
     - `Run 06 <run06-full.rst>`_
   * - 06 ECO A
     - ab5b8ae and later
     - ECO on run 06 and sign-off (failed: record, since recorded; open: the base's setup and capacitance)
     - -0.027 (sign-off)
     - -0.03 (sign-off)
     - +0.073 (sign-off)
     - 0
     - 0
     - 529,910
     - `Run 06 ECOs <run06-eco.rst>`_
   * - 06 ECO B
     - ab5b8ae and later
     - ECO on ECO A, repair round running at the time of the record
     - -1.070 at the patched registers before repair (flow)
     - not read
     - +0.143 at the patched registers (flow)
     - 0
     - not read
     - not read
     - `Run 06 ECOs <run06-eco.rst>`_
   * - 07
     - 7e38a8c (fix stage) on run 06's routed layout
     - GDS and sign-off (SIGNOFF PASS; own clock check open)
     - +0.064 (sign-off and flow)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 526,960
     - `Run 07 <run07-full.rst>`_
   * - 07 ECO A
     - 885b5a1
     - ECO on run 07 and sign-off (SIGNOFF PASS, 269 cells)
     - +0.064 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 530,084
     - `Run 07 ECOs <run07-eco.rst>`_
   * - 07 ECO B
     - 885b5a1
     - ECO on ECO A of run 07 and sign-off (SIGNOFF PASS, 210 cells)
     - +0.036 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 533,448
     - `Run 07 ECOs <run07-eco.rst>`_
   * - 08
     - 0ca24bb (clock balance in the fix stage) on run 07's routed layout
     - fix stage only (trial; taken out in 78c577c)
     - -0.227 (flow)
     - -0.787 (flow)
     - +0.020 (flow)
     - 0
     - not read
     - not read
     - `Run 08 <run08-balance.rst>`_
   * - 09
     - 7a3862a (clock balance planned from path slack) on run 07's routed layout
     - final and sign-off (SIGNOFF FAIL: antenna, slack, clocks, record; trial, left off by default
       since 300bc66); clock check 0.321 ns spread, 0.023 ns gap
     - -0.018 (sign-off and flow)
     - -0.028 (sign-off and flow)
     - -0.003 (sign-off and flow)
     - 0
     - 0
     - not read
     - `Run 09 <run09-balance.rst>`_
   * - 10
     - afbc286 (delay cells at the clock-tree stage, ``CTS_BALANCE=1``) on run 07's placement
     - route stage (trial, stopped; left off by default); clock-tree stage: spread 0.203 ns
       (flow estimate), gap 0.064 ns (clock check on the estimate); global routing -1.424 ns
     - -0.508 (flow, routed)
     - -2.323 (flow)
     - +0.065 (flow)
     - 0
     - not read
     - not read
     - `Run 10 <run10-cts-balance.rst>`_
   * - 11
     - 11d13ca (one-adder CORDIC steps), e17bbb7 (CORDIC held in the east strip, east clock
       branch, balance at the clock-tree stage)
     - route stage (trial; judged at the clock tree and global routing); clock-tree stage:
       spread 0.191 ns (flow estimate), clock check 0.207 ns and gap 0.136 ns on the estimate
     - -0.255 (flow, global routing)
     - -0.960 (flow, global routing)
     - +0.120 (flow, global routing)
     - 0
     - not read
     - not read
     - `Run 11 <run11-cordic.rst>`_
   * - 12
     - b38bb74 (release 1.1's RTL and flow), clean checkout, ``make signoff``
     - GDS and sign-off (SIGNOFF FAIL: clocks, port skew 0.584 ns and clock-pin slew 212.53 ps on
       the S capture tree); clock check 0.989 ns spread, 0.076 ns gap
     - +0.054 (sign-off and flow)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 536,750
     - `Run 12 <run12-release.rst>`_
   * - 12 ECO A
     - b38bb74
     - ECO on run 12 and sign-off (SIGNOFF FAIL: clocks, the base's S capture tree; 251 cells)
     - +0.054 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 539,621
     - `Run 12 <run12-release.rst>`_
   * - 12 ECO B
     - b38bb74
     - ECO on ECO A and sign-off (SIGNOFF FAIL: slack, clocks, electrical; 233 cells)
     - -2.572 (sign-off)
     - -2.57 (sign-off)
     - -0.237 (sign-off)
     - 0
     - 0
     - not read
     - `Run 12 <run12-release.rst>`_
   * - 13
     - 0f834a2 (S capture gates), 2abc697 (clock layers, balance on global and extracted
       routes), c134ea9 (ECO B anchored), trial from run 12's placement
     - final and ECO A (trial); clock check 0.193 ns core_clk and 0.183 ns ctl_clk spread,
       0.146 ns gap (PASS); sign-off tool's clocks on the final: one clock pin at 155.41 ps
       against 150 ps (found here, mended by commit 3cf4369)
     - +0.043 (flow, final)
     - 0
     - +0.099 (flow, final)
     - 0
     - 0 (router)
     - 532,272
     - `Run 13 <run13-clock-trial.rst>`_
   * - 14
     - 3cf4369 and cc6dbb1 (release 1.1, second form), clean checkouts, ``make signoff
       SIGNOFF_ARGS="--record --release"``
     - final stage of the start from 3cf4369, then the sign-off tool's slack, clocks and
       electrical checks (SIGNOFF FAIL: slack, electrical; clocks PASS, port skew 0.101 ns,
       clock-pin slew 124.18 ps); clock check 0.172 ns and 0.156 ns spread, 0.130 ns gap (PASS);
       both starts stopped before ECO A
     - -0.0895 (sign-off), -0.090 (flow)
     - -0.090 (flow)
     - +0.069 (sign-off)
     - 0
     - 0 (router)
     - 532,251
     - `Run 14 <run14-release.rst>`_
   * - 15
     - 8e34059 (no global-route balance, fix stage mends slew) and ebd4fa9 (slew read with a
       sixth in hand), trial from run 14's clock-tree database
     - final, then the sign-off tool's slack, electrical and clocks checks: all pass apart from
       run 14's two pending rows, since taken out; clock check 0.201 ns and 0.147 ns spread,
       0.158 ns gap (PASS); ECO A routed, not signed off
     - +0.0535 (sign-off), +0.054 (flow)
     - 0
     - +0.0873 (sign-off)
     - 0
     - 0 (router)
     - 532,058
     - `Run 15 <run15-route-balance.rst>`_
   * - 16
     - 964aabb (release 1.1), clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``;
       sign-off runs by the commands of 160fd7e
     - GDS, ECO A, ECO B, every own check and the sign-off tool with ``--record`` and then
       ``--release`` on all three levels: SIGNOFF PASS on dice, dice_eco_a and dice_eco_b (30, 31 and 31 checks passed with ``--release``);
       clock check 0.201 ns and 0.147 ns spread, 0.158 ns gap (PASS); ECO A 250 and ECO B 231
       of 300 cells
     - +0.0535 (sign-off), +0.054 (flow)
     - 0
     - +0.0873 (sign-off)
     - 0
     - 0 (router)
     - 532,122
     - `Run 16 <run16-release.rst>`_
   * - 17
     - flow of 9977386, ECO and sign-off targets of 5d81d85 (trial copy)
     - GDS, ECO A, B and C, every sign-off without ``--record``: SIGNOFF FAIL on dice (clocks,
       electrical, record), the same misses on the ECO levels; ECO C's frozen check with the
       base layers, equivalence, antenna, routing and LVS pass; spare check fails on 2 hold cells
     - +0.046 (flow), +0.0456 (sign-off)
     - 0
     - +0.0879 (sign-off)
     - 0
     - 0 (router)
     - 545,270
     - `Run 17 <run17-spares-trial.rst>`_
   * - 18
     - flow of 7ee3a21, fa8928c and d66a936 (trial copy)
     - GDS; sign-off's electrical, clocks and slack checks alone pass; spare check fails on the
       placed database (1 cell) and the final layout (5 cells)
     - +0.079 (flow), +0.0788 (sign-off)
     - 0
     - +0.0533 (sign-off)
     - 0
     - 0 (router)
     - not read
     - `Run 18 <run18-spares-trial.rst>`_
   * - 19 to 21
     - placement of e9e570d, clock tree and later of 8544201 (trial copies); run 20: routing of
       fbe075d; run 21: ECO B of 394d8df
     - GDS, ECO A, B and C, every sign-off with ``--record``: SIGNOFF PASS on dice and dice_eco_a,
       FAIL on dice_eco_b and dice_eco_c (electrical, one ECO B net); clock gap 0.210 ns and the
       final spare reach (2 cells) miss; ECO C 0 cells changed, frozen base layers pass; run 21's
       ECO B passes electrical and slack
     - +0.0802 (sign-off), +0.080 (flow)
     - 0
     - +0.0608 (sign-off)
     - 0
     - 0 (router)
     - 554,690
     - `Runs 19 to 21 <run19-spares-trial.rst>`_
   * - 22
     - 7b99f6a, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"`` (meant as
       release 1.2's run)
     - GDS, ECO A, B and C, every sign-off with ``--record``: SIGNOFF FAIL on all four levels on
       the electrical check alone (a macro pin's fast slew 0.3901 ns; coef_word[295]'s load
       302.8 fF under ECO B and C); the final spare check misses 1 cell; clock check 0.240,
       0.190 and 0.094 ns (PASS); ECO C 0 cells changed, frozen 8 of 8
     - +0.0815 (sign-off), +0.081 (flow)
     - 0
     - +0.0954 (sign-off)
     - 0
     - 0 (router)
     - 554,960
     - `Run 22 <run22-release-trial.rst>`_
   * - 23
     - b580365 (RTL of cdfb964), the base alone; a clean-clone whole run of b580365 stopped in
       its route stage
     - GDS and the base's sign-off without ``--record``: crossings (reset synchronizer's first
       stage), clocks (typical clock-pin slew 196.32 ps) and record fail; the clock check's gap
       0.240 ns and the ECO room 1.948 ns fail
     - +0.1662 (sign-off)
     - 0
     - +0.1109 (sign-off)
     - 0
     - 0 (router)
     - 560,174
     - `Run 23 <run23-reset-trial.rst>`_
   * - 24
     - 7605a7a, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``
     - GDS; ECO A stopped at its register renaming; no sign-off read (the machine restarted
       during the base's); the clock check's core_clk spread 1.001 ns and the ECO room 1.765 ns
       fail
     - +0.101 (flow)
     - not read
     - +0.110 (flow)
     - 0
     - not read
     - not read
     - `Run 24 <run24-release-trial.rst>`_
   * - 25
     - 228768a, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``; from global
       routing on, 272861f
     - GDS, ECO A; base SIGNOFF FAIL on one macro output's load (64.59 fF), ECO A SIGNOFF FAIL on
       setup (-0.486 ns); ECO B stopped on two numbered registers; clock check gap 0.296 ns and
       ECO room 1.601 ns fail
     - +0.2808 (sign-off), +0.281 (flow)
     - 0
     - +0.0934 (sign-off)
     - 0
     - 0 (sign-off)
     - 568,252
     - `Run 25 <run25-release-trial.rst>`_
   * - 26
     - 6379e35, run 25's stages to the clock tree taken over; from global routing on
     - GDS, ECO A and B; base, ECO A and ECO B SIGNOFF PASS with ``--record``, base and ECO A
       with ``--release`` too; ECO C stopped on a register name; clock check PASS (0.200, 0.081
       and 0.174 ns); ECO room 1.608 ns and the spare check (a stale pass of run 25) fail
     - +0.1958 (sign-off), +0.196 (flow)
     - 0
     - +0.0944 (sign-off)
     - 0
     - 0 (sign-off)
     - 568,056
     - `Run 26 <run26-trial.rst>`_
   * - 27
     - 022b6bd, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``
     - GDS, ECO A, B and C; SIGNOFF PASS on all four levels with ``--record`` and ``--release``;
       own checks pass but the ECO room (1.608 ns);
       reset race passes on the four final netlists
     - +0.1958 (sign-off), +0.196 (flow)
     - 0
     - +0.0944 (sign-off)
     - 0
     - 0 (sign-off)
     - 568,056
     - `Run 27 <run27-clean-run.rst>`_
   * - 28
     - 8bfbb43, clean checkout, stopped after GDS
     - GDS; ECO room 2.111 ns (PASS); clock check fails (core_clk spread 0.372 ns, u_smp2's
       clock pins early); no sign-off run
     - +0.034 (flow)
     - 0
     - +0.079 (flow)
     - 0
     - not read
     - not read
     - `Run 28 <run28-site-room-trial.rst>`_
   * - 29
     - 410578c, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``
     - GDS, ECO A, B and C; own checks of the base all pass (ECO room 2.105 ns, clock check
       0.188, 0.085 and 0.115 ns); base SIGNOFF FAIL on parasitics (spare_48_low_3 read as two
       pieces); ECO A, B and C SIGNOFF FAIL on parasitics and setup (-0.118,
       -0.120 and -0.115 ns on u_regs.tbl_word[2] to u_fetch.tbl_rdata[26])
     - +0.0660 (sign-off), +0.066 (flow)
     - 0
     - +0.0496 (sign-off)
     - 0
     - 0 (sign-off)
     - 570,235
     - `Run 29 <run29-release.rst>`_
   * - 30
     - ffc47fb, clean checkout, ``make final eco-a`` (ECO A stopped)
     - GDS; the final layout repeats run 29's (setup +0.067, hold +0.050 ns in the flow), and
       its extraction splits spare_48_low_3 as run 29's did; the fix stage of commit 6aed675 run
       alone on its routes (record, section 5)
     - +0.067 (flow)
     - 0
     - +0.050 (flow)
     - 0
     - not read
     - not read
     - `Run 30 <run30-repeat.rst>`_
   * - 31
     - f947cd7, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``
     - route stage; stopped in its last repair round on an incremental global route
       (GRT-0116); no layout
     - -0.393 (flow, with the 0.85 ns crossing room) before the last round
     - not read
     - +0.066 (flow) before the last round
     - not read
     - not read
     - not read
     - `Run 31 <run31-crossing-room-trial.rst>`_
   * - 32
     - 6aed675 (2e8319a from 18:25), clean checkout, ``make signoff SIGNOFF_ARGS="--record
       --release"``
     - route stage; its last repair round's guides congested (GRT-0115, then DRT-0352); no
       layout
     - -0.140 (flow, with the 0.85 ns crossing room) after the last round's sizing
     - not read
     - +0.120 (flow) after the last round's sizing
     - not read
     - not read
     - not read
     - `Run 32 <run32-congestion-trial.rst>`_
   * - 33
     - f8b462e from the fix stage on, on run 30's routes (ffc47fb, the same inputs to routing),
       ``make signoff SIGNOFF_ARGS=--record``
     - GDS and ECO A's layout; fix stage: crossing paths +0.404 ns, split net left after three
       reroutes, and no fill; base sign-off run alone: parasitics FAIL (spare_48_low_3), DRC FAIL
       (NW.b, pSD.b, no fill), slack, LVS, routing and the other checks that had ended pass;
       the make's sign-offs not recorded
     - +0.068 (flow); crossing paths +0.404
     - 0
     - +0.049 (flow)
     - 0
     - 3,583 (NW.b and pSD.b, sign-off)
     - not read
     - `Run 33 <run33-fix-stage.rst>`_
   * - 34
     - 2013eb1, clean checkout, ``make signoff SIGNOFF_ARGS="--record --release"``
     - GDS, ECO A, ECO B and ECO C; SIGNOFF PASS on the base and ECO A with ``--record`` and
       ``--release``, on ECO B with ``--record``; spare check FAIL on the base, ECO A and ECO B
       (tie net spare_48_low_2 with 9 inputs against 8); every other own check of the base
       passes, ECO room 2.105 ns; ECO B's ``--release`` pass and ECO C's sign-off not ended at
       the record
     - +0.0682 (sign-off)
     - 0
     - +0.0493 (sign-off)
     - 0
     - 0
     - 570,282 (cell area, sign-off)
     - `Run 34 <run34-release.rst>`_
   * - 35
     - 2013eb1 from the fix stage on, on run 30's routes (ffc47fb, the same inputs to routing),
       ``make final eco-a`` at 6 threads
     - GDS and ECO A's layout, no sign-off; fix stage: crossing paths +0.404 ns, spare_48_low_3
       read whole after its tie move, fill kept (108,821 fillers); ECO A: no split net
     - +0.068 (flow); crossing paths +0.404
     - 0
     - +0.049 (flow)
     - 0
     - not run
     - not read
     - `Run 35 <run35-fix-preview.rst>`_

2 Own checks
============

The project's own checks were each seen to fail once on a bad input before they were trusted.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/xcheck.sh`` (four-state reset check)
     - the synthesized netlist before the result port's tuser and tlast were reset
     - failed: tuser and tlast unknown for 56 cycles after reset; the RTL was fixed
   * - ``flow/place_check.tcl`` (legal macros, supplies)
     - the placed database of run 01 before ``flow/connect.tcl`` was added
     - failed: 5,916 open supply pins on repair buffers; the flow was fixed
   * - ``scripts/check_clocks.tcl`` (tree spread and insertion gap)
     - the placed database of run 01, with no clock tree
     - failed (exit 1); on the final database of run 02 it fails on the spread within each tree
   * - ``scripts/scan_shift.py`` (chains flushed through the final netlist)
     - the final netlist of run 02 with one scan input of chain 4 moved to another flop, and a
       chain list one flop short
     - failed: 32 wrong bits on chain 4; 2,917 scan flops against 2,916 listed
   * - ``scripts/power_sources.py --check`` (feed points against the grid)
     - the sign-off configuration with one VDD feed point moved by 0.02 um
     - failed: sources.VDD differs from the grid
   * - ``scripts/check_floorplan.py``
     - a macro flipped away from its channel, a scan port moved to the south edge, a 1.5 aspect,
       a cut scan chain, an unreadable database
     - failed in each case (exit 1, or 2 when the input could not be read)
   * - ``scripts/check_eco_room.tcl`` (ECO A site slack, free area)
     - the final database of run 04, 1.676 ns at the site against 2 ns
     - failed (exit 1); it had first stopped (exit 2) when its pattern found none of the 36 site
       registers
   * - ``scripts/check_clocks.tcl``, reading each sink's network latency (run 07)
     - the final database of run 07, core_clk's spread 0.551 ns and the gap 0.377 ns; while it was
       written, a port object asked for its arrival
     - failed (exit 1) on the spread and the gap; it had stopped on the port object before
   * - ``scripts/check_clocks.tcl`` on the slow corner's parasitics (commit 5e7f074)
     - run 07's final database with its slow-corner SPEF; run 08's fix-stage database, whose
       ctl_clk port net carries an antenna diode
     - failed (exit 1): spread 0.691 ns and gap 0.461 ns; on run 08 it stopped (exit 2) on the
       diode as a second port load before diodes were left out, then failed on the spread
   * - ``scripts/check_leaf_slots.tcl`` (free clock-leaf slots for the ECO B flops)
     - run 07's final database with the 8 free slots of the skid register's clock filled by
       dummy flops, and the placed database of run 06, which has no clock tree
     - failed (exit 1): 0 free slots on the skid clock, 1 wanted; stopped (exit 2): no clock leaf
   * - ``scripts/eco_netlist_names.py`` (ECO netlist named after the layout)
     - a map naming u_cordic.stage[1][57] after u_cordic.stage[0][99] alone, whose name another
       register of the netlist holds
     - failed (exit 1): renamed nets collide with nets of the netlist
   * - ``scripts/eco_count.py`` (cells added, removed, resized and moved against 300)
     - tests/cases/eco_count: a report with run 05's ECO B counts (348 added, 37 removed), and a
       report without the frozen check's figures
     - failed (exit 1) on both: 385 in all against 300, and no figure cells_added
   * - ``scripts/check_spares.tcl`` (spare count by type, reach, ties, hold, against a
       reference layout)
     - the placed database without the cluster that alone reaches the most cells
       (``scripts/check_spares_bad.sh``, run by ``make test``)
     - failed (exit 1) in run 19: without cluster 31, 192 cells beyond their bound and cluster
       31 named missing; the check also failed on the real layouts of runs 17 and 18 (section 1)
   * - ``scripts/check_resets.tcl`` (no asynchronously cleared register behind a macro pin or
       a crossing, in timing analysis)
     - the synthesized netlist of commit 0edae46, before the reset mend; tests/cases/resets/bad.v
       (``make check-resets-bad``, run by ``make test``)
     - failed (exit 1): 167 cleared registers among 709 in the fan-in of 274 protected ones, 1565
       first-level paths; on bad.v 3 cleared registers behind 3 protected ones
   * - ``scripts/reset_race.sh`` (core reset in the grant cycle of a table write, gate level)
     - the synthesized netlist of commit 0edae46, before the reset mend
     - failed (exit 1) at 50 and 150 ps: byte 0x28 written into word 6 of class 0x12. On final
       netlists (run 26's base, ECO B and ECO C, with tie cells named after the registers) it
       passed; no final netlist from before the mend is kept, so its failure on a final
       netlist has not been seen
   * - ``scripts/eco_numbered_map.py`` (ECO C's numbered state flops paired with the layout's)
     - run 26's ECO C netlist against ECO B's final netlist with the flop _58292_ renamed
       u_not_numbered
     - failed (exit 1): 2 numbered netlist registers without a layout register against 1
       unclaimed; on the true netlist it paired _58270_ with _58291_ and _58271_ with _58292_
   * - ``scripts/spef_split_nets.py`` (nets whose extracted RC network leaves pins apart), read
       by ``flow/split_nets.tcl`` in the fix stage and the ECO stages
     - run 29's and run 30's final SPEF; tests/cases/spef/split.spef (``make split-nets-cases``,
       in ``make test``)
     - failed (exit 1): spare_48_low_3, 7 pins in 2 parts, the net that the sign-off tool's
       parasitics check failed; on run 27's SPEF it passed (0 of 37,125 nets split), and a
       missing or empty file stops it (exit 2). On the test cases the stages' reader names
       tie_net alone in split.spef, with its two parts (``--parts``), no net in whole.spef, and
       stops on a missing file; with its parsing of the named nets removed it stopped on
       split.spef (FLW 1133), and with the parsing of the parts removed the cases failed
   * - ``scripts/cordic_equiv.sh`` (one-adder CORDIC stages against release 1.0)
     - ``--bad``: the stage proofs over a range of 480,000, wider than the stages hold, and the
       comparison with the carry bit of one candidate inverted
     - failed (exit 1): stage 1 has a counterexample (fx leaves 20 bits), 1,702,051 of 2,000,400
       words differ

3 Recorded figures
==================

runs/signoff.csv is generated: the sign-off tool writes it with ``--record`` (``make signoff
SIGNOFF_ARGS=--record``), and its record check compares later runs with it. Its rows hold the
figures of run 27's base, ECO A, ECO B and ECO C, written by the four ``--record`` sign-offs of
run 27 (release 1.2). Release 1.1's figures (run 16) and release 1.0's (run 07) are in their
records.

4 Release
=========

Release 1.2
-----------

Release 1.2 is run 27's build of commit 022b6bd (record run27-clean-run.rst), a whole run from
a clean checkout: SIGNOFF PASS on the base, ECO A, ECO B and ECO C with ``--record`` and with
``--release``, and every own check passing but the ECO room of the base, 1.608 ns against the
specification's 2 ns. It is therefore not signed off in full. It carries the reset mend of design
review finding RS-1, and the gate-level reset race passed on its four final netlists.

Its earlier attempts: run 22 (commit 7b99f6a, SIGNOFF FAIL on all four levels on the electrical
check alone), run 24 (commit 7605a7a, ECO A stopped on two numbered registers), run 25 (commits
228768a and 272861f, one macro output's load on the base, ECO A's setup), and run 26 (commit
6379e35, a trial build that took over run 25's earlier stages). The flow commits after it,
8bfbb43 and 410578c, meet the ECO room (runs 28 and 29), but run 29's base failed the sign-off
tool's parasitics check on one spare tie net (run29-release.rst).

Release 1.1
-----------

Release 1.1 is commit 160fd7e. Its flow, RTL, constraints and ECO inputs are those of commit
964aabb, whose ``make signoff SIGNOFF_ARGS="--record --release"`` ran from a clean clone with an
empty build folder at 8 threads (run 16, record run16-release.rst): synthesis to GDS in 1 h 31
min, ECO A and ECO B by 18:43 UTC, 2 h 18 min after the start. Its sign-off step stopped at once,
since the sign-off tool writes the record only in a run of its own; commit 160fd7e runs each
level's sign-off first with ``--record`` and then with ``--release``, and changes no input of
the flow. With those commands, on the run's databases, the verdicts::

    SIGNOFF PASS dice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dice_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    ECO COUNT PASS (250 of 300)
    SIGNOFF PASS dice_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    ECO COUNT PASS (231 of 300)

(the first line of each level with ``--record``, the second with ``--release``). Every own check
passed: the scan shift through all chains of the base, ECO A and ECO B, the four-state check of
each, the floorplan, place and feed-point checks, the clock check (0.201 ns, 0.147 ns, 0.158 ns),
the ECO room check (2.211 ns) and the clock-leaf slot check. signoff/pending is empty. The last
sign-off ended at 20:20 UTC, 3 h 55 min after the start. Later commits change documents and records
only.

Release 1.1's earlier attempts: run 12 (commit b38bb74, SIGNOFF FAIL on all three levels: the
clock-pin slew and port skew of the S capture tree, ECO B's flag path), run 14 (commits 3cf4369
and cc6dbb1, stopped at the final stage: base setup -0.0895 ns and 8 slew pins) and run 15 (a
trial of the fixes on run 14's clock-tree database). Their records give the figures.

Release 1.0
-----------

Release 1.0 is commit d560013, the commit that added this section. Its condition is a ``make signoff`` from a
clean checkout that gives the verdicts the README states. A clean clone of commit 2e9d280 was
built with ``make signoff`` from an empty build folder (8 threads). Synthesis to GDS took
1 h 21 min and gave a final netlist and DEF identical to run 07's. The make was stopped once the
final stage had ended, and its remaining parts were run side by side with the commands of their
targets, on the clone brought to commit 9d98388 (documents only since 2e9d280): the base's own
checks and sign-off, ``make eco-a`` and ``make eco-b``, whose DEFs were identical to those of
run 07's ECOs, and the ECOs' sign-offs. The verdicts::

    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-base: failed: check-clocks
    SIGNOFF PASS dice_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    ECO COUNT PASS
    SIGNOFF PASS dice_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    ECO COUNT PASS

The record check passed on all three against runs/signoff.csv. The clock-leaf slot check, which those
commands left out, was run on the clone's final database and passed. The open row is the clock check (core_clk's
spread 0.551 ns, insertion gap 0.377 ns, read on the nominal parasitics; 0.691 and 0.461 ns on
the slow corner's, as the check reads since commit 5e7f074). ``signoff run --release`` on the base of run 07 also
reads SIGNOFF PASS.
