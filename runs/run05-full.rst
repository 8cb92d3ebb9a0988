==============================================================
Run 05: margins for hold and load, leaves on their sinks
==============================================================

1 Setup
=======

Every stage from synthesis to GDS from an empty build folder, 8 threads, then the sign-off tool
and the project's own checks. RTL and flow inputs of commit 55a0f7e, except the route repair,
which ran as flow/route_repair.tcl of commit f6ddf23 (section 3). The changes against run 04 follow
its record:

- Hold is repaired with 0.12 ns in hand at every stage (run 04: 0.05 ns at the tree and global
  route, 0.08 ns after routing), since rerouting after the last repair round left two SRAM data
  pins 9 ps short.
- Every repair of load and slew keeps 20% in hand (CAP_MARGIN, SLEW_MARGIN), for the coefficient
  capture registers over 300 fF.
- After the tree is built, a clock leaf lying more than 40 um from the centre of its sinks moves
  there (97 leaves), for the typical-corner clock slew of 185.7 ps on sinks 300 um from their leaf.
- Each scan input buffer is placed halfway between its pin and its chain's first flop, for the
  antenna ratio of 317 on scan_in_buffered_1.
- The CORDIC's second iterations and the I and Q pair sums are written in carry-select form
  (specification, section 1.4). Both were proven equivalent to the RTL before them. The design
  review (PF-3, PF-4) found that the CORDIC change gives the same circuit after synthesis and that
  the pair-sum change showed no gain before placement.

2 Results
=========

The flow's own figures at each stage are given below, at sign-off's corner capacitance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement, ideal clocks
     - -0.265
     - -0.69
     - -0.498
   * - Clock tree, after repair
     - +0.287
     - 0
     - +0.021 (fast)
   * - Global route, after repair and diodes
     - -0.789
     - -74.98
     - +0.033 (fast)
   * - Detailed route, extracted, before repair
     - -0.824
     - -2.35
     - -0.030 (fast)
   * - Detailed route, after repair, extracted
     - +0.125
     - 0
     - +0.036 (fast)

Global routing ended with no overflow, and detailed routing with no violation. Sign-off against
run 04 is given below. The worst setup path is now inside CORDIC stage 2
(u_cordic.stage[2][51] to stage[2][117]), and the flow reads the same +0.125 ns on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup, func, slow (sign-off)
     - -0.617 ns, 9 endpoints
     - +0.125 ns
   * - Hold, fast (sign-off)
     - -0.009 ns, 2 endpoints
     - +0.064 ns
   * - Capacitance pins over (slow)
     - 5, worst 352 fF
     - 3, worst 343.3 fF
   * - Clock-pin slew at typical
     - 185.7 ps, 14 pins over
     - 72.8 ps
   * - Port skew, core_clk, slow
     - 0.318 ns
     - 0.604 ns, 2 registers over 0.5 ns
   * - Antenna nets over
     - 1 (ratio 317)
     - 0
   * - Tree spread, core_clk / ctl_clk (own check)
     - 0.733 / 0.593 ns
     - 0.829 / 0.584 ns
   * - Setup at the ECO A site (own check)
     - 1.676 ns
     - 1.240 ns
   * - Standard-cell area
     - 517,312 um2
     - 537,433 um2
   * - DRC, routing rules, LVS, IR drop
     - clean, 0.16%
     - clean, 0.16%
   * - Power, workload at typical
     - 34.5 mW
     - 34.6 mW

Sign-off read SIGNOFF FAIL with run 04's pending rows: slack, antenna and clock slew failed only
because nothing fails under their rows any more, record because the figures moved, and the real
misses are the capacitance pins (open under their row) and the port skew of two registers. The
pending list was then rewritten from this run, and runs/signoff.csv was recorded from it with
``--only size,slack,routing --record``.

The own checks: scan shift through all 8 chains, four-state reset check, floorplan check, place
check and feed points pass. The tree check fails (spread 0.829 and 0.584 ns against 0.30 ns, gap
0.046 ns). The ECO room check fails on the site slack (1.240 ns at u_project.cordic_i[16]) and
passes on free area, with 98,007 um2 or more within 100 um of each of dice_project, dice_post,
dice_out and dice_regs.

3 Events and what they showed
=============================

The detailed-routing step ended in a segmentation fault after the legalisation of its second
repair round, 26 minutes in. The routed database before repair had been written by the step, and
the same repair, run on it in a fresh process, ran through: it reached +0.125 ns and routed the
846 changed nets with no violation. The flow now runs the repair in a process of its own
(flow/route_repair.tcl). Run 05's route stage was completed that way, with the script body of
commit 55a0f7e and extra progress lines, then the fill, final and sign-off stages of the
Makefile. A rebuild of synthesis to the tree with the committed flow gave a bit-identical tree
database.

The carry-select pair sums cost slack at the ECO A site (1.676 to 1.240 ns), as the design
review expected. The area-oriented mapping does not keep the select structure.

The leaf moves cleared the clock-pin slew, and the gated coefficient tree became later: its leaves'
input wires now carry 0.14 to 0.20 ns, and two port registers on it are 0.604 ns from the mean.
The moves need a bound on the parent wire as well.

A trial held the CORDIC registers in a region east of the class macro (1665 to 2035 um by 700 to
945 um, and the east strip above 760 um). Global placement diverged (GPL-0307), and the trial
was dropped.

4 Not checked
=============

The route stage of this run was not rerun in one piece with the committed Makefile. The
coefficient capacitance cause is not confirmed.

.. figure:: img/run05-final.png

   Run 05 after routing.
