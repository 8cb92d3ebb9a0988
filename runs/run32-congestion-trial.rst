==============================================================================
Run 32: crossing room with congestion allowed, stopped in the route stage
==============================================================================

1 Setup
=======

Run 32 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` in a fresh clone of
commit 6aed675 with an empty build folder, started at 16:59 UTC. Commit 6aed675 adds, against
run 31's commit f947cd7, ``-allow_congestion`` on every incremental global route after detailed
routing (route stage repair, fix stage, ECO stages) and the fix stage's crossing rounds. At
18:25, while the route stage ran, the clone's checkout was moved to commit 2e8319a, which
changes flow/route_fix.tcl alone (section 3); the route stage's inputs are the same in both
commits. The stages ended at these times (UTC): synthesis 17:00, floorplan 17:00, placement
17:07 and clock tree 17:11. The route stage stopped at about 18:38; no layout, no picture and no
sign-off came of the run.

2 Where it stopped
==================

The stages to the route stage's last repair round repeat run 31's: the same slack before the
round (-0.393 ns at u_fetch.tbl_rdata[12], with the crossing room) and after its sizing
(-0.140 ns). The incremental global route of the changed nets now warned instead of stopping::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in
    the DRC Viewer.
    Routing 92 changed nets again after the last round

and the detailed router then refused the guides::

    [ERROR DRT-0352] Input route guides are congested.

So the room on the crossing paths from global placement on is not kept: commit f8b462e removes
flow/crossing_room.tcl and returns the route stage to commit ffc47fb, and keeps the room in the
fix stage alone.

3 The fix stage's folder
========================

The fix stage of commit 6aed675, run alone on run 30's routes, stopped after its first crossing
round (FLW 1131): flow/spares.tcl, which the fix stage sources, sets a global ``work`` to the
spare plan's folder, and the split rounds looked for the last extraction there. Commit 2e8319a
makes them read the stage's own folder (DICE_FIX_WORK). Run 30's record, section 4, gives that
trial.
