==============================================================================
Run 31: the crossing room, stopped in the route stage
==============================================================================

1 Setup
=======

Run 31 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit f947cd7 with an empty build folder, started at 15:15 UTC beside run 30. Commit f947cd7
adds, against commit ffc47fb:

- flow/crossing_room.tcl: 0.85 ns of setup uncertainty from ctl_clk to core_clk from global
  placement to detailed routing (0.50 ns in constraints/func.sdc);
- flow/split_nets.tcl: the fix stage, ECO A and ECO B, and ECO C read their last extraction with
  scripts/spef_split_nets.py and route each split net again, for up to three rounds.

The stages ended at these times (UTC): synthesis 15:16, floorplan 15:16, placement 15:23 and
clock tree 15:27. The route stage stopped at 16:56 in its last repair round; no layout, no
picture and no sign-off came of the run.

2 Where it stopped
==================

The route stage's repair on the extracted routes (flow/route_repair.tcl) read, after its rounds
(the flow's constraints, with the crossing room)::

    Routed, after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow       -0.393     -1.301      0.255      0.000
    fast        2.617      0.000      0.066      0.000

with the worst endpoint u_fetch.tbl_rdata[12], about -0.04 ns at the constraints' 0.50 ns. Its
last round sized 4 cells and swapped pins on 4 (worst -0.140 ns, now at
u_project.cordic_q[17], whose site room the flow also carries), legalised, and then stopped on
the incremental global route of the changed nets::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in
    the DRC Viewer.
    Error: route_repair.tcl, 228 GRT-0116

On the clock-tree stage's placement estimate the worst crossing path read 0.862 ns at 0.50 ns
of uncertainty (run 30: 0.837 ns), so the room changed little before the routes: those paths
become critical only on the routed wires.

3 What followed
===============

Commit 6aed675 lets every incremental global route after detailed routing allow congestion
(route_repair.tcl, route_fix.tcl, eco.tcl, eco_metal.tcl) and adds crossing rounds to the fix
stage: while the worst ctl_clk to core_clk slack is under 0.30 ns, those paths are sized with
0.85 ns of uncertainty and the changed nets routed again, for two rounds at most. Run 32 is its
whole run.
