==============================================================================
Run 28: the ECO A site's room as a flow constraint, a trial stopped after GDS
==============================================================================

1 Setup
=======

Run 28 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=6`` in a fresh clone of
commit 8bfbb43 with an empty build folder, started at 00:50 UTC beside run 27. Commit 8bfbb43
adds flow/site_room.tcl: the 36 rounded registers of the ECO A site (u_project.cordic_i and
cordic_q) take 2.35 ns of setup uncertainty (core_clk's 0.25 ns, the 2 ns of room of the
specification, section 10, and 0.1 ns of margin) before global placement and after the tree's
constraints are read, and write_sdc carries it into global and detailed routing. The fix and
final stages and the sign-off tool read constraints/func.sdc, without it. The final stage ended
at 02:15. The make was stopped at 02:27, during ECO A's stage, because the clock check of the
final layout failed (section 3); no sign-off ran.

Run 28's final layout and its unit map:

.. image:: img/run28-final.png

.. image:: img/run28-units.png

2 The site's slack, stage by stage
==================================

Worst setup slack at the 36 site registers' D pins, at the slow corner with constraints/
func.sdc, against run 27 (commit 022b6bd, the same synthesis and floorplan, without the
constraint). The placement and global-route figures come from a scratch OpenROAD session on
each stage's database (signal wire estimate at 1.12 times capacitance, 5% late derates,
propagated clocks after the tree); the fix-stage figure is the fix stage's own line, the final
figure scripts/check_eco_room.tcl.

+-------------------------------+-----------------+-----------------+
| Stage                         | Run 27          | Run 28          |
+===============================+=================+=================+
| Placement (ideal clocks)      | 1.085 ns        | 1.839 ns        |
+-------------------------------+-----------------+-----------------+
| Clock tree                    | 0.947 ns        | 2.217 ns        |
+-------------------------------+-----------------+-----------------+
| Global routing                | -0.503 ns       | 1.623 ns        |
+-------------------------------+-----------------+-----------------+
| Fix stage, routed             | 1.608 ns        | 2.111 ns        |
|                               | (four rounds)   | (one round)     |
+-------------------------------+-----------------+-----------------+
| Final layout, ECO room check  | 1.608 ns        | 2.111 ns (PASS) |
+-------------------------------+-----------------+-----------------+

The rounded Q registers stay where they were, by the CORDIC's start registers in the north-east
(centroid 1626, 1329 um); the placer's repair and the tree stage's repair now drive the long
wires of the pair sum with buf_8 and buf_16 cells. On the final layout the worst site path runs
from g_lane[3].u_lane.acc[1] to u_project.cordic_q[17], with its launch clock 0.230 ns after
its capture clock.

The flow's final report read setup +0.034 ns (u_regs.tbl_word[0] to u_fetch.tbl_rdata[21])
and hold +0.079 ns, against +0.196 and +0.094 ns in run 27.

3 Clock check
=============

::

    CLOCK_CHECK core_clk 2816 sinks, network latency 2.254 (u_smp2.u_macro/A_CLK) to 2.625 ns
                (g_lane[2].u_lane.acc[14]$_DFF_P_/CLK), skew 0.372 ns
    CLOCK_CHECK core_clk skew 0.372 ns exceeds 0.300 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.294 to 2.378 ns, skew 0.084 ns
    CLOCK_CHECK insertion gap between the trees 0.103 ns
    CLOCK_CHECK FAIL

The clock-tree stage hung u_smp2's two clock pins directly on the branch buffer
clkbuf_6_20_0_core_clk_regs, which also drives three later subtrees. After the tree the SRAM
clock pins' earliest read 1.729 ns against the latest sink's 2.086 ns; the route stage's clock
rounds, whose delay cells go ahead of whole tree cells and never push a sink past the top, left
the earliest sink at 2.221 and 2.216 ns after their first two rounds, and u_smp2's pins read
2.220 ns on the final layout in the flow's own report. Every
other sink group lay within 0.225 ns on the final layout (build/flow/reports/
final.clock_groups.rpt). Commit 410578c gives such SRAM clock pins a buf_16 chain of their own;
on this final layout a pass of it put two cells ahead of u_smp2's pins, which then read 2.416 ns
on placement estimates for the new nets.

4 What follows
==============

Run 29 is the whole run of commit 410578c, which holds both changes.
