==============================================================
Run 06: bounded leaf moves, repair after routing reworked
==============================================================

1 Setup
=======

Every stage from synthesis to GDS from an empty build folder, 8 threads, then the sign-off tool
and the project's own checks. The RTL is run 05's (commit 55a0f7e). The flow inputs are those of
commit 52c2b2b. The changes against run 05 follow its record:

- A clock leaf moves towards the centre of its sinks only as far as the wire from its driver grows
  by 50 um or less (51 of 96 moves were cut short), for the port-register skew of 0.604 ns on the
  gated coefficient tree.
- The repair after routing no longer unbuffers, since on the extracted parasitics that move took
  the worst setup slack from -0.009 to -0.253 ns. Where setup still fails once the changed nets
  are routed and extracted, a last round sizes cells and swaps pins on the extracted parasitics
  without the footprint rule, and routes the changed nets again.
- The ECO stage checks antennas on every net, also after its repair round, places drive buffers
  only on new nets with slow edges, gives new flop pins short of hold a delay cell, and renames
  layout registers that the ECO's synthesis grouped in other array words.

The route stage was resumed twice from this run's own databases (section 4), each time with the
committed Makefile's recipe from the step that had changed.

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
     - +0.288
     - 0
     - +0.101 (fast)
   * - Global route, after repair and diodes
     - -0.856
     - -72.44
     - +0.089 (fast)
   * - Detailed route, extracted, before repair
     - -0.002
     - -0.01
     - +0.003 (fast)
   * - Detailed route, after repair, extracted
     - -0.042
     - -0.04
     - +0.053 (fast)
   * - Detailed route, after the last round, extracted
     - -0.027
     - -0.03
     - +0.078 (fast)

Global routing ended with no overflow, and detailed routing with no violation. Placement gave
the same figures as run 05. The worst setup path runs inside CORDIC stage 1 (u_cordic.stage[0]
to stage[1][57]), about 50 gates of the two iterations' adders, in which the kit has a single
size for the NAND3 and NAND4 cells that carry it. The last round swapped one pair of pins and
found nothing to size.

Sign-off against run 05 is given below (sign-off tool, both modes, every corner, unless the row
names an own check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Setup, func, slow
     - +0.125 ns
     - -0.027 ns, 1 endpoint
   * - Hold, fast
     - +0.064 ns
     - +0.078 ns
   * - Capacitance pins over (slow)
     - 3, worst 343.3 fF
     - 3, worst 356.5 fF
   * - Clock-pin slew at typical
     - 72.8 ps
     - 135.6 ps
   * - Port skew, core_clk, slow
     - 0.604 ns, 2 registers over 0.5 ns
     - 0.228 ns
   * - Tree spread, core_clk / ctl_clk (own check)
     - 0.829 / 0.584 ns
     - 0.611 / 0.579 ns
   * - Insertion gap (own check)
     - 0.046 ns
     - 0.141 ns
   * - Setup at the ECO A site (own check)
     - 1.240 ns
     - 1.199 ns
   * - Standard-cell area
     - 537,433 um2
     - 526,910 um2
   * - Antennas, DRC, routing rules, LVS
     - clean
     - clean
   * - IR drop, VDD and VSS
     - 0.160%, 0.120%
     - 0.146%, 0.120%
   * - Power, workload at typical
     - 34.6 mW
     - 34.5 mW

Sign-off read SIGNOFF FAIL with run 05's pending rows: slack on the one CORDIC endpoint, and
clocks because nothing fails under the port-skew row any more. The capacitance pins stay open
under their row. Equivalence, the RTL check, gate-level simulation, crossings, the bench,
coverage and mutants, DRC, LVS, IR drop and the record check pass. The pending list was then
rewritten from this run.

The own checks: scan shift through all 8 chains (195, then 398 to 408 flops), four-state reset
check, floorplan check, place check and feed points pass. The tree check fails on the spread
within each tree (gap 0.141 ns, within its bound). The ECO room check fails on the site slack
(1.199 ns at u_project.cordic_i[16]) and passes on free area (103,488 um2 or more within 100 um
of each patched block). The leaf report is unchanged: 7 sinks on 6 of 32 leaves near dice_regs
and 74 of 101 near dice_out.

3 Trials at placement and clock tree
====================================

Two RTL forms for the ECO A site were judged at placement, the clock tree and global routing,
each from an empty build folder with this run's flow, before this run was started from the RTL
of run 05. Neither was kept.

.. list-table::
   :header-rows: 1

   * - Form of the I and Q pair sums
     - Path to u_project.cordic_i, synthesized netlist
     - ECO A site, clock tree, placement parasitics
     - Setup WNS: placement / tree / global route
   * - Carry-select function (run 05's RTL, this run)
     - 4.46 ns (cordic_i[16])
     - 0.52 ns
     - -0.265 / +0.079 / -0.856 ns
   * - Three adders held as blocks of their own in synthesis (keep_hierarchy)
     - 3.08 ns
     - not measured
     - -1.455 / -1.471 ns, stopped before detailed routing
   * - The same, with dice_cordic mapped as a block of its own and the netlist flattened after
       mapping
     - 3.08 ns
     - 2.71 ns
     - -0.778 / -0.350 / -1.678 ns, stopped before detailed routing

Holding the adders apart keeps the carry select and gives the site 2.2 ns more at the tree. Its
cost is elsewhere: the change of netlist moves the mapping of the CORDIC, whose second
iterations (about 50 gates from stage to stage) set the worst paths. In the first trial the
synthesized CORDIC lost 0.25 ns (slack 1.45 against 1.70 ns before placement) and placement then
lost 1.2 ns more. Mapped alone, the CORDIC kept its 1.70 ns before placement but still placed
0.5 ns worse than in run 05's netlist. The CORDIC paths have too little margin for either form to
land, and the site stays open (section 5).

Two synthesis settings were measured on the synthesized netlist only. The mapping script
(ABC_AREA = 1) has no delay target, so a lower ABC_CLOCK_PERIOD_IN_PS left the netlist unchanged.
SYNTH_ARGS = -noabc raised the CORDIC's worst slack before placement from 1.70 to 2.45 ns and the
site's from 3.28 to 3.51 ns, at 36,269 cells against 24,564 and 8% more cell area, which would
take the fixed outline above the specification's starting utilization of 48%. The speed script
(ABC_AREA = 0) gave 0.43 ns on the CORDIC.

4 Events and what they showed
=============================

The route stage ran three times on this run's own global-route database, since two forms of the
repair after routing failed. Each later attempt was resumed from the saved database of the step
before the change, with the committed Makefile's recipe from there on.

The first form had a load round after the repair. It had found 99 drivers over 270 fF on the
extracted routes: 25 clock-tree buffers, whose Liberty limits are higher and which the round
must leave alone, and 74 signal drivers, 39 of them coefficient capture registers at 330 to
380 fF. With clock nets left out, it put 72 buffers halfway between each driver and the centre
of its loads::

    Routed, after repair               setup WNS -0.062 ns   hold WNS +0.051 ns (fast)
    Load buffers inserted: 72
    Routed, after the load round       setup WNS -0.453 ns   hold WNS +0.067 ns (fast)
    Drivers over their load limit after the load round: 30

The new buffers drove 350 to 380 fF themselves. The load lies on the far side of a detour round
the macro columns, so a buffer halfway along the straight line carries the same wire, and the
added stage cost setup on the capture paths. The round was dropped.

The second form split every net at 600 um of Steiner length in the repair rounds. It inserted
1017 buffers in 860 nets, and the second round stopped in global routing::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (238, 152) usage=65535 limit=2800

It was dropped as well. The third form, which stands, keeps the repair rounds of run 05 without
unbuffering and adds a last sizing round where setup still fails. It left -0.027 ns on one
CORDIC endpoint, as the sign-off tool read it too.

5 Not checked
=============

The route stage of this run was not run in one piece with the committed Makefile; its three
parts were each run with the Makefile's recipe. The capacitance row's cause is a reading of the routes, not a
measured detour length.

.. figure:: img/run06-final.png

   Run 06 after routing.
