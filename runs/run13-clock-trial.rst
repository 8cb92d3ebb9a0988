=====================================================================
Run 13: clock layers, S capture gates and balance on routed wires
=====================================================================

1 Setup
=======

Run 13 tried the clock changes of commits 0f834a2 and 2abc697 (with the route stage's fix of
section 4) from the clock-tree stage on, on run 12's placement: synthesis, floorplan and
placement were taken from run 12's build folder, since none of the changes reaches them (the
clock wire values are read only once clocks are propagated, after the tree). It ran at 8
threads in a worktree of its own, then ECO A, and the base's and ECO A's sign-offs beside ECO B's
stage and sign-off at 2 jobs each (section 7). Beside it, the ECO B stage of commit c134ea9, in
an earlier form (section 6), ran on run 12's ECO A layout. Release 1.1's run from a clean
checkout (run 14) started once the route stage's repair had passed.

The changes:

- The S capture gate is cloned before the tree (flow/capture_split.tcl), one gate for each channel
  of sample registers, each at the centre of its 64 registers.
- Clock nets above the leaves route on Metal4 and Metal5 alone (set_routing_layers -clock), and
  the flow's estimate gives those nets the two layers' resistance and capacitance (flow/
  setrc.tcl) in place of the kit's averaged clock wire.
- core_clk is evened again on the global routes, and both trees on the routed and extracted
  database before the route stage's repair (flow/clock_rebalance.tcl): the clock-tree stage's
  window of 0.20 ns, delay cells ahead of whole subtrees, each round legalised with every other
  cell locked, routed and extracted before the next is judged.
- The clock latency by sink group is reported at the clock tree, at global routing, in the route
  stage and at the final stage.

2 The S capture gates
=====================

The registers lie in four rows, 565 um wide, at y 370, 472, 941 and 1040 um. The widest gap
between rows parts them into the S0/S1 and the S2/S3 channel::

    S capture gate u_fetch.u_capture_gate.u_cell: 64 registers, placed at 404.3 423.4 um
    S capture gate u_fetch.u_capture_gate.u_cell_upper: 64 registers, placed at 404.5 994.1 um

The tree builder then built a tree under each gate inside its channel. At the clock-tree stage
the longest wire from a leaf of either tree to a register is 55 um, against 761 um in run 12.
The S capture sinks spread 0.007 ns on the placement estimate and 0.024 ns on the final SPEF
(section 3).

3 The clock trees from the tree to the final stage
==================================================

Latency by sink group, slow corner without derates (the clock check's reading; the table's
origin is the port's first load, which sits 0.01 to 0.02 ns from the check's). Delay cells are
added between the columns marked "before" and "after"; the other neighbouring columns read the
same tree on other parasitics.

+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Sinks (count)       | Tree stage,   | Global route, | Global route, | Routed,       | Routed,       | Final SPEF    |
|                     | estimate      | before        | after         | before        | after         |               |
+=====================+===============+===============+===============+===============+===============+===============+
| dice_out (556)      | 2.035-2.127   | 2.070-2.165   | 2.150-2.247   | 2.031-2.248   | 2.325-2.465   | 2.324-2.464   |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| CORDIC, dice_post   | 2.069-2.144   | 2.078-2.282   | 2.183-2.293   | 2.130-2.405   | 2.314-2.420   | 2.313-2.429   |
| (577)               |               |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| S capture (128)     | 2.135-2.142   | 2.173-2.187   | 2.173-2.187   | 2.146-2.171   | 2.346-2.371   | 2.339-2.363   |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Lanes (451)         | 2.021-2.129   | 2.052-2.167   | 2.139-2.253   | 2.072-2.196   | 2.353-2.445   | 2.355-2.448   |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| dice_fetch, other   | 2.010-2.169   | 2.048-2.332   | 2.143-2.332   | 2.073-2.462   | 2.325-2.476   | 2.325-2.487   |
| (575)               |               |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| dice_project (346)  | 2.022-2.160   | 2.054-2.337   | 2.137-2.337   | 2.072-2.475   | 2.325-2.501   | 2.332-2.506   |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| dice_ingest (172)   | 2.010-2.208   | 2.048-2.264   | 2.143-2.264   | 2.061-2.243   | 2.315-2.452   | 2.315-2.448   |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| SRAM clock pins     | 2.017-2.188   | 2.055-2.325   | 2.151-2.317   | 2.073-2.403   | 2.315-2.435   | 2.315-2.451   |
| (15)                |               |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| core_clk, all       | 2.010-2.208   | 2.048-2.337   | 2.137-2.337   | 2.031-2.475   | 2.314-2.501   | 2.313-2.506   |
| (2827)              | (0.198)       | (0.289)       | (0.200)       | (0.444)       | (0.186)       | (0.193)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| ctl_clk (195)       | 1.964-2.011   | 2.053-2.266   | 2.053-2.266   | 1.999-2.172   | 2.191-2.364   | 2.174-2.356   |
|                     | (0.047)       | (0.213)       | (0.213)       | (0.173)       | (0.172)       | (0.182)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+---------------+

Across the same tree, the earliest sink of each group moved by 0.01 to 0.12 ns from one kind of
parasitics to the next, and the latest by up to 0.18 ns (dice_project: 2.160 ns estimated at the
tree, 2.337 ns on global routes; 2.337 ns after the global-route balance, 2.475 ns routed). The
aim of figures within 0.10 ns across the stages is therefore not met for the late end of
dice_fetch, dice_project, the CORDIC and ctl_clk; what reaches the final SPEF is held by the
balance on the routed wires instead.

The router's clock layer range binds only clock nets that clock no register; leaf nets route on
any signal layer, and the flow's estimate treats them, as the router does, as signal wires. Of
the 126.6 mm of clock wire after routing, 38.5 mm lie on Metal4, 41.2 mm on Metal5, 24.2 mm on
Metal3 and 22.8 mm on Metal2, the lower layers mostly in leaf nets (ctl_clk's leaves up to 956 um
each).

Delay cells: 11 buf_16 at the clock-tree stage (8 before and 3 after its repair) and 11 buf_2 on
ctl_clk's root there; 15 buf_16 on the global routes (one pass, the second adding none); on the
extracted routes 22, then 13, then 1 cell (34 buf_16 and 2 buf_2 on ctl_clk's root), with the
spread at 0.444, 0.270 and 0.186 ns before each round and ctl_clk 0.161, 0.306 and 0.223 ns
ahead of core_clk. The third round's ctl_clk delay brought the gap to 0.13 ns.

The project's clock check on the final database and its slow SPEF::

    CLOCK_CHECK core_clk 2827 sinks, network latency 2.334 (u_cordic.stage_y[64]$_DFF_P_/CLK)
      to 2.527 ns (u_project.phase_offset[1]$_DFFE_PP_/CLK), skew 0.193 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.193 (u_regs.error[4]$_DFF_PN0_/CLK)
      to 2.376 ns (u_regs.tbl_wstrb[3]$_SDFFE_PN0P_/CLK), skew 0.183 ns
    CLOCK_CHECK insertion gap between the trees 0.146 ns
    CLOCK_CHECK PASS

Run 12 read 0.989 ns, 0.155 ns and 0.076 ns; run 07 (release 1.0) 0.691, 0.039 and 0.461 ns.

4 The route stage's repair
==========================

The first time, the repair round after the clock rounds stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38582_/Y' and net
      '_11019_' at grid (1990800, 709200): found route to 1 pins, expected 4

Once detailed routing has run in a session, the global routes of the nets are incomplete, and
the repair took its estimates for changed nets from them. The repair now takes the placement
estimate for changed nets when the clock rounds have routed in the session (extracted values
still stand for every other net), and the step was run again from the same detailed-routing
database; its three clock rounds added the same cells (22, 13, 1).

+-------------------------------------+------------------+------------------+
| Step (flow, slow setup, fast hold)  | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Clock tree, after its repair        | +0.136 / 0       | +0.091           |
+-------------------------------------+------------------+------------------+
| Global routing, after the balance   | -0.091 / -0.254  | +0.080           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -0.221 / -0.221  | -0.002           |
+-------------------------------------+------------------+------------------+
| After clock round 3                 | -0.321 / -0.412  | -0.004           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | -0.001 / -0.001  | +0.050           |
+-------------------------------------+------------------+------------------+
| Routed, after the last sizing round | +0.043 / 0       | +0.117           |
+-------------------------------------+------------------+------------------+
| Fix stage, routed                   | +0.043 / 0       | +0.115           |
+-------------------------------------+------------------+------------------+
| Final (extracted)                   | +0.043 / 0       | +0.099           |
+-------------------------------------+------------------+------------------+

The clock-tree stage's figures are read from now on with the flow's own parasitics file (slow
capacitance at 1.12 times), as every other stage reads them; run 12's report read the kit's
file. The repair added 135 hold buffers. The fix stage put 5 buffers on the ECO A site's slow
nets and took the site from 1.514 ns (-0.486 ns with 2 ns more uncertainty) to 2.242 ns routed;
no load violation was left. Final: 36,834 cells, 54.4% utilization.

5 Layout
========

.. image:: img/run13-final.png

.. image:: img/run13-units.png

6 ECO B placed on its data flow
===============================

The ECO stage of commit c134ea9 ran in an earlier form on run 12's ECO A layout (6 threads), with
one repeater halfway on each far net instead of one every 400 um. The flag register and the 32
gates that feed it alone stood at u_post.result_data[29]; 16 nets entered that cone from more
than 200 um away and got a feed buffer at their driver (the eight threshold bits from 1,397 to
1,487 um away, pixel_invalid from dice_fetch 946 um away, five amplitude bits and two gates about
200 to 630 um away)::

    Patched endpoints: setup 1.773 ns, hold -0.071 ns          (routed, before the repair round)
    Drive buffers on slow or overloaded nets: 36
    Hold delay cells: 12
    Patched endpoints: setup 1.765 ns, hold 0.052 ns           (after it)

Run 12's stage read -4.896 ns before its repair round and -2.572 ns after it, on the same start
layout, whose east-strip capture clock arrives about 1.9 ns before the ctl_clk launch.

Three earlier tries of that form stopped. insert_buffer appends a number to the instance and
net names that it is given, so a buffer could not be found again by its name (RSZ-3001, then an
empty instance): the stage now takes the instance that insert_buffer returns, as the clock
balance's ctl_clk delays do. The third try took into the cone the gates that it shares with the
threshold flops' write logic, which were pulled to dice_post; the write paths into the threshold
flops then missed setup by up to 3.9 ns, and the hold check of the repair round stopped on a
path's start point (STA-2204). The cone is now the gates that feed the flag register alone, the
other new cells leave the cone's gates out of their centroids, and the hold check takes the cells
of a start point as a list.

6.1 ECO A on run 13
-------------------

ECO A on run 13's final layout copied 233 cells, reused 36 nets and shared 32 layout gates; its
repair round put 17 drive buffers on slow or overloaded new nets and no hold cell. The rounded
registers read +0.425 ns of setup and +0.383 ns of hold routed before the round, and +0.422 ns
and +0.370 ns after it. The sign-offs of the base and ECO A were not run on run 13 beyond the
sign-off tool's equiv and clocks checks on the base (section 7): equiv passed with the cloned
gate (6 of 6 items), clocks failed on one clock pin's slew.

6.2 ECO B on run 13
-------------------

ECO B of commit 3cf4369 (repeaters every 400 um) on run 13's ECO A layout anchored the flag
register and 32 gates at result_data[29] and buffered 16 entering nets with 43 cells (four on
each threshold bit, 1,397 to 1,487 um away). Detailed routing left antenna violations on 9 nets,
and the stage stopped at its first diode: ECO A had placed one diode, eco_diode_0, and ECO B's
first diode took the same name, so that the instance was not made. Commit cc6dbb1 names the
diodes with the ECO's prefix (eco_a_diode_*, eco_b_diode_*) and stops with the name if a diode
or feed buffer is not made. ECO B's timing on run 13 was not reached; its sign-off was not run.

7 Clock-pin slew at the typical corner
======================================

A probe on the final database (typical Liberty, the nominal SPEF, the sign-off tool's reading;
on run 12's database it read the sign-off tool's 212.5 ps at u_fetch.sample_word[17]) gave::

    S capture clock pins: 128, worst typical slew 21.1 ps at u_fetch.sample_word[95]$_DFF_P_/CLK
    All CLK pins worst typical slew 155.4 ps at u_cordic.stage_x[100]$_DFF_P_/CLK
    Longest leaf-to-register distance in the S capture trees: 62 um

The sign-off tool's clocks check on the same database agreed::

    FAIL  clocks       14 of 16 items passed, 413 s
      fail slew/func/typ_1p20V_25C: 155.41 ps (at most 150), u_cordic.stage_x[100]$_DFF_P_/CLK;
        1 of 3007 pins over (and the same in shift mode)

Port-register skew passed. The S capture trees are clean, but clkbuf_6_46_0_core_clk_regs, a leaf of the tree builder at
(1258, 711) um, clocks four registers 500 to 900 um east of it (u_fetch.cls_rd_en,
u_project.coef_operand[2][7] and [11], u_cordic.stage_x[100]), whose pins read 138.5 to 155.4 ps,
and the ctl_clk leaf clkbuf_5_28_0_ctl_clk, with three of its six registers 240 um away and 1.16
mm of routed wire, 141.6 to 145.6 ps. The first would fail the sign-off tool's bound of 150 ps.
Commit 3cf4369 gives registers more than 200 um from their leaf a buf_16 of their own at their
centre at the clock-tree stage, before the balance; on this run's clock-tree database that moves
8 registers of 4 leaves (the two above, clkbuf_5_17_0_ctl_clk and clkbuf_5_3_0_ctl_clk). Run 13
itself keeps the old leaves.

8 What it decided
=================

- The S capture gates, the clock layers and the balance on global and extracted routes hold the
  clock check on the final SPEF: 0.193 ns, 0.183 ns and 0.146 ns against 0.30, 0.30 and 0.20 ns.
- The route stage's repair needs the placement estimate for changed nets after the clock rounds
  (commit 2abc697 as released holds that form).
- ECO B's comparison anchored at its register with feed buffers meets setup by 1.77 ns even on run
  12's skewed tree.
- One leaf of the tree builder would break the clock-pin slew bound: commit 3cf4369.

- ECO B's antenna diodes need names of their own (commit cc6dbb1).

Release 1.1's run from a clean checkout of commit cc6dbb1 (run 14) started at 12:04 UTC, with
``make signoff SIGNOFF_ARGS="--record --release"``, so that one run applies the release bars. A
start from commit 3cf4369 at 11:19 UTC was left to run beside it, for its base and ECO A, since
only the ECO stage differs; its ECO B stops on the diode names. Three earlier starts were
stopped: from commit cf5a4ae after a few minutes, since its
signoff/pending still held run 12's rows and a row under which nothing fails fails the sign-off
(commit 5e92656 emptied it); from commit 5e92656 in its route stage, once section 7 was found;
and from commit 3cf4369 without ``--release`` after 15 s.
