==============================================================================
Runs 19 to 21: trial of the spare plan's passes, ECO A, B and C, ECO B again
==============================================================================

1 Setup
=======

Run 19 is the third trial of release 1.2's flow, in a copy of the working tree under /var/cache
with a build folder of its own, at 8 threads. Its placement was built with the flow of commit
e9e570d (a fifth of each reach in hand, the last pass on the legal placement) in a first copy,
where ``make place`` and the placement checks of ``make test`` ran from 01:23 to 01:27 UTC; that
copy's routing was stopped when the clock-tree pass below was added. The placed database went to
a second copy, whose clock-tree stage ran with commit 8544201 (the pass after the clock tree) and
ended at 01:53. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` then ran routing (ended 02:26),
the fix stage (02:32), the final stage (02:34), ECO A, the base's and ECO A's own checks and
sign-offs beside ECO B's stage, and ECO B's sign-off beside ECO C's stage and sign-off, with the
ECO and sign-off targets of the same commit. With ``--record`` the sign-off tool writes the
copy's runs/signoff.csv and judges the record item against it; the release bars
(``--release``) were not applied in this run.

Run 20 ran the routing stage's global routing and detailed routing alone (the flow's ORFS steps,
4 threads), in a third copy from run 19's clock-tree database, with commit fbe075d (the pass after
the repair of global routing), to see that pass at work before a release run.

Run 19's final layout and its unit map, with the 2,558 spare instances in pink:

.. image:: img/run19-final.png

.. image:: img/run19-units.png

2 Spare cells
=============

+--------------------------------+-----------------------------------------------------------+
| Database                       | Spare check                                               |
+================================+===========================================================+
| Placed (run 19)                | 145 clusters, every one of 28,145 cells within its bound, |
|                                | worst margin 8.9 um (a dice_post cell at 41.1 um); PASS.  |
|                                | Without cluster 31, 192 cells beyond their bound: FAIL,   |
|                                | as it must (``make check-spares-bad``)                    |
+--------------------------------+-----------------------------------------------------------+
| Clock tree (run 19)            | 154 clusters, every one of 30,006 cells within its bound; |
|                                | PASS. Before the pass after the clock tree (commit        |
|                                | e9e570d, first copy) the hold cell hold12378 of           |
|                                | dice_fetch stood 237.6 um from a cluster: FAIL            |
+--------------------------------+-----------------------------------------------------------+
| Final (run 19)                 | 2 of 30,555 cells beyond their bound: the global-route    |
|                                | repair's buffers wire12810 (62.4 um) and wire12809 (51.4  |
|                                | um), which feed dice_post from about 700 um west of it,   |
|                                | against dice_post's 50 um: FAIL                           |
+--------------------------------+-----------------------------------------------------------+
| Global route (run 20)          | the pass after the repair of global routing added 3       |
|                                | clusters (42 instances, 157 clusters, 1,822 gates); every |
|                                | one of 30,297 cells within its bound, every spare held    |
|                                | and fixed; PASS                                           |
+--------------------------------+-----------------------------------------------------------+

3 Flow figures (run 19)
=======================

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Placement (ideal clocks)            | -0.523 / -1.036  | not repaired     |
+-------------------------------------+------------------+------------------+
| Clock tree, after its repair        | +0.303 / 0       | +0.108           |
+-------------------------------------+------------------+------------------+
| Global routing, after its repair    | -0.183 / -0.966  | +0.064           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -0.131 / -0.131  | -0.007           |
+-------------------------------------+------------------+------------------+
| After clock round 1                 | -0.044 / -0.044  | +0.009           |
+-------------------------------------+------------------+------------------+
| After clock round 2                 | -0.155 / -0.155  | +0.009           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | +0.076 / 0       | +0.057           |
+-------------------------------------+------------------+------------------+
| Fix stage and final (extracted)     | +0.080 / 0       | +0.051           |
+-------------------------------------+------------------+------------------+

The clock-tree stage gave 11 groups of far registers a leaf of their own. Global routing had no
overflow (19.14% of the resources used) and detailed routing ended with no violation. The clock
rounds added 21, then 10, then no delay cells; the final spread is 0.232 ns on core_clk and 0.175
ns on ctl_clk. The fix stage sized 7 drivers and put 6 buffers for slew, and put a buf_4 at
u_coef2.u_macro/A_DIN[24], which its resized driver left slow (commit d66a936's pass); it left no
load or slew violation and held the ECO A site at 2.196 ns.

4 Sign-off and own checks (run 19)
==================================

+----------------+--------------------------------------------+--------------------------------------+
| Level          | Sign-off tool (``--record``)               | Own checks                           |
+================+============================================+======================================+
| dice           | SIGNOFF PASS: 29 passed; setup +0.0802 ns, | scan shift, four-state, floorplan,   |
|                | hold +0.0608 ns (run 16: +0.0535 and       | place, ECO room (2.196 ns), leaf     |
|                | +0.0873 ns); cell area 554,690 um2         | slots and feed points pass; the      |
|                |                                            | clock check fails on the insertion   |
|                |                                            | gap (0.210 ns against 0.20 ns;       |
|                |                                            | spreads 0.234 and 0.176 ns pass);    |
|                |                                            | the spare check fails (2 cells)      |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_a     | SIGNOFF PASS: 30 passed; setup +0.0786 ns, | scan shift, four-state, feed points  |
|                | hold +0.0607 ns; 252 of 300 cells          | and the spare check (every spare as  |
|                |                                            | in the base) pass                    |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_b     | SIGNOFF FAIL: 29 passed; failed electrical | scan shift, four-state, feed points  |
|                | (6 pins over the slow slew limit, below);  | and the spare check (every spare as  |
|                | slack passes; 232 of 300 cells (231 added, | in ECO A) pass                       |
|                | 1 removed)                                 |                                      |
+----------------+--------------------------------------------+--------------------------------------+
| dice_eco_c     | SIGNOFF FAIL: 29 passed; failed electrical | scan shift, four-state and feed      |
|                | on ECO B's pins alone; frozen (8 items,    | points pass                          |
|                | base layers among them), equivalence,      |                                      |
|                | antenna, routing, LVS, DRC and slack pass; |                                      |
|                | 0 cells added, removed, resized or moved   |                                      |
|                | (goal 0)                                   |                                      |
+----------------+--------------------------------------------+--------------------------------------+

The misses and what was changed for the next run:

- Spare reach on the final layout: wire12810 and wire12809 (section 2). Commit fbe075d adds the
  pass after the repair of global routing; run 20 shows it at work up to detailed routing, which
  ended with no violation.
- Clock insertion gap, 0.210 ns against 0.20 ns. The routed clock balance's last round read
  ctl_clk 0.175 ns ahead of core_clk and added no root delay, whose threshold was 0.19 ns; commit
  5c9df0e adds one once ctl_clk is more than 0.15 ns ahead.
- ECO B's electrical check: 6 pins over the slow corner's slew limit, worst eco_b_diode_7/A at
  2.977 ns against 2.507 ns. The repair round had put a drive buffer beside eco_b_cell_237
  (a21oi_1, at (1496, 1326) um) for the net's loads, and left the ECO's antenna diode of that net
  on the gate's side, 300 um away at (1632, 1156) um. Commit 394d8df moves an ECO's diode with
  the load beside it onto the buffer's net. ECO B's stage also read -0.345 ns of setup at a
  patched endpoint after its repair round on the flow's constraints, where the sign-off's slack
  check passed; with the diode moved (section 6) it read +1.082 ns.

6 ECO B again with the diode rule (run 21)
==========================================

Run 21 ran ECO B's stage alone (``make -o build/eco_a/eco.done -o build/flow/final.done eco-b``,
6 threads) with commit 394d8df, in a fourth copy holding run 19's base and ECO A. Its repair round
moved 14 of the ECO's antenna diodes with their loads onto the drive buffers' nets, eco_b_diode_7
among them, placed 25 diodes in all (31 in run 19), and read +1.082 ns of setup and +0.141 ns of
hold at the patched endpoints. The sign-off tool's electrical and slack checks alone on its
layout (``signoff run signoff/dice_eco_b.toml --only electrical,slack -j 4``)::

    PASS  electrical   19 of 19 items passed, 56 s
    PASS  slack        39 of 39 items passed, 56 s
    figures: period_ns=8.333 setup_slack_ns=0.078736 hold_slack_ns=0.061265

ECO C was not run again on it, and no whole sign-off of ECO B or ECO C ran with the rule.

5 ECO C (run 19)
================

+----------------------------------+--------------------------------------------------------+
| Item                             | Run 19                                                 |
+==================================+========================================================+
| Patch                            | 31 cells: 30 and2_1, 1 inv_2                           |
+----------------------------------+--------------------------------------------------------+
| Spares used                      | 30 and2_1, 1 inv_2, 4 buf_2; no diode                  |
+----------------------------------+--------------------------------------------------------+
| Distance of a gate to its pins   | inverter 15.2 um; AND2 gates at most 39.5 um (72.0 um  |
|                                  | in run 17, whose dice_post was planned at 45 um)       |
+----------------------------------+--------------------------------------------------------+
| Select tree                      | 4 spare buffers of 7, 8, 7 and 8 loads                 |
+----------------------------------+--------------------------------------------------------+
| Before routing                   | largest fanout 8, worst slew 1.192 ns (global-route    |
|                                  | estimate)                                              |
+----------------------------------+--------------------------------------------------------+
| Nets rerouted                    | 86, no antenna violation                               |
+----------------------------------+--------------------------------------------------------+
| Masked registers (31), extracted | setup +4.340 ns at the slow corner (result_data[8]),   |
|                                  | hold +0.260 ns at the fast corner (result_data[12]),   |
|                                  | on the extracted parasitics as written                 |
+----------------------------------+--------------------------------------------------------+
