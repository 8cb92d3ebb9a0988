===========================================
Run 02: first full pass, from RTL to GDS
===========================================

1 Setup
=======

The first run of every stage from synthesis to GDS, followed by ``make signoff``: the project's
own checks on the final layout and every check of the sign-off tool in both modes (func and
shift) at the slow, typical and fast corners. The RTL is the frozen one (commit 1d4e7be), in which
table reads take their word from the coefficient capture registers. The flow inputs are those of
commit cd5a4b6, the bench and sign-off configuration those of commit 950ec4c. The build folder
started empty and every stage ran in order at 8 threads.

The flow runs scan insertion before the power grid, soft blockages in the middle of every macro
channel, scan stitching by location, the clock tree with the macros' clock pins moved onto the
register tree buffer whose arrival best matches their capture registers, timing repair at both
corners after the tree, global routing with repair and antenna diodes, detailed routing, a second
repair on extracted parasitics with the changed nets routed again, plain fill, extraction and GDS.

2 Results
=========

The flow's own figures at each stage are given below. Setup is at the slow corner, hold at the
fast corner, both with the flow's parasitics (placement estimate, global route, then extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement, ideal clocks
     - -0.631
     - -7.66
     - -0.430
   * - Clock tree, after repair
     - -0.462
     - -0.59
     - +0.001
   * - Global route, after repair and diodes
     - -1.022
     - -55.86
     - -0.277
   * - Detailed route, extracted, before repair
     - -1.202
     - -9.75
     - -0.093 (slow corner)
   * - Detailed route, after repair
     - -0.450
     - -1.77
     - +0.066
   * - Final, extracted
     - -0.450
     - -1.77
     - +0.066

The layout and the sign-off figures are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, core
     - 2268.00 x 1417.50 um (3,214,890 um2), core 2237.28 x 1387.26 um
   * - Starting utilization
     - 47.95% (331,083 um2 of synthesized standard cells and 1,156,985 um2 of macros)
   * - Standard cells at the end
     - 34,773 cells, 507,976 um2 (2,917 flops, 967 clock buffers, 4,400 repair buffers, 1,623
       antenna diodes), 54% of the core with the macros
   * - Global-route overflow
     - 0 (Metal2 32.5%, Metal3 32.9%, Metal4 12.3%, Metal5 10.0% used)
   * - Detailed-route violations
     - 0 after the last antenna round
   * - Scan chains
     - chain 0 with 195 ctl_clk flops, chains 1 to 7 with 388 to 389 core_clk flops; every chain
       shifts clean in the scan shift simulation
   * - Clock insertion, slow corner
     - core_clk 2.156 to 3.257 ns, ctl_clk 2.121 to 2.912 ns, gap between the trees 0.190 ns
   * - Free clock-leaf slots
     - dice_regs 58 on 32 leaves, dice_project 252 on 105, dice_post 64 on 27, dice_out 159 on
       100
   * - Sign-off setup, func, slow corner
     - -0.777 ns, 22 of 6,795 endpoints, -7.12 ns in all
   * - Sign-off hold, every mode and corner
     - met
   * - Static IR drop
     - VDD 0.127%, VSS 0.139% (limit 3%), at 570 VDD and 540 VSS feed points
   * - Power, workload, typical corner
     - 33.4 mW
   * - DRC (kit deck)
     - 27,240 errors: 24,426 M2.d, 1,953 M3.d, 859 M4.d (minimum area), 2 M2.a

The verdict is SIGNOFF FAIL: 23 checks passed, and routing, antenna, drc, slack, clocks,
electrical and record failed (section 3). The checks that passed are lock, design, size,
structure, equiv, rtl, crossings, bench, coverage, mutants (27 of 30 and 17 of 20), gatesim,
placement, grid, parasitics, corners, macros, power, ir, lvs, constrained, sdc, exceptions and
goals. ``make signoff`` ran every own check before the sign-off tool and failed on the clock
check and on the tool's verdict.

3 Misses
========

Setup. The worst paths are CORDIC stage 0 (the pre-rotation, iteration 0 and iteration 1 in one
cycle) and stages 1 to 2, and the clip level from the control registers to the fetch unit. On the
CORDIC paths the capture clock arrives 0.25 ns before the launch clock, and the carry chains are
about 40 cells deep (excerpt of the sign-off report ``timing/func/slow_1p08V_125C/setup.rpt``)::

   u_project.cordic_q[16]$_DFF_P_/CLK                2.606
   ...
   _23608_/Y (sg13g2_xnor2_1)                       10.559
   u_cordic.stage[0][19]$_DFF_P_/CLK (capture)      2.360 + 8.333
   slack (VIOLATED)                                 -0.777

On the clip-level path an inv_1 drives 227 fF and a buf_1 126 fF with 0.8 ns slew: the repair
after detailed routing sized the new buffers against nets that had no wire parasitics yet (the
resizer warned EST-0027, no estimated parasitics).

Electrical. 117 pins over their slew limit at the slow corner, 46 at the typical corner and 31 at
the fast one, nearly all on macro inputs (worst u_coef2 A_DIN[28], 2.241 ns against 0.595 ns). Two
pins over their capacitance limit (u_cls B_DOUT[3], 82.7 fF against 64 fF, and one hold buffer).
The cause is the same as above: new nets were repaired without parasitics.

Clocks. 26 clock pins over 150 ps slew at the typical corner, worst u_fetch.coef_word[287]
(643 ps), on the leaves of the coefficient capture gate, whose registers stand in one row along
the pin edges of five macros.

Routing. 8,956 Min_Area violations on Metal2, 532 on Metal3 and 212 on Metal4, and one NS_Metal on
Metal2. The repair after detailed routing extracts parasitics in the routing session, and
extraction drops the router's patches, so the routed database was written without them.

DRC. The kit's deck finds the same lost patches as minimum-area errors (24,426 on Metal2, 1,953 on
Metal3, 859 on Metal4) and two Metal2 width errors at the NS_Metal location.

Ports. scan_in[2] meets its first scan flop with no buffer between, because the chains are
stitched after the ports are buffered and no hold buffer was needed on that chain.

Antenna. Two nets over the ratio of 200 after the last round of repair: net11253 on Metal4 (221.3)
and net12997 on Metal2 (213.3).

Own checks. The clock check fails on spread within each tree (core_clk 1.101 ns, ctl_clk 0.791
ns, bound 0.30 ns), as read from report_clock_latency over every sink, gated branches and macros
included. The insertion gap between the trees, 0.190 ns, is within its 0.20 ns bound. The scan
shift simulation, the four-state check, the floorplan check, the place check and the feed-point
check pass.

4 Next step
===========

Commit 819e970 changes the flow for each cause found here. The routed database is extracted by a
process of its own (``flow/extract.tcl``), so that the routing session never extracts and the
router's patches stay. The post-route repair takes global-route estimates for the nets that it
creates, with the extracted values read again for every other net, repairs in two rounds with
0.3 ns of setup in hand, and repeats antenna repair until clean (three rounds at most). After the
tree, registers on branch nets join the nearest leaf of the same branch (``flow/clock_branches.tcl``;
32 registers on the tree of this run). The outline is fixed in the flow configuration, and the
floorplan database it gives is identical to this run's.

The unbuffered scan input is not addressed yet. The CORDIC stage-0 and clip-level paths will
need more than repair: skew on those registers from the tree, or a change of the adder structure
that synthesis chooses.

5 Not run
=========

The hand-off views (``make views``) were not written from this run, and no ECO was made on its
database. The sign-off tool's record check could not run, because runs/signoff.csv had not been
recorded. An ECO trial on the final database (repair on global-route estimates, then detailed
routing of the changed nets) stopped in detailed routing with DRT-1010 (non-orthogonal wires of
cells that detailed placement had moved), and its database was not used.
