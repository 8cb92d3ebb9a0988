===============================================================================
Run 11: one-adder CORDIC steps, the CORDIC in one place, an east clock branch
===============================================================================

1 Setup
=======

Run 11 is the trial that chose release 1.1's RTL and flow. It was built in a worktree of its own
from an empty build folder, synthesis to the clock-tree stage at 8 threads and the route stage at
4 threads, and judged at placement, at the clock tree and at global routing. The release run
(run 12) then rebuilt everything from a clean checkout of commit b38bb74 at 8 threads.

The cause taken up comes from the run 10 record, section 4: the CORDIC's two-iteration register
steps (two carry-propagate adders in series) held about 7.9 ns of logic and wire at the slow
corner and met setup only with 0.4 to 0.5 ns of clock skew in their favour, which run 07's tree
gave them by accident because stage 0 sat by dice_project in the centre and stages 1 to 3 in the
east strip, about 1,000 um apart across the coefficient column.

2 Changes
=========

- RTL (commit 11d13ca): each two-iteration step is one sum of four words and a few bits per
  candidate, with the low-bit carry of the first iteration folded in, a comparator for the second
  direction beside the sums, and one adder (specification, section 4.2). x[19] is always 0 and is
  dropped. The stage registers are plain vectors stage_x, stage_y and stage_z.
- Placement (flow/cordic_place.tcl): the CORDIC's 491 registers are placed in nine bands down the
  east strip (y 570 to 1390 um) and locked through global placement.
- Clock tree (flow/clock_east.tcl): core_clk's 593 sinks east of the coefficient column hang on a
  buf_16 at their centroid (2131.4, 922.5 um), placed before the tree is built; the delay-cell
  balance of run 10 (flow/clock_skew.tcl) is always on, without CORDIC bands.

3 RTL forms
===========

Three forms of the step were synthesized alone (ORFS synthesis of dice_cordic, ABC area script,
slow corner, ideal clock, no wires) and then in the whole design. The first carried each
candidate as one sum at 2^m times the scale, 20 + m bits wide. It was the fastest, but the whole
design's synthesized logic grew to 377,241 um2, a starting utilization of 49.43%, outside the
floorplan check's 48% +- 1 point. The second added the low-bit carry instead (20-bit sums), and
the third also dropped x[19], whose value is always 0 in the stages' range.

+--------------------------------------+-------------------+----------------+---------------------+
| Form                                 | Worst step, alone | Area, alone    | Starting            |
|                                      | (arrival, ns)     | (um2)          | utilization         |
+======================================+===================+================+=====================+
| Release 1.0 (two adders in series)   | 5.721             | 89,625         | 48.16% (run 07)     |
+--------------------------------------+-------------------+----------------+---------------------+
| Sum at 2^m times the scale           | 4.78              | 125,094        | 49.43% (fails)      |
+--------------------------------------+-------------------+----------------+---------------------+
| 20-bit sums with the low-bit carry   | 4.96              | 116,635        | 49.13% (fails)      |
+--------------------------------------+-------------------+----------------+---------------------+
| Same, x[19] dropped (commit 11d13ca) | 4.772             | 105,553        | 48.72%              |
+--------------------------------------+-------------------+----------------+---------------------+

The arrivals of the middle two forms are read from the worst slack (required time less slack).
A first full trial with the first form and a tree split into two root buffers reached the clock
tree (setup +0.178 ns, hold +0.080 ns, spread 0.195 ns), but its insertion delay was 3.20 ns,
because the tree builder joined the port to both root buffers through long buffered wires. The
release form keeps the port's register tree for the centre and west and gives only the east strip
a buffer of its own.

4 Placement, clock tree and global routing
==========================================

Every figure below was read the same in run 11 and in the release run (run 12), which repeated
the trial from a clean checkout; the stages agree to the last digit although the route stage of
run 11 ran at 4 threads.

The placement check read 491 CORDIC registers locked and released, and the floorplan check
48.72% starting utilization. The worst CORDIC step, read with ideal clocks on the placement
estimate before any timing repair, is u_cordic.stage_y[39] to stage_x[58], 8.152 ns of data path
(run 07's placement: stage[0][99] to stage[1][19], 8.226 ns): the sign of y drives about 60 gate
inputs of the next step through the placer's buf_1 chains (1.7 ns before the first gate). After
the clock-tree stage's repair the same step reads 6.822 ns with ideal clocks, against 7.380 ns in
run 07's clock-tree database (stage[0][104] to stage[1][59]) and the 7.87 ns of the run 10
probe. Its slack with ideal clocks is +0.468 ns (run 07: -0.057 ns).

The clock-tree stage's log::

    core_clk east branch: 593 sinks, buffer at 2131.4 922.5 um
    Tree core_clk: 2827 sinks, latency 2.277 to 3.022 ns, spread 0.745 ns, window top 3.022 ns
    Delay cells added to core_clk in pass 1: 60
    Delay cells added to core_clk in pass 2: 20
    Tree core_clk: 2827 sinks, latency 2.823 to 3.024 ns, spread 0.202 ns, window top 3.022 ns
    ctl_clk root delayed by 19 buffers: ctl_clk 2.724 ns against core_clk 2.923 ns
    Tree core_clk: 2827 sinks, latency 2.837 to 3.028 ns, spread 0.191 ns, window top 3.028 ns
    Insertion delays after repair: core_clk 2.933 ns, ctl_clk 2.837 ns

The clock check on the stage's database (kit wire estimate, no SPEF) reads core_clk's spread
0.207 ns, ctl_clk's 0.050 ns and the insertion gap 0.136 ns, inside both bounds.

+-------------------------------------+----------------------+----------------------+----------------------+
| Figure (flow, slow setup, fast      | Run 07               | Run 10               | Runs 11 and 12       |
| hold)                               |                      |                      |                      |
+=====================================+======================+======================+======================+
| Setup after the clock tree's repair | +0.052 ns            | -0.067 ns            | +0.119 ns            |
+-------------------------------------+----------------------+----------------------+----------------------+
| Hold after the clock tree's repair  | not read             | not read             | +0.043 ns            |
+-------------------------------------+----------------------+----------------------+----------------------+
| Spread at the clock tree (flow)     | 0.648 ns             | 0.203 ns             | 0.191 ns             |
+-------------------------------------+----------------------+----------------------+----------------------+
| Setup at global routing, after its  | -0.856 ns (TNS       | -1.424 ns (TNS       | -0.255 ns (TNS       |
| repair                              | -81.5)               | -96.0)               | -0.960)              |
+-------------------------------------+----------------------+----------------------+----------------------+
| Global-route overflow               | 0                    | 0                    | 0                    |
+-------------------------------------+----------------------+----------------------+----------------------+

The route stage read -0.438 ns of setup on one endpoint and -0.102 ns of hold before its repair,
and +0.055 ns and +0.092 ns after it on the extracted routes. Run 11 was stopped there; the
release run went on (run 12 record).
