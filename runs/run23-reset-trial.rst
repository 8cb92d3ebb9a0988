==============================================================================
Run 23: the base with the reset mend, a trial
==============================================================================

1 Setup
=======

Run 23 is the flow of the base to GDS (``make final NUM_CORES=8``) on the RTL of commit cdfb964,
which mends the reset structure (specification, section 6.3), from an empty build folder,
followed by the base's own checks and its sign-off without ``--record`` (``make signoff-base-run
SIGNOFF_JOBS=6``). The flow inputs are those of commit b580365. A whole run of b580365 from a
clean clone (``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8``), meant as release
1.2's, started at 15:08 UTC beside it and was stopped at 15:58 in its route stage, once this
run's final layout had shown the misses below. Its synthesized netlist and its global-route
slack report were identical to this run's, as runs at a fixed thread count are, so it would have
reproduced them. No ECO stage ran. The final layout:

.. image:: img/run23-final.png

2 Verdicts
==========

The sign-off tool (no ``--record``)::

    FAIL  crossings    2 of 3 items passed, 493 s
            fail reset/core_rst_n: core_rst_n to u_core_reset.async_stage[0]: stage 1 of 2 (u_core_reset.async_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.async_stage[1], u_core_reset.sync_stage[0], [the same for ctl_rst_n]
    FAIL  clocks       14 of 16 items passed, 754 s
            fail slew/func/typ_1p20V_25C: 196.32 ps (at most 150), u_fetch.tbl_rdata[5]$_SDFFE_PN0P_/CLK; 5 of 3007 pins over
    FAIL  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL dice (not signed off): 27 passed; failed: crossings, clocks, record; not applicable: frozen, rebuilt, levels, faults

The record item compared the figures with release 1.1's runs/signoff.csv, as every run without
``--record`` does. Every other check passed: setup +0.1662 ns (func, slow), hold +0.1109 ns
(fast), electrical, IR drop 0.139%, power 35.5 mW, DRC, LVS, equivalence, gate-level simulation,
the bench, coverage and mutants.

The own checks, as printed::

    SCAN SHIFT PASS
    XCHECK PASS
    RESET CHECK PASS: 274 protected registers, 713 in their fan-in, none cleared asynchronously
    RESET RACE PASS
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 149118 instances
    CLOCK_CHECK core_clk 2817 sinks, network latency 2.373 (u_coef4.u_macro/A_CLK) to 2.629 ns (u_fetch.tbl_rdata[5]$_SDFFE_PN0P_/CLK), skew 0.256 ns
    CLOCK_CHECK ctl_clk  205 sinks, network latency 2.175 (u_regs.w_data[30]$_DFFE_PP_/CLK) to 2.347 ns (u_regs.s_axil_rdata[1]$_DFFE_PN0P_/CLK), skew 0.172 ns
    CLOCK_CHECK gap 0.240 ns exceeds 0.200 ns
    CLOCK_CHECK FAIL
    ECO_ROOM site slack 1.948 ns at u_project.cordic_i[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM FAIL
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES PASS

The reset-path check on the final netlist passed with the 44 asynchronously cleared registers
all port registers, and the reset race passed on the synthesized netlist.

3 Misses, causes and fixes
==========================

All four fixes are in commit 7605a7a.

1. **Reset crossing.** The first flop of each reset synchronizer fed the next flop and the new
   rst_n_sync chain, which the sign-off tool's reset rule forbids. dice_reset_sync is again two
   independent two-flop chains on the raw port, which can release an edge apart; the AXI4-Lite
   readys and their internal copies wait for a flop (live) that rst_n_sync clears, so that both
   rise at the same edge. On the new synthesized netlist, with its database standing in for the
   final one, the tool's reset crossing item passes with its 6 crossings (its shift-mode item
   then fails on 383 unlisted crossings from the raw resets, because that netlist has no scan
   chains; on a layout with chains the tool does not search shift mode).
2. **ECO room, 1.948 ns against 2 ns.** The fix stage's site repair estimated 2.042 ns, and its
   routes cost 0.094 ns. The worst path started at g_lane[0].u_lane.acc[0], which drove 230 fF
   at 0.74 ns of slew. The repair now aims 0.1 ns higher and runs again on the extracted routes
   while the routed slack is under 2.02 ns, at most twice.
3. **Insertion gap, 0.240 ns against 0.20 ns.** The route stage's three rounds each put one buf_2
   at ctl_clk's root, while each round's core_clk balance raised core_clk too: the gap went from
   0.350 to 0.306, 0.288 and 0.195 ns. The fix stage's larger flops (coefficient capture
   registers taken to sdfrbpq_2 for load) then added 0.045 ns. A round now chains as many buf_2
   as bring the gap to about 0.08 ns.
4. **Clock-pin slew, 196.32 ps against 150 ps at the typical corner**, on five tbl_rdata flops.
   Their leaf clkbuf_leaf_131_core_clk_regs, with leaves 130, 126, 125 and 123, stood at
   y = 1088.6 um on the north edge of a macro, 190 to 200 um from their registers in the channel
   below. The far-register pass had judged them before the legalisation after the tree's repair,
   which put them there. The pass now runs again after that legalisation; a leaf whose registers
   lie close together moves to them, and far registers more than 100 um apart get a buffer for
   each group.

4 Fixes shown on this run's databases
=====================================

Each fix of the flow ran on a copy of this run's build with the stage alone.

The fix stage of commit 7605a7a on this run's routed database (``make -o build/flow/route.done
fix final``)::

    ECO A site setup slack before: 1.164 ns
    ECO A site setup slack after repair (estimate for changed nets): 2.044 ns
    Load round 1: drivers above five sixths of their limit: 0
    Site round 1: ECO A site setup slack, routed: 1.960 ns
    Site round 1: estimate for changed nets 2.160 ns
    Site round 2: ECO A site setup slack, routed: 2.151 ns
    Load violations left: 0
    Slew violations left: 0

and on its final layout ``scripts/check_eco_room.tcl`` read 2.151 ns. The clock-tree stage of
that commit on this run's placement (``make -o build/flow/place.done cts``) moved leaves 130, 131,
126, 122, 127 and 132 to their registers and gave leaves 125 and 123 a buffer for their far
registers after the legalisation. The largest distance from a clock buffer to a flop that it
clocks went from 200.3 um (clkbuf_leaf_125_core_clk_regs) to 151.9 um. The route-stage change to
the ctl_clk root delays and the RTL change were not run on this run's databases: they change
the tree's balance and the netlist, so the next whole run shows them.
