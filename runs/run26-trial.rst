==============================================================================
Run 26: the fixes of run 25 from the route stage on, a trial
==============================================================================

1 Setup
=======

Run 26 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit 6379e35, started at 21:13 UTC, whose build folder held a copy of run 25's build: its
synthesis, floorplan, placement and clock-tree stages, which commit 6379e35 does not change, so
the make took them as done and began at global routing. Routing ended at 21:53, the fix stage
at 22:15 and the final stage at 22:16; ECO A's stage ended at 22:43 and ECO B's at 23:11.

The copy also held the spare pass of run 25's fix stage, and the route stage's own spare pass
numbered its new clusters on from it: the final layout's spare clusters are not those of a clean
run of commit 6379e35, and the spare check of the final layout misses clusters 165 to 173 of
that stale pass (section 3). The run is therefore a trial, whatever its verdicts, and no release
is made from it. Commit b24afe4 makes a pass read only the passes before it and remove those
after it.

Run 26's final layout and its unit map:

.. image:: img/run26-final.png

.. image:: img/run26-units.png

2 Verdicts
==========

The sign-off tool with ``--record``::

    SIGNOFF PASS dice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

and with ``--release``, after them::

    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dice_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    ECO COUNT PASS (ECO A)

ECO B's ``--release`` pass read SIGNOFF FAIL on frozen and goals, because ECO A's layout, its
start, had been removed under it: a ``make eco-c`` started in the same build at 23:41, with the
changed ECO C scripts of section 3 copied in, found ECO A's inputs changed (the renaming script
is one of them) and began ECO A again. That verdict says nothing of the design; it was stopped
and ECO B's layout was kept. ECO C's stage in the make stopped at once, in
``scripts/eco_netlist_names.py``: "renamed registers collide with cells of the netlist" (item 5
of section 3).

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
    RESET RACE PASS
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 149393 instances
    CLOCK_CHECK core_clk 2816 sinks, network latency 2.527 to 2.727 ns, skew 0.200 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.412 to 2.493 ns, skew 0.081 ns
    CLOCK_CHECK insertion gap between the trees 0.174 ns
    CLOCK_CHECK PASS
    ECO_ROOM site slack 1.608 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM FAIL
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES count 174 clusters, 107 general, 67 east: 9 faults
    SPARES FAIL

ECO A: 283 cells added, patched endpoints setup +0.185 ns and hold +0.430 ns; its spare,
scan shift, four-state, reset-path and power-source checks passed. ECO B's stage: 8 changed
and 19 new registers (the two numbered state flops paired with the layout's), 211 cells added
and 1 removed, patched endpoints setup +1.592 ns and hold +0.150 ns.

The final stage read setup +0.196 ns and hold +0.094 ns; the final layout has 40,599 cells and
568,056 um2 of cell area.

3 What the fixes of commit 6379e35 did
======================================

1. **Macro output load.** The fix stage put a buf_8 at u_cls.u_macro/B_DOUT[6] (64.0 fF of 64
   fF on its estimate) and no macro output stood above five sixths of its limit after the load
   rounds. The electrical check passed; the base's setup fell from +0.2808 ns in run 25 to
   +0.1958 ns, on another path.
2. **Insertion gap.** The route stage's fourth round read ctl_clk 0.236 ns ahead after the third
   round and put one delay at its root; the clock check read 0.174 ns on the final layout.
3. **ECO A.** The register groups gathered 38 gates at each channel's registers, and ECO A met
   setup by 0.185 ns and passed its sign-off.
4. **ECO B.** The stage paired the numbered state flops and ended at +1.592 ns setup; its
   ``--record`` sign-off passed.
5. **ECO C stopped.** ECO C reused ECO B's register map on its own synthesis, where the state
   flops are _58270_ and _58271_ and _58291_ is a buffer, so the renaming would have given two
   cells one name. Commit d2cbbe5 pairs ECO C's own numbered flops with the layout's
   (scripts/eco_numbered_map.py: _58270_ with _58291_, _58271_ with _58292_ on this run's
   netlists) and renames a numbered gate that bears a target's name (_58291_ to _58291_gate).
   ECO C's stage of that commit on this run's ECO B layout (``make -o build/eco_b/eco.done
   eco-c NUM_CORES=4``) ended: 31 patch cells on spares (30 and2, 1 inv) and 4 spare buffers on
   the select, no cell added, 88 nets rerouted, no antenna violation; masked registers setup
   +4.624 ns (slow), hold +0.270 ns (fast). No sign-off of it ran.

The ECO room is still short, 1.608 ns: the fix stage's four site rounds read 1.696, 1.621,
1.602 and 1.637 ns routed, as in run 25. The spare check's misses come from the stale pass of
section 1: the old fix-stage pass held clusters 169 to 173, so the route stage's pass numbered
its four clusters 174 to 177 and the fix stage's five 178 to 182, and numbers 165 to 173 hold no
cluster in the layout.
