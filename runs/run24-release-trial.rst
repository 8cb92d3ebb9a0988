==============================================================================
Run 24: a whole run of the reset mend, a trial
==============================================================================

1 Setup
=======

Run 24 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` from a fresh clone of
commit 7605a7a, with signoff/pending empty and a build folder under /var/cache that started
empty, meant as release 1.2's run with the reset mend. Synthesis began at 16:28 UTC, the clock
tree at 16:36, routing ended at 17:27:58, the fix stage at 18:06 and the final stage at
18:08:23 (1 h 41 min from the start). ECO A's stage ran from 18:09 to 18:30 and stopped in
``scripts/eco_netlist_names.py`` with "2 mapped registers are not cells ... first _57931_", so
the make ended there and no sign-off of any level ran. The base's own checks and its sign-off
were then started by hand on the clone (``make signoff-base-run SIGNOFF_JOBS=4``, 18:33); the
machine was restarted at about 18:57 with the sign-off tool's checks still running, and the
build folder was lost with it, so the tool's verdicts and the spare check's verdict were not
read. Synthesis gave 32,478 cells (1,579,959 um2 of chip area with the macros).

Run 24's final layout and its unit map:

.. image:: img/run24-final.png

.. image:: img/run24-units.png

2 Figures read
==============

The flow's stage reports::

    cts    WNS +0.300 ns, hold +0.115 ns
    route  WNS -1.475 ns at the stage's end
    fix    WNS +0.093 ns
    final  setup +0.101 ns (slow), hold +0.110 ns (fast)

The fix stage's routed ECO A site slack: 1.344 ns before site round 1, 1.641 ns before site
round 2, and 1.765 ns at the end. The route stage's ctl_clk rebalance put five delays at the root and
took the insertion gap from 0.571 to 0.136 ns.

The own checks that were read, on the final layout::

    SCAN SHIFT PASS (chains of 205, 400, 401, 399, 401, 400, 400 and 400 flops)
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 712 in their fan-in, none cleared asynchronously
    RESET RACE PASS
    floorplan check: PASS (48.77%)
    PLACE_CHECK PASS
    CLOCK_CHECK core_clk skew 1.001 ns; gap 0.108 ns
    CLOCK_CHECK FAIL
    ECO_ROOM site slack 1.765 ns at u_project.cordic_q[17] (at least 2.0 ns)
    ECO_ROOM FAIL
    LEAF_SLOTS PASS
    power sources: PASS

The spare plan reported 171 clusters (104 general, 67 in the east strip).

3 Misses, causes and fixes
==========================

1. **ECO A stopped on two register names.** Synthesis named two registers with plain numbered
   names (such as _57931_), which the renaming of ECO A's mapped netlist did not accept as
   cells. Commit 627c8fa reads such names; on run 24's ECO A netlist it renamed the two
   registers.
2. **core_clk spread, 1.001 ns against 0.30 ns.** The clock pin u_smp2.u_macro/A_CLK arrived at
   1.626 ns, far earlier than the tree's other sinks: the clock-tree stage had hung it on
   delaybuf_12_core_clk, a delay of the root chain, as the tree buffer nearest the macro. Commit
   7df97ae hangs a macro clock pin only on a tree buffer within 150 um that arrives within
   0.25 ns of the macro's capture registers, and else on a leaf of its own. On a copy of run
   24's placement the clock-tree stage of that commit put the SRAM clock pins within 0.106 ns of
   each other (0.188 ns at the tree's estimate), and the route stage's balance read a core_clk
   spread of 0.200 ns and a gap of 0.094 ns. That copy's later stages were lost with the
   machine, so its fix-stage site slack was not read.
3. **ECO room, 1.765 ns against 2.0 ns.** The worst path ran from a lane's accumulator
   (acc[14]) to the site, with its launch clock at 2.848 ns and its capture clock at 2.523 ns:
   0.325 ns of skew against it, part of the spread of item 2. The two site rounds raised the
   routed slack by 0.297 and 0.124 ns and stopped at their limit. Commit 228768a allows four
   rounds; the next whole run shows both fixes together.
