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

Each miss went into signoff/pending with its figure and cause.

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
   slews against 2.1 ns in place of 2.507 ns. First attempt.
