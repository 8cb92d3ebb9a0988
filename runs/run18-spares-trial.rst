=========================================================
Run 18: second trial of the spare cells, base only
=========================================================

1 Setup
=======

A second trial of the base in a copy of the working tree under /var/cache, at 8 threads, after
run 17's sign-off misses. Synthesis and the floorplan came from run 17. Placement ran with the
flow of commit 7ee3a21 (spare plan at nine tenths of each reach, with the midpoints of long
connections, in two passes), the clock tree with commit fa8928c (far registers on a leaf of their
own from 150 um), and the fix and final stages with commit d66a936 (a buffer at a pin that its
resized driver leaves slow). A first fix stage with the pass of commit 7ee3a21 put six needless
buffers at the inputs of its own new buffers and was stopped; commit d66a936 mends it. Placement
ended at 00:34 UTC, the clock tree at 00:38, routing at 01:05, the fix stage at 01:18 and the
final stage at 01:19. ``make signoff`` was then stopped at ECO A's start, because the spare plan
had changed again (section 3); the sign-off tool ran its electrical, clocks and slack checks alone
on the final layout (``signoff run signoff/dice.toml --only electrical,clocks,slack -j 4`` in an
out folder of its own), and the spare check ran on the placed and the final databases.

2 Figures
=========

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Placement (ideal clocks)            | -0.550 / -1.087  | not repaired     |
+-------------------------------------+------------------+------------------+
| Clock tree, after its repair        | +0.215 / 0       | +0.083           |
+-------------------------------------+------------------+------------------+
| Global routing, after its repair    | -0.043 / -0.043  | +0.108           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -0.414 / -0.414  | +0.007           |
+-------------------------------------+------------------+------------------+
| After clock rounds 1 and 2          | -0.434 / -0.434  | +0.007           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | +0.075 / 0       | +0.076           |
+-------------------------------------+------------------+------------------+
| Fix stage and final (extracted)     | +0.079 / 0       | +0.053           |
+-------------------------------------+------------------+------------------+

The clock-tree stage gave 11 groups of far registers a leaf of their own (3 in run 17). Global
routing had no overflow (19.09% of the resources used). The clock rounds added 22, then 3, then no
delay cells; the final spread is 0.223 ns on core_clk and 0.187 ns on ctl_clk. The fix stage
sized 6 drivers and put 6 buffers for slew, left no load or slew violation, and held the ECO A
site at 2.050 ns of setup slack with 2 ns more uncertainty.

The sign-off tool's checks on the final layout::

    PASS  electrical   19 of 19 items passed, 55 s
    PASS  slack        39 of 39 items passed, 55 s
    PASS  clocks       16 of 16 items passed, 88 s
    figures: period_ns=8.333 setup_slack_ns=0.078844 hold_slack_ns=0.053254

Run 17's electrical and clock misses are gone: no pin over its slew limit at any corner, and the
clock pins within 150 ps at the typical corner.

3 Spare cells
=============

The plan gave 114 clusters (112, then 2 in the pass after the scan chains), 1,336 gates, 163
diodes and 17,729 um2 for 1,914 instances (0.57 points of the core). The spare check failed on
the placed database with one cell beyond its bound: the resizer's buffer place9763 of dice_regs,
inserted after the plan, stood 89.5 um from cluster 42's site in the global placement and 104.3 um
from the cluster after detailed placement had moved it 16 um. On the final layout it found five:

+------------------------------+--------------+----------+-------+------------------------------+
| Cell                         | Unit         | Distance | Bound | Added by                     |
+==============================+==============+==========+=======+==============================+
| clkbuf_6_23_0_core_clk_regs  | clock        | 237.0 um | 200   | the clock-tree builder       |
+------------------------------+--------------+----------+-------+------------------------------+
| wire12790                    | dice_project | 127.8 um | 100   | the repair of global routing |
+------------------------------+--------------+----------+-------+------------------------------+
| place9763                    | dice_regs    | 104.3 um | 100   | the resizer after global     |
|                              |              |          |       | placement                    |
+------------------------------+--------------+----------+-------+------------------------------+
| wire12587                    | dice_regs    | 101.8 um | 100   | the repair of global routing |
+------------------------------+--------------+----------+-------+------------------------------+
| wire12888                    | dice_regs    | 100.5 um | 100   | the repair after detailed    |
|                              |              |          |       | routing                      |
+------------------------------+--------------+----------+-------+------------------------------+

A try of a third pass after the resizer (before detailed placement, in the same session) still
left place9763 107.9 um out, since detailed placement moved it after the pass, and chain 1's
scan-in buffer 200.2 um from its cluster, moved 67 um out of a blocked place. Commit e9e570d keeps
a fifth of each reach in hand and makes the last pass on the legal placement (run 19). The cells
that the clock-tree builder and the routing repairs add stand on no plan; whether the fifth in
hand covers them is judged in run 19.
