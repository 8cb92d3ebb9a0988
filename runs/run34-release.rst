==============================================================================
Run 34: a whole clean run of commit 2013eb1
==============================================================================

1 Setup
=======

Run 34 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit 2013eb1 with an empty build folder, started at 21:36 UTC. The stages ended at these times
(UTC): synthesis and floorplan 21:37, placement 21:47, clock tree 21:52, routing 23:29, fix 00:17,
final 00:21, ECO A 01:05, ECO B 01:54 and ECO C 02:16. Run 35 (the fix stage and ECO A of the same
commit on run 30's routes, at 6 threads) and CI ran beside it until 00:09; a base sign-off of
the same final layout without ``--record`` ran beside it from 00:51 to 01:27 and was stopped
once run 34's own had started.

The sign-offs of the base and ECO A started at 01:05, those of ECO B at 01:54 and of ECO C at
02:16. This record was written at 03:05, while ECO B's ``--release`` pass and ECO C's sign-off
were still running. What had ended by then is given below, and the rest is marked as not
ended.

Run 34's final layout:

.. image:: img/run34-final.png

2 The fix stage
===============

The route stage's database repeats run 30's, and the fix stage reads as run 35's::

    Site round 1: ECO A site setup slack, routed: 2.105 ns
    Crossing round 1: ctl_clk to core_clk setup slack, routed: 0.066 ns
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    Crossing round 2: ctl_clk to core_clk setup slack, routed: 0.403 ns
    Split round 1: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    Split round 2: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_a21oi_0/B1 tied to spare_48_low_2 instead
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_diode_0/A tied to spare_48_low_2 instead
    Split round 3: nets that the extraction reads in pieces: 0 ()
    [INFO FLW-1141] Fix stage, written: 108821 filler cells

The final stage read setup +0.068 ns (slow) and hold +0.049 ns (fast) in the flow's own
extraction.

3 The spare check
=================

The base's own checks::

    SCAN SHIFT PASS (chains of 205, 400, 400, 400, 401, 400, 400 and 400 flops)
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 712 in their fan-in, none cleared asynchronously
    RESET RACE PASS
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 149694 instances
    CLOCK_CHECK core_clk 2816 sinks, network latency 2.365 to 2.552 ns, skew 0.188 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.299 to 2.385 ns, skew 0.085 ns
    CLOCK_CHECK insertion gap between the trees 0.116 ns
    CLOCK_CHECK PASS
    ECO_ROOM site slack 2.105 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    LEAF_SLOTS PASS
    SPARES unused tie net spare_48_low_2 holds 9 inputs, at most 8
    SPARES FAIL

The tie move took both pins of spare_48_low_3's far part to spare_48_low_2, the nearest other low
tie of cluster 48, which already held 7 of the spare plan's 8 inputs (flow/spares.tcl,
tie_loads). The move counted distance only. ECO A's spare check failed on the same net, which
ECO A does not touch. Commit 4687b1e lets a pin go only to a tie net with fewer than 8 inputs,
and the six-cell case of ``make split-retie-case`` now holds a nearer tie net with 7 inputs:
the case fails at commit 2013eb1 and passes at 4687b1e.

4 The ECO stages
================

No ECO's routing left a net in pieces, so their tie moves did not run, and each kept its fill::

    ECO A: cells added 284, removed 0, patched endpoints setup 0.726 ns, hold 0.412 ns,
           108,626 filler cells
    ECO B: cells added 218, removed 1, patched endpoints setup 1.548 ns, hold 0.110 ns,
           108,443 filler cells
    ECO C: 31 patch cells, 4 tree buffers, 1 spare diode, 89 nets rerouted, 0 split nets,
           0 antenna violations, 108,443 filler cells

ECO A's and ECO B's spare checks fail on the base's tie net spare_48_low_2, which neither ECO
touches. Their scan shift, four-state, reset-path, reset race and feed-point checks pass, as do
ECO C's.

5 Sign-off
==========

The sign-off tool with ``--record``, and then with ``--release`` where that pass had ended::

    SIGNOFF PASS dice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dice_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dice_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dice_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

Both parasitics checks pass, with no net in pieces, and so do both DRC checks, with the fill in
place. On the base: setup +0.0682 ns, hold +0.0493 ns, cell area 570,282 um2, wire length
2.394e6 um, power 36.65 mW. On ECO A: setup +0.0633 ns, hold +0.0474 ns. The ctl_clk to
core_clk paths, which ECO A's routing took 0.18 ns below zero in run 29, pass on ECO A. On
ECO B: setup +0.0633 ns, hold +0.0519 ns.

ECO B's ``--release`` pass and ECO C's sign-off, which had passed every check up to corners,
had not ended when this record was written, so their verdicts are not known.

6 Figures
=========

The table compares run 34 with release 1.2 (run 27), from the sign-off tool's record and the
own checks.

+-----------------------------------+-------------------+-------------------+
| Figure                            | Run 27            | Run 34            |
+===================================+===================+===================+
| Base setup, func, slow            | +0.1958 ns        | +0.0682 ns        |
+-----------------------------------+-------------------+-------------------+
| Base hold, fast                   | +0.0944 ns        | +0.0493 ns        |
+-----------------------------------+-------------------+-------------------+
| ECO A setup, func, slow           | +0.1142 ns        | +0.0633 ns        |
+-----------------------------------+-------------------+-------------------+
| Setup room at the ECO A site      | 1.608 ns (missed) | 2.105 ns          |
+-----------------------------------+-------------------+-------------------+
| core_clk spread, ctl_clk spread   | 0.200, 0.081 ns   | 0.188, 0.085 ns   |
+-----------------------------------+-------------------+-------------------+
| Insertion gap between the trees   | 0.174 ns          | 0.116 ns          |
+-----------------------------------+-------------------+-------------------+
| Base cell area                    | 568,056 um2       | 570,282 um2       |
+-----------------------------------+-------------------+-------------------+
| Base power, workload, typical     | 36.24 mW          | 36.65 mW          |
+-----------------------------------+-------------------+-------------------+
| Spare clusters, gates             | 174, 2,008        | 176, 2,052        |
+-----------------------------------+-------------------+-------------------+
| Spare check                       | PASS              | FAIL (tie fanout) |
+-----------------------------------+-------------------+-------------------+

7 Not run or not ended
======================

runs/signoff.csv is not taken from run 34, since its spare check fails, and ``make views`` was
run on its base alone (1 thread, about 3 min), whose views are not handed off. The fix stage of
commit 4687b1e was started on a copy of run 34's routes at 01:30 with 4 threads, beside the
sign-offs, and stopped at 02:40 in its first crossing round, so the mend has no layout result
yet; it rests on the six-cell case.
