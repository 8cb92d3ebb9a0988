==============================================================================
Run 29: a whole clean run of commit 410578c, not signed off
==============================================================================

1 Setup
=======

Run 29 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit 410578c with an empty build folder, started at 02:27 UTC. Commit 410578c holds, beyond
run 27's commit 022b6bd, the ECO A site's room as a flow constraint (commit 8bfbb43, run 28),
the SRAM clock-pin chains of the clock balance (410578c) and the gate-level reset race on each
level's final netlist (5183a4f). The stages ended at these times (UTC): synthesis 02:27,
floorplan 02:27, placement 02:33, clock tree 02:37, routing 03:36, fix 03:47, final 03:50 and
ECO A 04:12. Run 27 ran beside it until 04:05 (run 28 until 02:27), so the load stood at up to
19 on 15 cores during its routing. The release run of release 1.2 is run 27, not this one.

Run 29's final layout and its unit map:

.. image:: img/run29-final.png

.. image:: img/run29-units.png

2 Verdicts
==========

The sign-off tool with ``--record``::

    SIGNOFF FAIL dice (not signed off): 28 passed; failed: parasitics; not applicable: frozen,
         rebuilt, levels, faults, record
    SIGNOFF FAIL dice_eco_a (not signed off): 28 passed; failed: parasitics, slack; not
         applicable: rebuilt, levels, faults, record

with ECO COUNT PASS for ECO A. A level whose ``--record`` sign-off fails gets no ``--release``
pass. ECO A's setup miss::

    fail setup/func/slow_1p08V_125C: -0.11781 ns (at least 0), u_regs.tbl_word[2]$_SDFFE_PN0P_/Q
         to u_fetch.tbl_rdata[26]$_SDFFE_PN0P_/D; 2 of 6962 endpoints miss, by 0.2069 ns in all

ECO B and ECO C failed the same two checks::

    SIGNOFF FAIL dice_eco_b (not signed off): 28 passed; failed: parasitics, slack; not
         applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL dice_eco_c (not signed off): 28 passed; failed: parasitics, slack; not
         applicable: rebuilt, levels, faults, record

with ECO COUNT PASS for each: setup -0.1200 ns (ECO B) and -0.1153 ns (ECO C) on the same path
as ECO A's, 2 of 7,001 endpoints missing, and parasitics on spare_48_low_3. The make ended at
05:23 with ``make signoff: failed: signoff-base signoff-eco-a signoff-eco-bc``.

On the base the other checks passed: setup +0.0660 ns (func, slow; u_regs.tbl_word[1] to
u_fetch.tbl_rdata[15]), hold +0.0496 ns (fast; scan_in[2] to u_project.cordic_i[1]), clock-pin
slew 49.15 ps at the typical corner, port skew 0.067 ns (core_clk) and 0.060 ns (ctl_clk),
heaviest macro output load 44.8 fF against 64 fF, IR drop 0.178% (VDD) and 0.141% (VSS), power
36.65 mW, 862 DRC rules clean, LVS clean (149,686 instances), 25,858 cells (buffers and ties
aside), coverage and mutants as in run 27. Against run 27 the base's setup fell from +0.1958 to
+0.0660 ns and its hold from +0.0944 to +0.0496 ns, on the crossing paths from dice_regs'
table words to dice_fetch's read data and on a scan input.

3 The base
==========

The flow's final report read setup +0.066 ns (slow) and hold +0.050 ns (fast). The sign-off
tool's parasitics check failed on one net::

    fail slow_1p08V_125C: 1 of 37296 loaded nets have no or partial parasitics (unrouted or
    open?): spare_48_low_3

and likewise at the typical and fast corners. spare_48_low_3 is a tie-low net of spare cluster
48 (its tie cell, two diodes, an o21ai and an a21oi). Its routed wire is one piece on Metal2
with Via1 at each pin; two branches meet end to end at (1099.92, 377.16) um, over diode_0's pin.
The flow's own extraction (6_final_slow.spef) splits the net there into two parts, {tie, o21ai,
diode_1} and {diode_0, a21oi}, as the sign-off tool's does, while the sign-off tool's routing
check reads no open and every level's LVS passed. A scan of the final SPEF of each
run (every ``*D_NET`` whose ``*CONN`` pins are not joined by its ``*RES`` network;
scripts/spef_split_nets.py) finds this net alone in runs 28 and 29 and none in run 27. How the
extractor comes to read the touching branches apart was not located, and no flow step finds or
mends such a wire yet. Decoded with odb's wire decoder, the net's wire is eleven paths with no
junction: the first runs from the a21oi's via at (1099.44, 377.16) um east to (1099.92, 377.16)
um, and the second from (1099.92, 375.06) um north to the same point, so these two paths meet
only where both end. That the extractor fails to join paths that meet so is a guess from this
wire alone, not a finding.

The base's own checks on the final layout::

    SCAN SHIFT PASS (chains of 205, 400, 400, 400, 401, 400, 400 and 400 flops)
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 712 in their fan-in, none cleared asynchronously
    RESET RACE PASS (on the final netlist)
    floorplan check: PASS (starting utilization 48.77%)
    PLACE_CHECK PASS 10 macros, 149686 instances
    CLOCK_CHECK core_clk 2816 sinks, network latency 2.363 to 2.551 ns, skew 0.188 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.299 to 2.385 ns, skew 0.085 ns
    CLOCK_CHECK insertion gap between the trees 0.115 ns
    CLOCK_CHECK PASS
    ECO_ROOM site slack 2.105 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES count 176 clusters, 103 general, 73 east: ok
    SPARES PASS

What the two flow changes did, against run 27:

- **ECO room.** The fix stage read the site at 2.101 ns routed before its repair and 2.105 ns
  after one round (run 27: 1.608 ns after four rounds). The clock-tree stage's repair, which now
  sees the 2 ns of room, drives the pair sums' long wires with larger buffers; the rounded
  registers stand where they stood in run 27.
- **Clock balance.** The clock-tree stage put two buf_16 ahead of u_smp2's clock pins, which
  hang on a branch buffer with three subtrees (the SRAM pins' earliest latency 1.899 ns against
  1.729 ns in run 28). The route stage's rounds took core_clk's spread from 0.645 ns on the
  routed wires to 0.262 and 0.211 ns, and the clock check read 0.188 ns on the final layout.

4 The ECOs
==========

ECO A: 286 cells added (17 of them antenna diodes), none removed, patched endpoints setup
+0.630 ns and hold +0.412 ns (run 27: 283 cells, +0.185 ns). ECO B: 8 changed and 19 new
registers, 216 cells added (14 antenna diodes) and 1 removed, patched endpoints setup +1.554 ns
and hold +0.088 ns. ECO C, in metal only on ECO B's layout:
31 patch cells and 4 spare buffers on the select, 1 spare diode joined, 89 nets rerouted, no
antenna violation; masked registers setup +4.076 ns (slow, u_post.result_data[9]) and hold
+0.242 ns (fast, u_post.result_data[45]).

5 Reset race on the final netlists
==================================

The make runs the gate-level reset race on each level's final netlist (commit 5183a4f). It
passed on the base (section 3), ECO A, ECO B and ECO C. The spare checks of ECO A and ECO B
against their start layouts, and the scan shift, four-state, reset-path and feed-point checks of
the three ECOs, passed.
