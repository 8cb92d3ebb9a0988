==============================================================================
Run 22: release 1.2's whole run, a trial
==============================================================================

1 Setup
=======

Run 22 is ``make signoff SIGNOFF_ARGS="--record --release" NUM_CORES=8`` from a fresh clone of
commit 7b99f6a, with signoff/pending empty and a build folder under /var/cache that started
empty. It ran end to end by the make from 04:14:10 to 06:10:44 UTC (1 h 56 min): synthesis to
GDS by 04:59, ECO A by 05:05, then the base's and ECO A's own checks and sign-offs beside ECO B's
stage, and ECO B's sign-off beside ECO C's stage and sign-off. Nothing was committed while it
ran. Every level failed its ``--record`` sign-off, so the make ran no ``--release`` pass and no
release was made. The run is recorded as the trial that it turned out to be; its
runs/signoff.csv stays in the clone, and the committed runs/signoff.csv is still release 1.1's.

Run 22's final layout and its unit map, with the 2,600 spare instances in pink:

.. image:: img/run22-final.png

.. image:: img/run22-units.png

2 Verdicts
==========

+----------------+------------------------------------------------+----------------------------------+
| Level          | Sign-off tool (``--record``)                   | Own checks                       |
+================+================================================+==================================+
| dice           | SIGNOFF FAIL: 28 passed; failed: electrical    | scan shift, four-state,          |
|                | (1 fast-corner slew pin); setup +0.0815 ns,    | floorplan, place, clock, ECO     |
|                | hold +0.0954 ns                                | room, leaf slots and feed points |
|                |                                                | pass; the spare check fails (1   |
|                |                                                | cell)                            |
+----------------+------------------------------------------------+----------------------------------+
| dice_eco_a     | SIGNOFF FAIL: 29 passed; failed: electrical    | scan shift, four-state, feed     |
|                | (the base's pin); setup +0.0776 ns, hold       | points, ECO count (251 of 300)   |
|                | +0.0952 ns                                     | and the spare check pass         |
+----------------+------------------------------------------------+----------------------------------+
| dice_eco_b     | SIGNOFF FAIL: 29 passed; failed: electrical    | scan shift, four-state, feed     |
|                | (the base's pin and 1 load); setup +0.0777 ns, | points, ECO count (235 of 300)   |
|                | hold +0.0962 ns                                | and the spare check pass         |
+----------------+------------------------------------------------+----------------------------------+
| dice_eco_c     | SIGNOFF FAIL: 29 passed; failed: electrical    | scan shift, four-state, feed     |
|                | (ECO B's two items alone); frozen 8 of 8 with  | points and ECO count (0 against  |
|                | the base layers, equivalence, antenna,         | 0) pass                          |
|                | routing, LVS, DRC and slack pass               |                                  |
+----------------+------------------------------------------------+----------------------------------+

The tool's lines of the failing items::

    SIGNOFF FAIL dice (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 1295 s
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_coef2.u_macro/A_DIN[24] 0.3901 ns (at most 0.38)
            fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_coef2.u_macro/A_DIN[24] 0.3901 ns (at most 0.38)
    SIGNOFF FAIL dice_eco_b (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fetch.coef_word[295]$_DFF_P_/Q 302.8 fF (at most 300)
    SIGNOFF FAIL dice_eco_c (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SPARES reach miss hold13045 (u_regs) 108.3 um > 100 um at (1669.2, 943.1), nearest cluster 70

The own checks on the base, as printed::

    scan shift: chains 0: 199, 1: 403, 2: 408, 3: 398, 4: 402, 5: 403, 6: 403, 7: 403
    SCAN SHIFT PASS
    XCHECK PASS
    utilization 48.72% (logic 355118 um2, macros 1156985 um2, core 3103689 um2), target 48.0%
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 148342 instances
    CLOCK_CHECK core_clk 2835 sinks, network latency 2.055 (u_out.entry[403]$_DFF_P_/CLK) to 2.295 ns (u_fetch.info_tail[0][69]$_DFF_P_/CLK), skew 0.240 ns
    CLOCK_CHECK ctl_clk  199 sinks, network latency 1.986 (u_regs.w_data[18]$_DFFE_PP_/CLK) to 2.175 ns (u_regs.tbl_wdata[28]$_SDFFE_PN0P_/CLK), skew 0.190 ns
    CLOCK_CHECK insertion gap between the trees 0.094 ns
    CLOCK_CHECK PASS
    ECO_ROOM site slack 2.200 ns at u_project.cordic_i[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    SPARES count 157 clusters, 94 general, 63 east: ok
    SPARES reach 1 of 30556 cells beyond their bound: 1 faults
    SPARES FAIL

The clock-gap mend of commit 5c9df0e held: the routed balance delayed ctl_clk's root in its second
round (gap 0.162 ns, then 0.074 ns on the routed wires) and the check read 0.094 ns on the final
layout, against 0.210 ns in run 19. The ECO diode rule of commit 394d8df held too: ECO B's
electrical check has no diode pin among its misses.

3 Figures
=========

+-------------------------------------+--------------------+--------------------+--------------------+
| Figure (sign-off tool unless noted) | Run 16 (release    | Run 19             | Run 22             |
|                                     | 1.1)               |                    |                    |
+=====================================+====================+====================+====================+
| Base setup, func, slow              | +0.0535 ns         | +0.0802 ns         | +0.0815 ns         |
+-------------------------------------+--------------------+--------------------+--------------------+
| Base hold, fast                     | +0.0873 ns         | +0.0608 ns         | +0.0954 ns         |
+-------------------------------------+--------------------+--------------------+--------------------+
| Worst load (slow corner, on the     | 299.9 fF,          | 293.3 fF,          | 298.6 fF,          |
| sign-off tool's extraction)         | coef_word[206]     | coef_word[295]     | coef_word[265]     |
+-------------------------------------+--------------------+--------------------+--------------------+
| Cell area                           | 532,122 um2        | 554,690 um2        | 554,960 um2        |
+-------------------------------------+--------------------+--------------------+--------------------+
| Clock check: spreads, gap           | 0.201, 0.147,      | 0.234, 0.176,      | 0.240, 0.190,      |
|                                     | 0.158 ns           | 0.210 ns           | 0.094 ns           |
+-------------------------------------+--------------------+--------------------+--------------------+
| Static IR drop, power               | 0.182%, 35.1 mW    |                    | 0.170%, 34.9 mW    |
+-------------------------------------+--------------------+--------------------+--------------------+
| ECO A: cells, setup, patched        | 250, +0.0536 ns,   | 252, +0.0786 ns    | 251, +0.0776 ns,   |
| registers (stage)                   | +0.422 ns          |                    | +0.570 ns          |
+-------------------------------------+--------------------+--------------------+--------------------+
| ECO B: cells, setup, patched        | 231, +0.0536 ns,   | 232, fail          | 235, +0.0777 ns,   |
| registers (stage)                   | +0.993 ns          |                    | +1.297 ns          |
+-------------------------------------+--------------------+--------------------+--------------------+

The latency by sink group on the final layout (slow corner, no derates, ns):

+-----------+-----------------------+--------+--------+--------+--------+
| Clock     | Group                 | Sinks  | Min    | Max    | Spread |
+===========+=======================+========+========+========+========+
| core_clk  | dice_out              | 556    | 2.013  | 2.204  | 0.191  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | CORDIC, dice_post     | 577    | 2.053  | 2.190  | 0.136  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | S capture             | 128    | 2.084  | 2.102  | 0.018  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | Lanes                 | 451    | 2.040  | 2.140  | 0.099  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | dice_fetch, other     | 575    | 2.049  | 2.257  | 0.208  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | dice_project          | 346    | 2.041  | 2.202  | 0.160  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | dice_ingest           | 172    | 2.045  | 2.213  | 0.168  |
+-----------+-----------------------+--------+--------+--------+--------+
| core_clk  | SRAM clock pins       | 15     | 2.035  | 2.256  | 0.221  |
+-----------+-----------------------+--------+--------+--------+--------+
| ctl_clk   | ctl_clk               | 199    | 1.968  | 2.157  | 0.189  |
+-----------+-----------------------+--------+--------+--------+--------+

4 Spare cells
=============

The plan placed 130 clusters after global placement, 4 after the scan chains, 11 on the legal
placement, 9 after the clock tree and 3 after the repair of global routing: 157 clusters (94
general, 63 east) with 1,822 gates (346 AND2, 220 buffers, 157 of each other type), 220 diodes,
546 tie cells and 12 spare flops. With their ties they cover 23,876 um2, 0.77 points of the core:
starting utilization 48.72% without them, 49.49% with them. That is 6% of the 30,556 standard cells
that the check counts, against the first estimate of about 500 gates (2%). The specification,
section 10.1, gives the reasons: the reach rule must hold along the macro channels, over dice_regs
under the north edge, over dice_project spread among the lanes and over dice_post at 50 um, with
a fifth of each reach in hand.

The spare check on the final layout, worst cell of each reach class:

+--------------------------------+--------+--------------------+--------------------------------+
| Class (bound)                  | Cells  | Worst distance     | Cell                           |
+================================+========+====================+================================+
| dice_post (50 um)              | 1,077  | 41.1 um (+8.9)     | _51512_                        |
+--------------------------------+--------+--------------------+--------------------------------+
| dice_regs (100 um)             | 1,127  | 108.3 um (-8.3)    | hold13045                      |
+--------------------------------+--------+--------------------+--------------------------------+
| dice_cordic (100 um)           | 9,179  | 80.8 um (+19.2)    | _29782_                        |
+--------------------------------+--------+--------------------+--------------------------------+
| dice_out (100 um)              | 1,815  | 80.1 um (+19.9)    | _46771_                        |
+--------------------------------+--------+--------------------+--------------------------------+
| dice_project (100 um)          | 1,801  | 80.2 um (+19.8)    | u_project.ambient_delay[8][3]  |
+--------------------------------+--------+--------------------+--------------------------------+
| Other units (200 um)           | 15,557 | 159.9 um (+40.1)   | u_fetch.coef_word[90]          |
+--------------------------------+--------+--------------------+--------------------------------+

``make report-spares-added`` lists the cells of the final layout that were not in the database of
the pass after global routing, with their distance to the nearest cluster. There are 259: the
route stage's clock delay cells and repair cells (hold13xxx, 31 of them clock cells) and the fix
stage's buffers. No pass of the plan saw them. All but hold13045 stand within their bound, the
next closest to its bound being hold13110 of dice_project at 70.8 um of 100 um and hold13035 of
dice_out at 61.4 um::

    SPARE_ADDED 259 of 30556 cells are not in the earlier database
    SPARE_ADDED hold13045                                u_regs        108.3 um of 100 um, margin   -8.3 um, cluster 70
    SPARE_ADDED hold13110                                u_project      70.8 um of 100 um, margin   29.2 um, cluster 89
    SPARE_ADDED hold13035                                u_out          61.4 um of 100 um, margin   38.6 um, cluster 19

hold13045 is one of the 14 hold cells of the route stage's repair after detailed routing. Its
legalization, with every unchanged cell locked, moved cells by up to 171.7 um, which took it out of
its cluster's reach.

5 ECO C
=======

+----------------------------------+--------------------------------------------------------+
| Item                             | Run 22                                                 |
+==================================+========================================================+
| Patch                            | 31 cells: 30 and2_1, 1 inv_2                           |
+----------------------------------+--------------------------------------------------------+
| Spares used                      | 30 sg13g2_and2_1, 1 sg13g2_inv_2, 4 sg13g2_buf_2 (the  |
|                                  | select's tree for 30 loads); no diode                  |
+----------------------------------+--------------------------------------------------------+
| Nets rerouted                    | 85, no antenna violation                               |
+----------------------------------+--------------------------------------------------------+
| Frozen (sign-off tool)           | 8 of 8 items, base layers and placement among them;    |
|                                  | cells added, removed, resized and moved 0 (goal 0)     |
+----------------------------------+--------------------------------------------------------+
| Masked registers (31), extracted | setup +4.535 ns at the slow corner (result_data[8]),   |
|                                  | hold +0.256 ns at the fast corner (result_data[12])    |
+----------------------------------+--------------------------------------------------------+

Equivalence with ECO C's resynthesized RTL, antenna, routing, LVS, DRC, slack, the bench and
gate-level simulation all passed. Its electrical check failed on ECO B's two items alone, which it
inherits unchanged.

6 Misses, causes and fixes
==========================

Each miss went into signoff/pending with its figure and cause, and each fix was shown on this
run's databases before it was committed (section 7).

1. **Slew at u_coef2.u_macro/A_DIN[24], 0.3901 ns against 0.38 ns at the fast corner** (base,
   and so every ECO). The fix stage read the pin over its limit, sized its driver wire11265 from
   buf_8 to buf_16, and then judged the pin again on the old wire, where it passed. The larger
   cell moved in legalization, its net was routed again, and the new route left the pin 0.010 ns
   over. In run 17 (A_DIN[27]) and run 19 (this pin) the pin was still over its limit after the
   resize and took a buf_4 of its own (commit 7ee3a21); here the resize alone brought it under the
   limit on the old wire. Fix: a macro input over its limit gets a buf_4 at the pin, and its
   driver is left as it is. This is the third change to the fix stage for this class of pin.
2. **Spare reach of hold13045, 108.3 um against 100 um** (base). Cells added after the pass on
   the global routes stand on no plan (section 4). Fix: the fix stage runs one more pass of the
   plan after its own legalization, for every cell added since, legalizes the new clusters with
   every other cell locked, and routes their tie nets with the fix stage's changed nets. Second
   attempt at this item (fbe075d added the pass after global routing).
3. **Load on u_fetch.coef_word[295]/Q, 302.8 fF against 300 fF** (ECO B, and so ECO C). The net
   read 277.9 fF on the base and on ECO A. ECO B's routing detoured it, by about 125 um of wire,
   while ECO B changed none of its pins. The base left the coefficient word's registers with no
   room: its worst load was 298.6 fF. Fix: the fix stage sizes up every driver whose load is more
   than five sixths of its own limit (250 fF for a flop's 300 fF), as its slew step already reads
   slews against 2.1 ns in place of 2.507 ns, and in rounds on its own new routes (commit
   eb77fc6, section 7). First attempt.

7 Fixes shown on run 22's databases
===================================

Each fix ran on run 22's routed database in a copy of its own, at 6 threads, with the fix stage
and the final stage alone (``make -o build/flow/route.done fix final``), followed by the base's
own checks and sign-off (``make signoff-base-run``, without ``--record``) and the ECO stages on
the new base.

The first copy had commit ecb30ab (macro-pin buffer, load margin, spare pass). Its fix stage::

    Load: u_fetch.coef_word[295]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (u_fetch.coef_word[295]$_DFF_P_/Q, 291.4 fF of 300 fF)
    Drivers sized up for load: 34
    Slew: buf_4 at the macro pin u_coef2.u_macro/A_DIN[24]
    Drivers sized up for slew: 6, slew buffers: 6, buffers at macro pins: 1, buffers at slow pins: 0
    spare_plan: 1 more clusters, 0 in the east strip
    [INFO FLW-1105] Spare cells placed in the fix stage: 14, placement violations
    Load violations left: 0
    Slew violations left: 0

The base's own checks all passed, the spare check among them (158 clusters, worst margin +8.9 um
at a dice_post cell), with the clock check at 0.231 ns, 0.191 ns and 0.088 ns. The sign-off tool
passed every check but the record, electrical and slack included (setup +0.0979 ns, hold
+0.0958 ns); the record item compared the cell area and the excepted endpoints with release 1.1's
runs/signoff.csv, since this run had no ``--record``. ECO B's sign-off on that base passed
electrical and slack, and ECO C's electrical, slack and frozen checks passed on its metal-only
change of that ECO B (``signoff run signoff/dice_eco_c.toml --only electrical,slack,frozen``).

The sign-off tool's extraction of that base showed the fix stage's own routing at work on nets
that it had not changed: u_fetch.coef_word[84] read 241.5 fF before the stage and 286.7 fF after
it, coef_word[192] 250.1 and 274.7 fF. Such a net leaves an ECO as little room as run 22's base
did, so commit eb77fc6 adds the load rounds on the stage's new routes. The second copy had that
commit. Its fix stage sized the same 34 drivers, then::

    Load round 1: drivers above five sixths of their limit: 6
    Load: u_fetch.coef_word[84]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 (u_fetch.coef_word[84]$_DFF_P_/Q, 286.7 fF of 300 fF)
    Load round 2: drivers above five sixths of their limit: 0
    ECO A site setup slack, routed: 2.205 ns
    Load violations left: 0
    Slew violations left: 0

On that base every own check passed: scan shift, four-state, floorplan, place, the clock check
(0.232 ns, 0.191 ns, 0.088 ns), ECO room (2.205 ns), leaf slots, feed points and the spare check
(158 clusters, 1,832 gates, worst margin +8.9 um). ``make report-spares-added`` gave hold13045 at
79.6 um of 100 um from the new cluster 157, and every other cell added after the pass on the
global routes within its bound as before. The sign-off tool's verdict was::

    FAIL  electrical   19 of 20 items passed, 1277 s
            fail pending/slew/*/fast_1p32V_m40C: nothing fails under the pending row dice*:electrical:slew/*/fast_1p32V_m40C: remove the row
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 5.5526e+05, recorded as 5.3212e+05 (within 1.06e+04)
            fail excepted_endpoints: 810, recorded as 816 (within 0.02)
    SIGNOFF FAIL dice (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

that is, every electrical item passed and only run 22's pending row failed, since nothing failed
under it; the record item failed as in the first copy. Setup read +0.0984 ns and hold +0.0954 ns.
On the sign-off tool's extraction of that base the heaviest load is u_fetch.coef_word[90] at
248.4 fF, 0.83 of its 300 fF (run 22: 298.6 fF). signoff/pending was then emptied in the copy and
in the repository, and the ECO sign-offs ran on that base:

+----------------+----------------------------------------------+-------------------------------------+
| Level          | Sign-off tool (no ``--record``)              | Own checks                          |
+================+==============================================+=====================================+
| dice_eco_a     | 30 passed, record failed (as for the base);  | spare check against the base, scan  |
|                | electrical 19 of 19; setup +0.0973 ns, hold  | shift, four-state, feed points, ECO |
|                | +0.0948 ns                                   | count (249 of 300) pass             |
+----------------+----------------------------------------------+-------------------------------------+
| dice_eco_b     | 30 passed, record failed; electrical 19 of   | spare check against ECO A, scan     |
|                | 19, frozen 7 of 7; setup +0.0981 ns, hold    | shift, four-state, feed points, ECO |
|                | +0.0954 ns                                   | count (233 of 300) pass             |
+----------------+----------------------------------------------+-------------------------------------+
| dice_eco_c     | 30 passed, record failed (runs/signoff.csv   | scan shift, four-state, feed        |
|                | has no row for it before a ``--record``      | points, ECO count (0 against 0)     |
|                | run); electrical 19 of 19, frozen 8 of 8;    | pass                                |
|                | setup +0.0982 ns, hold +0.0942 ns            |                                     |
+----------------+----------------------------------------------+-------------------------------------+

ECO C used the same 35 spares and rerouted 85 nets; its masked registers read +4.810 ns of setup
at the slow corner and +0.256 ns of hold at the fast corner. Nothing failed under any of run
22's four pending rows on these databases, so the rows were taken out. These are results of the
stages on run 22's routed database, not of a whole run: the next whole run builds every stage
again from the new commit.

8 What limits setup and load
============================

The worst setup paths and loads were read on run 19's final database, the last base that read
SIGNOFF PASS, in an OpenROAD session outside the flow that loads it as the sign-off tool's timing
deck of that run does (slow corner, 1.12 times the extracted capacitance, 5% derates). It gave the sign-off figures exactly: setup +0.0802 ns, worst load 293.3 fF, worst slew
0.528 ns.

The 50 worst setup endpoints are all reads of a macro into dice_fetch: 7 from the class buffer's
B_DOUT into u_fetch.coef_addr (+0.080 to +0.377 ns), 32 from u_smp3 and 11 from u_smp2 into
u_fetch.sample_word (+0.460 to +0.492 ns). The worst path, broken down:

+--------------------------------------------------+-------------+
| Part of u_cls.u_macro/B_DOUT[7] to               | ns          |
| u_fetch.coef_addr[7]/D                           |             |
+==================================================+=============+
| Launch clock at B_CLK                            | 2.348       |
+--------------------------------------------------+-------------+
| Macro, B_CLK to B_DOUT[7] (6.444 without derate) | 6.766       |
+--------------------------------------------------+-------------+
| Two repeaters (buf_4, buf_16)                    | 0.372       |
+--------------------------------------------------+-------------+
| mux2_2 into the register, 100.2 fF load          | 0.402       |
+--------------------------------------------------+-------------+
| Nets                                             | 0.054       |
+--------------------------------------------------+-------------+
| Arrival                                          | 9.942       |
+--------------------------------------------------+-------------+
| Period, capture clock, reconvergence credit      | 8.333,      |
|                                                  | 2.246,      |
|                                                  | 0.117       |
+--------------------------------------------------+-------------+
| Setup time, uncertainty                          | 0.424, 0.25 |
+--------------------------------------------------+-------------+
| Required                                         | 10.022      |
+--------------------------------------------------+-------------+
| Slack                                            | +0.080      |
+--------------------------------------------------+-------------+

The macro's access time sets the path: with its derate it takes 81% of the period, and leaves
0.83 ns for everything after the pin. Of that, the distance costs about 0.6 ns. B_DOUT[7] stands
at (1371.7, 720.9) um on the class buffer's south edge and the register at (1723.6, 1094.5) um
between u_coef3 and u_coef4, with 1,120 um of routed wire through two repeaters. The clock helps
by 0.015 ns once the reconvergence credit is counted, and the 5% derates cost the path 0.475 ns,
0.322 ns of it on the macro arc. The next speed job would place the address mux and
u_fetch.coef_addr[7:0] beside the class buffer's read pins (about +0.6 ns, an estimate from the
path's parts), since their outputs have at least 4.67 ns to spare on their way to the
coefficient macros. Registering the class read before the mux would add about 0.4 ns more at
the same latency, and feeding the class buffer's clock pins ahead of the delay cell
clkdly_rt_25 about 0.11 ns. Useful skew at the capture registers is bounded by their fast hold
of +0.167 to +0.197 ns.

The worst load of run 19 is u_fetch.coef_word[295] at 293.3 fF against 300 fF (run 16:
coef_word[206] at 299.9 fF; run 22: coef_word[265] at 298.6 fF). The ten heaviest nets are all
driven by the Q of an sg13g2_sdfrbpq_1, with 3 or 4 loads, and wire is 96 to 97% of each load.
They cross the coefficient column (x 1,245 to 2,030 um) or the sample buffers, and run up to 2.8
times their bounding box: coef_word[295] goes round u_coef3 and u_coef4 on Metal4 for 1,526 um of
wire. Fanout plays no part. The fix stage now sizes every such flop above 250 fF (section 7),
which leaves 0.83 of the limit as the worst ratio on run 22's database; moving the coefficient
word's registers to their macros' side of the column would shorten the wires themselves. The
worst slew of run 19, 0.528 ns against 0.595 ns at the slow corner, is at
u_coef2.u_macro/A_DIN[27], on a 1,582 um net from a buf_8 in the channel north of it.
