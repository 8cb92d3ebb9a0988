==============================================================================
Run 35: the fix stage and ECO A of commit 2013eb1 on run 30's routes
==============================================================================

1 Setup
=======

Run 35 is ``make final eco-a NUM_CORES=6`` in a fresh clone of commit 2013eb1, started at
21:40 UTC beside run 34, with run 33's build folder copied in, whose stages up to routing are
run 30's (commit ffc47fb; the inputs of synthesis to routing are the same files with the same
content at commit 2013eb1). The make's first line was "fix inputs changed": it ran the fix
stage, the final stage and ECO A. It is a preview of run 34's fix stage on the same routes, at
6 threads where run 34 runs 8, so its figures need not equal run 34's. No sign-off ran on it.

2 The fix stage
===============

From the stage's log (build/flow/orfs/logs/ihp-sg13g2/dice/base/5_4_fix.log)::

    [INFO FLW-1141] Fix stage: 108820 filler cells
    Load round 2: drivers above five sixths of their limit: 0
    Site round 1: ECO A site setup slack, routed: 2.105 ns
    Crossing round 1: ctl_clk to core_clk setup slack, routed: 0.067 ns
    Crossing round 1: estimate for changed nets 0.499 ns
    Crossing round 2: ctl_clk to core_clk setup slack, routed: 0.404 ns
    Split round 1: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    Split round 2: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_a21oi_0/B1 tied to spare_48_low_2 instead
    [INFO FLW-1139] Split net spare_48_low_3: spare_48_diode_0/A tied to spare_48_low_2 instead
    Split round 3: nets that the extraction reads in pieces: 0 ()
    Nets that the extraction reads in pieces: 0 ()
    ECO A site setup slack, routed: 2.105 ns
    [INFO FLW-1141] Fix stage, written: 108821 filler cells

The first split round routed spare_48_low_3 again and the extraction read it in two pieces
again, as in run 33. The second moved the two pins of its far part to the cluster's other
low tie, and the third round's extraction read no net in pieces. The fill stayed in place
through the split rounds (each placed 0 new fillers into a filled layout), and the stage wrote
108,821 filler cells. The final stage read setup +0.068 ns (slow) and hold +0.049 ns (fast) in
the flow's own extraction (build/flow/reports/final.rpt).

3 ECO A
=======

From ECO A's log and report (build/eco_a/orfs/logs/ihp-sg13g2/dice/base/eco.log,
build/eco_a/reports/eco.rpt)::

    Repaired
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        0.063      0.000      0.259      0.000
    fast        3.091      0.000      0.061      0.000
    Patched endpoints: setup 0.677 ns, hold 0.412 ns
    Split round 1: nets that the extraction reads in pieces: 0 ()
    [INFO FLW-1141] ECO a: 108628 filler cells
    cells added        284
    cells removed      0

ECO A's routing left no net in pieces, so its tie move did not run. ECO B and ECO C did not
run in this preview.
