==============================================================================
Run 25: a whole run of the reset mend with four site rounds, a trial
==============================================================================

1 Setup
=======

Run 25 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` from a fresh clone of
commit 228768a, with signoff/pending empty and a build folder under /var/cache that started
empty. Synthesis, floorplan, placement and the clock tree ran from 18:58 UTC; global routing
stopped at 19:09 on an overflow of one track in each of eight GCells (x = 1238 to 1246 um,
y = 590 to 706 um, the west mouth of the channel between the class buffer and coefficient macro
2; Metal3 2, Metal5 6). Global routing of the same clock-tree database with the Metal3
adjustment at 0.35 instead of 0.40 ended with no overflow (0.35 and 0.05 on Metal5 did too);
commit 272861f takes 0.35. The clone was brought to that commit and the same make was started
again at 19:14: the make redoes a stage when the content of its inputs changes, so synthesis to
the clock tree stood and the run went on from global routing, as a clean run of commit 272861f
at 8 threads would. Routing ended by 20:07, the fix stage by 20:22 and the final stage by
20:25; ECO A's stage ended at 20:47 and ECO B's stopped at once (item 4 below). The base's and
ECO A's own checks and sign-offs with ``--record`` ran to their ends; no ``--release`` pass ran,
since each ``--record`` pass failed.

Run 25's final layout and its unit map:

.. image:: img/run25-final.png

.. image:: img/run25-units.png

2 Verdicts
==========

The sign-off tool with ``--record``::

    SIGNOFF FAIL dice (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cls.u_macro/B_DOUT[6] 64.59 fF (at most 64)
      fail capacitance/shift/slow_1p08V_125C: the same pin
    SIGNOFF FAIL dice_eco_a (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
      fail setup/func/slow_1p08V_125C: -0.48568 ns, g_lane[2].u_lane.acc[0]$_DFF_P_/Q to u_project.cordic_q[11]$_DFF_P_/D; 18 of 6962 endpoints miss

On the base every other check passed: setup +0.2808 ns (func, slow), hold +0.0934 ns (fast),
crossings (the reset synchronizers and their 6 crossings), clocks (16 of 16: clock-pin slew and
port skew), equivalence, LVS, DRC, antennas, IR drop 0.184% (VDD) and 0.137% (VSS), power
36.25 mW, gate-level simulation, the RTL check, the bench, coverage and mutants.

The base's own checks on the final layout::

    SCAN SHIFT PASS
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 712 in their fan-in, none cleared asynchronously
    RESET RACE PASS (four cases; in each the write is done and class 0x12 keeps its words)
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 149396 instances
    CLOCK_CHECK core_clk 2816 sinks, network latency 2.512 to 2.773 ns, skew 0.261 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.307 to 2.387 ns, skew 0.080 ns
    CLOCK_CHECK gap 0.296 ns exceeds 0.200 ns
    CLOCK_CHECK FAIL
    ECO_ROOM site slack 1.601 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM FAIL
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES PASS (174 clusters, 107 general and 67 in the east strip)

ECO A's own checks (spares against the base, scan shift, four-state, reset-path, power sources
and the ECO count) passed. The final stage read setup +0.281 ns and hold +0.093 ns; the final
layout has 40,615 cells, 568,252 um2 of cell area and 55.6% utilization of the core.

3 Fix stage
===========

The fix stage's routed ECO A site slack was 1.660 ns before site round 1, then 1.579, 1.594 and
1.604 ns before rounds 2 to 4, and 1.601 ns at the end: each round's repair estimated 1.70 to
1.73 ns, and the new routes took it back. The rounds do not converge on this layout. The worst
site path (u_project.cordic_q[17], slack 1.601 ns) starts at g_lane[2].u_lane.acc[0] at
x = 1115 um, y = 711 um, crosses 500 um east to x = 1714 um and climbs past u_cls and
coefficient macros 3 and 4 to the rounded registers at y = 1320 to 1342 um, with three long
wires of 138 to 224 fF on the way; its launch clock arrives 0.338 ns after its capture clock,
within core_clk's spread of 0.261 ns (no derates). No fix of the base's room was tried in this
run.

4 Misses, causes and fixes
==========================

The fixes are in commit 6379e35.

1. **Macro output load, 64.59 fF against 64 fF.** u_cls.u_macro/B_DOUT[6] drove 56.4 fF of wire
   to a repair buffer (wire13599, buf_8) 167 um west of the pin. The fix stage judged cell
   drivers at five sixths of their limits but not macro outputs, which cannot be sized. It now
   puts a buf_8 at every macro output above five sixths of the macro's limit.
2. **Insertion gap, 0.296 ns against 0.20 ns.** The route stage's third clock round added 24
   core_clk delays after ctl_clk was last judged (0.133 ns ahead before that round). A fourth
   round now puts delays only at ctl_clk's root, after the third round's wires are extracted.
3. **ECO A setup, -0.486 ns.** ECO A's new gates stood at the centroids of their neighbours:
   the gate eco_a_cell_379 stood south of coefficient macro 4 at y = 1172 um between the base's
   sum bit and the rounded registers north of it, so the carry path crossed the macro twice,
   through drive buffers loaded with 180 and 208 fF. ECO register groups (eco_groups of the
   register list) now gather the new gates that feed a group's registers alone, up to five
   levels before them, at the registers' centroid.
4. **ECO B stopped**: "New flop _58228_ takes the name of a layout cell". Synthesis recodes
   dice_regs' state machine into two numbered flops, _58291_ and _58292_ in the base; ECO B's
   synthesis, with more logic before them, numbered them _58228_ and _58229_, so that neither
   their names nor their output nets matched, and they were taken for new flops. The ECO stage
   now pairs numbered netlist registers that match nothing with the numbered layout registers
   that no netlist register claims, in the order of their numbers, when the counts agree; the
   sign-off tool's equivalence check proves the pairing.

5 Fixes shown on this run's databases
=====================================

ECO A's stage of commit 6379e35 on this run's final layout (``make -o build/flow/final.done
eco-a NUM_CORES=6`` in a copy of the build)::

    Group u_project.cordic_i*: 18 registers, 56 new gates within 5 levels, 38 placed at (1152.1, 1268.6)
    Group u_project.cordic_q*: 18 registers, 56 new gates within 5 levels, 38 placed at (1637.8, 1329.9)
    cells added        280
    patched endpoints  setup 0.297 ns, hold 0.419 ns

A first form of the groups, which left the groups' gates out of the other new cells'
centroids, read -0.301 ns: the copied gates then stood among the lanes, and one loaded
g_lane[3].u_lane.acc[8] with 125 fF at 0.795 ns of slew. ECO B's stage with the pairing of item
4, on that first form's ECO A layout (``make -o build/eco_a/eco.done eco-b NUM_CORES=4``),
paired _58228_ with _58291_ and _58229_ with _58292_, found 8 changed and 19 new registers, and
ended with 212 cells added and 1 removed, patched endpoints setup +2.094 ns and hold +0.188 ns.
No sign-off ran on these trial layouts. The fix-stage and route-stage changes of items
1 and 2 were not run on this run's databases; the next whole run shows them.
