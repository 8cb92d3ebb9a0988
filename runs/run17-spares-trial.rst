===================================================
Run 17: trial of the spare cells, ECO A, B and C
===================================================

1 Setup
=======

A trial of release 1.2's flow ahead of its release run, in a copy of the working tree under
/var/cache with a build folder of its own, at 8 threads. Synthesis and the floorplan came from the
same session's first attempt, whose inputs were the same. Placement ran with the flow of commit
9977386 (the spare plan with a tenth of each reach in hand and the second pass after the scan
chains); the clock tree, routing, the fix and final stages ran with that commit's flow, which
changes nothing after placement against release 1.1. ``make signoff NUM_CORES=8`` (without
``--record``) then ran ECO A, the base's and ECO A's own checks and sign-offs beside ECO B's
stage, and ECO B's sign-off beside ECO C's stage and sign-off, with the ECO and sign-off targets
of commit 5d81d85. Placement ended at 23:18 UTC, the clock tree at 23:20, routing at 23:43, the
fix stage at 23:51 and the final stage at 23:53; ECO A ended at 00:17.

The first attempt of the same session, with the spare plan of commit 5fee84f (reach used in full,
one pass before the scan chains), was stopped after its final stage: the spare check on its
placed database found 22 cells beyond their reach, up to 7.9 um over their bound, and chain 1's
scan-in buffer, placed after the spares, 313.3 um from any cluster. Commit 9977386 answers both.

.. image:: img/run17-final.png

The unit map of the final layout, with the spare cells in pink (scripts/unit_map.tcl and
scripts/unit_map.py of commit 9ca2285, as ``make unit-map`` runs them):

.. image:: img/run17-units.png

2 Spare cells
=============

The placement stage's report (reports/spares.rpt) and the spare check on the placed database:

+----------------------------+----------------------------------------------------------+
| Item                       | Run 17                                                   |
+============================+==========================================================+
| Clusters                   | 103 (43 east, 60 general): 102 from the first pass, 1    |
|                            | from the second                                          |
+----------------------------+----------------------------------------------------------+
| Spare gates                | 1,202: inv 103, buf 146, nand2 103, nor2 103, and2 232,  |
|                            | or2 103, xor2 103, mux2 103, a21oi 103, o21ai 103        |
+----------------------------+----------------------------------------------------------+
| Diodes, ties, flops        | 146 diodes, 352 tie-low and 12 tie-high cells, 12 scan   |
|                            | flops (8 core_clk, 4 ctl_clk)                            |
+----------------------------+----------------------------------------------------------+
| Area                       | 16,037 um2 for 1,724 instances                           |
+----------------------------+----------------------------------------------------------+
| Utilization                | starting (synthesized logic and macros): 48.72% without  |
|                            | the spares, 49.24% with them; after placement 51.90%     |
|                            | without and 52.42% with                                  |
+----------------------------+----------------------------------------------------------+
| Reach, placed database     | 28,145 cells within their bound; worst margin 3.9 um     |
|                            | (_32134_, dice_post, 46.1 um against 50 um)              |
+----------------------------+----------------------------------------------------------+
| Bad-input case             | without cluster 27, 351 cells beyond their bound and the |
|                            | cluster named missing: the check fails, as it must       |
+----------------------------+----------------------------------------------------------+

The same placement, rebuilt in CI's run of ``make test`` on a clean clone of commit e4b0f87 at
4 threads, gave the same 103 clusters and the same reach figures; that run took 14 min 19 s.

3 Flow figures
==============

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Placement (ideal clocks)            | -0.546 / -1.049  | not repaired     |
+-------------------------------------+------------------+------------------+
| Clock tree, after its repair        | +0.126 / 0       | +0.111           |
+-------------------------------------+------------------+------------------+
| Global routing, after its repair    | -0.001 / -0.002  | +0.066           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -0.343 / -0.481  | +0.052           |
+-------------------------------------+------------------+------------------+
| After clock rounds 1 and 2          | -0.458 / -0.779  | +0.044           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | +0.058 / 0       | +0.097           |
+-------------------------------------+------------------+------------------+
| Fix stage, routed                   | +0.046 / 0       | +0.098           |
+-------------------------------------+------------------+------------------+
| Final (extracted)                   | +0.046 / 0       | +0.089           |
+-------------------------------------+------------------+------------------+

Against run 16 (-0.470, +0.136, -0.150, ..., +0.054 at the final stage) placement reads 0.076 ns
worse and the final stage 0.008 ns worse; the worst path is the same one, from the class buffer's
read data (u_cls.u_macro) to u_fetch.coef_addr[6]. Global routing had no overflow (19.05% of the
resources used) and detailed routing ended with no violation. The clock rounds on the extracted
routes added 27, then 2, then no delay cells; the final spread is 0.190 ns on core_clk and 0.166
ns on ctl_clk (reports/final.clock_groups.rpt). The fix stage left one slew violation
("Slew violations left: 1"), the one that sign-off found (section 4).

4 Sign-off and own checks
=========================

Without ``--record`` the sign-off tool compares the figures with release 1.1's record, so its
record check fails on any change of the cell area; that item says nothing of this run. The
levels' verdicts:

+----------------+--------------------------------------------+--------------------------------------+
| Level          | Sign-off tool                              | Own checks                           |
+================+============================================+======================================+
| dice           | SIGNOFF FAIL: 27 passed; failed clocks,    | scan shift, four-state, floorplan,   |
|                | electrical, record                         | place, clock (0.194, 0.166 and 0.105 |
|                |                                            | ns), ECO room (2.090 ns), leaf slots |
|                |                                            | and feed points pass; the spare      |
|                |                                            | check fails (reach, 2 cells)         |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_a     | SIGNOFF FAIL: 28 passed; failed clocks,    | scan shift, four-state, feed points  |
|                | electrical, record (those of the base)     | pass; the spare check fails on the   |
|                |                                            | reach (4 cells), its spares equal    |
|                |                                            | the base's                           |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_b     | fails clocks and electrical (the base's)   | scan shift, four-state, feed points  |
|                |                                            | pass; spares equal ECO A's; the      |
|                |                                            | reach fails as on ECO A              |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_c     | FAILS electrical (the base's pin at        | scan shift, four-state, feed points  |
|                | 0.4026 ns); equiv, antenna, placement,     | pass                                 |
|                | routing, LVS, slack pass                   |                                      |
+----------------+--------------------------------------------+--------------------------------------+

The base's misses, each found at its cause and mended in the flow for the next run:

- Electrical, fast corner: u_coef2.u_macro/A_DIN[27] at 0.4056 ns against the macro's 0.38 ns.
  Its driver is the wire buffer wire11266, which the fix stage had sized to buf_16, its largest
  size, for the same pin; the slew is set by the wire beyond it. Commit 7ee3a21 has the fix stage
  put a buf_4 at each input pin still over its limit once the drivers have their new sizes.
- Clocks, typical corner: three dice_regs registers (u_regs.tbl_wdata[28], [29], tbl_wstrb[3])
  at up to 168.4 ps of clock-pin slew against 150 ps. Their leaf clkbuf_5_29_0_ctl_clk at (1620,
  1319) um also clocks three registers 210 um north of them, and they stood just inside the
  200 um at which flow/post_cts.tcl gives far registers a leaf of their own. Commit fa8928c lowers
  that bound to 150 um.
- Spare reach on the final layout: hold12195 and hold12207, hold cells that the clock-tree stage
  put halfway along an input wire of dice_regs (from input4684 at x = 537 um to _50607_ at
  x = 1112 um), 110.5 and 113.8 um from cluster 62 against the 100 um of dice_regs. Commit
  7ee3a21 has the plan count the midpoints of connections longer than 40 um.
- On ECO A's layout two of its new cells stood 102.2 and 104.6 um from a cluster. The reach
  belongs to the base's plan; commit 15629f6 has the ECO sign-offs report it without judging it.

5 ECO A, B and C
================

ECO A added 251 cells, with 2 antenna diodes (patched registers: setup +0.391 ns, hold +0.403 ns,
flow estimate). ECO B changed 8 registers and added 19, 230 cells with 15 diodes, and removed 1
(patched registers: setup +1.238 ns, hold +0.070 ns). Neither used, sized or moved a spare: their
spare checks found every one of the 1,724 spares as in the start layout (the scan pin of one spare
flop moved to a new flop of ECO B's chain, which the check leaves unjudged).

ECO C's stage (reports/eco.rpt, metal_nets.rpt, eco.log):

+----------------------------------+--------------------------------------------------------+
| Item                             | Run 17                                                 |
+==================================+========================================================+
| Patch                            | 31 cells: 30 and2_1, 1 inv_2 (Yosys and ABC with every |
|                                  | other cell barred)                                     |
+----------------------------------+--------------------------------------------------------+
| Spares used                      | 30 and2_1, 1 inv_2, 4 buf_2; no diode                  |
+----------------------------------+--------------------------------------------------------+
| Distance of a gate to its pins   | inverter 13.8 um; AND2 gates at most 72.0 um           |
+----------------------------------+--------------------------------------------------------+
| Select tree                      | 4 spare buffers of 7, 8, 7 and 8 loads                 |
+----------------------------------+--------------------------------------------------------+
| Before routing                   | largest fanout 8, worst slew 1.075 ns (_01116_, a      |
|                                  | packing net now reaching its AND2), global-route       |
|                                  | estimate                                               |
+----------------------------------+--------------------------------------------------------+
| Nets rerouted                    | 86, no antenna violation, no routing violation         |
+----------------------------------+--------------------------------------------------------+
| Masked registers (31), extracted | setup +4.578 ns at the slow corner (result_data[8]),   |
|                                  | hold +0.252 ns at the fast corner (result_data[12]),   |
|                                  | on the extracted parasitics as written                 |
+----------------------------------+--------------------------------------------------------+

ECO C's sign-off passed equivalence (the ECO C RTL against the layout with the spare gates
wired), antenna, placement, routing, LVS and slack, and failed the electrical check on the base's
pin (0.4026 ns).

``make views-eco_c`` (1 thread) wrote ECO C's hand-off views from the run's databases in 86 s.

6 Function of ECO C
===================

In the same session, the sign-off tool's design and bench checks on ECO C's patched copy
(``signoff run signoff/dice_eco_c.toml --only lock,design,bench``, 3 jobs) passed 16 of 16 bench
items. The same bench and vectors on ECO B's RTL failed all 12 runs, each on a DEFECT word with
phase or amplitude (first: ``DEFECT word with phase or amplitude: 0002200000004706`` in
reset_scan). The model tests of the patched copy pass (64).
