==============================================================================
Run 27: a whole clean run of commit 022b6bd
==============================================================================

1 Setup
=======

Run 27 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit 022b6bd with an empty build folder, started at 00:46 UTC. Commit 022b6bd holds the fixes
of run 25 (commit 6379e35), the spare-pass mend (b24afe4) and ECO C's own register pairing
(d2cbbe5); its flow is that of run 26, which had taken over run 25's earlier stages. The stages
ended at these times (UTC): synthesis 00:46, floorplan 00:46, placement 00:50, clock tree 00:53,
routing 01:38, fix 02:05, final 02:07, ECO A 02:21, ECO B 02:42 and ECO C 02:50. The
sign-offs then ran until 04:05, three levels side by side with 4 jobs each, beside run 28 and run 29 on the
same machine (load up to 19 on 15 cores).

Run 27's final layout and its unit map:

.. image:: img/run27-final.png

.. image:: img/run27-units.png

The base's timing, clock, ECO room and ECO figures are those of run 26: at a fixed thread count
the flow repeats exactly, and run 26's stale spare pass changed the numbering of the spare
clusters, not the rest. The spare check, which failed in run 26 on that stale pass, passes.

2 Verdicts
==========

The sign-off tool with ``--record``::

    SIGNOFF PASS dice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

and with ``--release``, after them::

    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dice_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dice_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dice_eco_c: 31 passed; not applicable: rebuilt, levels, faults

with ECO COUNT PASS for ECO A, ECO B and ECO C. The make ended at 04:05 with
``make signoff: failed: signoff-base``, the ECO room of the base's own checks below. This is
the first run in which ECO C passes the sign-off tool.

On the base: setup +0.1958 ns (func, slow; u_regs.cfg_clip_level[7] to u_fetch.info_tail[0][0]),
hold +0.0944 ns (fast), clock-pin slew 41.36 ps at the typical corner, port skew 0.084 ns
(core_clk) and 0.050 ns (ctl_clk), heaviest macro output load 42.01 fF against 64 fF
(u_cls.u_macro/B_DOUT[2]), worst slew 0.5442 ns against 0.5952 ns (u_smp0.u_macro/B_ADDR[0]),
IR drop 0.184% (VDD) and 0.137% (VSS), power 36.24 mW, 862 DRC rules clean, 25,858 cells
(buffers and ties aside), coverage 97.19% of lines, 26 of 30 and 18 of 20 mutants caught.

The base's own checks on the final layout::

    SCAN SHIFT PASS (chains of 205, 400, 401, 399, 401, 400, 400 and 400 flops)
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 712 in their fan-in, none cleared asynchronously
    RESET RACE PASS (on the synthesized netlist, as commit 022b6bd runs it)
    floorplan check: PASS (starting utilization 48.77%)
    PLACE_CHECK PASS 10 macros, 149393 instances
    CLOCK_CHECK core_clk 2816 sinks, network latency 2.527 to 2.727 ns, skew 0.200 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.412 to 2.493 ns, skew 0.081 ns
    CLOCK_CHECK insertion gap between the trees 0.174 ns
    CLOCK_CHECK PASS
    ECO_ROOM site slack 1.608 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM FAIL
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES count 174 clusters, 107 general, 67 east: ok
    SPARES PASS

ECO A: 283 cells added, none removed, patched endpoints setup +0.185 ns and hold +0.430 ns.
ECO B: 8 changed registers, 211 cells added and 1 removed, patched endpoints setup +1.592 ns and
hold +0.150 ns. ECO C, in metal only on ECO B's layout: 31 patch cells (30 and2, 1 inv) and 4
spare buffers on the select, no spare diode, 88 nets rerouted, no antenna violation; masked
registers setup +4.624 ns (slow, u_post.result_data[26]) and hold +0.270 ns (fast,
u_post.result_data[14]).

The own checks of ECO A, ECO B and ECO C (scan shift, four-state, reset-path, feed-point and
ECO count checks, and for ECO A and ECO B the spare check against the start layout) passed.
The gate-level reset race of commit 5183a4f, run afterwards on the four final netlists of this
run (base, ECO A, ECO B and ECO C), passed on each: the host's byte went whole into class 0x9B
and class 0x12 was untouched at 50, 150 and 400 ps with 300 ps of delay before coef_we and
coef_en, and at 150 ps without it.

3 Standing
==========

Run 27 is the release run of release 1.2. Its one miss is the ECO room of the specification,
section 10: 1.608 ns against 2 ns, as in runs 25 and 26, where the fix stage's site rounds stall
(run 25 record, section 3). Run 28 adds the site's room as a flow constraint (commit 8bfbb43) and
run 29 also the SRAM clock-pin chains (commit 410578c).
