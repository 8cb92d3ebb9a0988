==========================================================
Run 12: release 1.1 from a clean checkout of commit b38bb74
==========================================================

1 Setup
=======

A clean checkout of commit b38bb74 (release 1.1's RTL and flow) with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` once: synthesis to GDS, ECO A, then the
base's and ECO A's own checks and sign-offs beside ECO B's stage and its sign-off (4 jobs each).
It started at 04:16 UTC. The flow reached the final stage in 1 h 31 min, with figures equal to
those of run 11 at every stage that both ran (run 11 record, section 4).

.. image:: img/run12-final.png

The unit map (``make unit-map``) shows the CORDIC (red) in the east strip from y 570 um up,
dice_post (orange) and dice_out (yellow) below it, the lanes (green) in the centre and
dice_project (blue) beside them. All 491 CORDIC registers and 6,825 of its 9,676 cells lie east
of the coefficient column's edge (x 2030 um). The other 2,851 cells, all in fan-in cones of CORDIC
registers, fill the free rows next to the strip: the pocket east of the class buffer and the
strip above the top coefficient macro, up to 500 um west of the edge (x 1530 um). No step runs
through the column's channels.

.. image:: img/run12-units.png

2 Flow figures
==============

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Placement (ideal clocks)            | -0.143 / -0.143  | not repaired     |
+-------------------------------------+------------------+------------------+
| Clock tree, after its repair        | +0.119 / 0       | +0.043           |
+-------------------------------------+------------------+------------------+
| Global routing, after its repair    | -0.255 / -0.960  | +0.120           |
+-------------------------------------+------------------+------------------+
| Route stage, before its repair      | -0.438 / -0.438  | -0.102           |
+-------------------------------------+------------------+------------------+
| Route stage, after its repair       | +0.055 / 0       | +0.092           |
+-------------------------------------+------------------+------------------+
| Fix stage, routed                   | +0.054 / 0       | +0.092           |
+-------------------------------------+------------------+------------------+
| Final (extracted)                   | +0.054 / 0       | +0.092           |
+-------------------------------------+------------------+------------------+

Global routing had no overflow and detailed routing ended with no violation. The fix stage
sized 3 drivers for load and put 6 buffers on the ECO A site's slow nets, which took the site's
setup slack with 2 ns more uncertainty from -0.438 ns to +0.089 ns (2.089 ns routed).

3 The clock tree after routing
==============================

The clock check of commit b38bb74 stopped (exit 2): the tree builder hangs core_clk's register
tree and its tree of clock gates and the east-strip buffer side by side on the port net, and the
check expected one port load. Read at the earliest of the port's loads (commit f23b2cc), on the
release run's final database and slow-corner SPEF::

    CLOCK_CHECK core_clk 2827 sinks, network latency 2.446 (u_out.entry[267]$_DFF_P_/CLK)
      to 3.435 ns (u_fetch.sample_word[16]$_DFF_P_/CLK), skew 0.989 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.787 to 2.943 ns, skew 0.155 ns
    CLOCK_CHECK insertion gap between the trees 0.076 ns
    CLOCK_CHECK FAIL

At the clock-tree stage the same check read 0.207 ns and 0.136 ns. Sink by sink, the routed
parasitics move whole subtrees against the placement estimate that the balance used:

+----------------------------------------+-------+--------------------+--------------------+
| Sinks                                  | Count | Clock tree (ns)    | Final (ns)         |
+========================================+=======+====================+====================+
| dice_out entries, skid and output      | 511   | 2.864 to 3.028     | 2.446 to 2.621     |
| words                                  |       |                    |                    |
+----------------------------------------+-------+--------------------+--------------------+
| CORDIC, dice_post                      | 577   | 2.922 to 3.009     | 2.567 to 2.892     |
+----------------------------------------+-------+--------------------+--------------------+
| dice_fetch sample_word (S capture      | 128   | 2.896 to 3.036     | 3.303 to 3.435     |
| gate)                                  |       |                    |                    |
+----------------------------------------+-------+--------------------+--------------------+
| Lanes                                  | 451   | 2.950 to 3.029     | 2.876 to 2.979     |
+----------------------------------------+-------+--------------------+--------------------+

The east branch buffer's input arrives 0.27 ns earlier on the routed wires than estimated (1.221
against 1.489 ns from the port) and its output 0.36 ns earlier, because the estimate reads the
long feed and the buffer's own wide net with averaged layer parasitics. The S capture gate's
output arrives 0.28 ns later (2.275 against 1.994 ns), since the gate drives its tree 470 um
away. A few ingest leaves on the sample side read about 0.3 ns earlier. Balancing at the clock
tree therefore met both bounds on the estimate and missed the spread after routing.

The next step is a balance on the routed parasitics of the clock nets alone: delay cells ahead
of core_clk_east_root and a buffer behind the S capture gate, each a change to one clock net,
routed and extracted in the fix stage. Runs 08 and 09 balanced the routed tree leaf by leaf and
cost the CORDIC its skew; the CORDIC steps now meet setup with ideal clocks at +0.468 ns after
the clock tree's repair (run 11 record), so they no longer depend on it.

4 Sign-off of the base
======================

The base's own checks, then the sign-off tool (4 jobs), beside ECO A's and ECO B's::

    SCAN SHIFT PASS
    XCHECK PASS
    floorplan check: PASS (utilization 48.72%)
    PLACE_CHECK PASS 10 macros, 147097 instances
    CLOCK_CHECK port core_clk feeds 2 pins, expected 1          (exit 2, see section 3)
    ECO_ROOM site slack 2.089 ns at u_project.cordic_q[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    LEAF_SLOTS PASS
    power sources: PASS, VDD 570 points, VSS 540 points
    FAIL  clocks       13 of 16 items passed
      fail port_skew/func/slow_1p08V_125C/core_clk: 0.58432 ns (at most 0.5),
           u_fetch.sample_word[96]$_DFF_P_/CLK at 3.515, mean 2.931
      fail slew/func/typ_1p20V_25C: 212.53 ps (at most 150), u_fetch.sample_word[17]$_DFF_P_/CLK;
           12 of 3007 pins over (and the same in shift mode)
    SIGNOFF FAIL dice (not signed off): 28 passed; failed: clocks; not applicable: frozen,
      rebuilt, levels, faults, record

Setup (+0.054 ns, u_cls.u_macro/B_DOUT[7] to u_fetch.coef_addr[7]) and hold (+0.092 ns at the
fast corner) pass in both modes, as do slew, load and fanout, DRC (862 rules), LVS, antennas,
IR drop (0.240% on VDD, 0.192% on VSS), power (36.0 mW on the workload), equivalence, the RTL
check, gate-level simulation, the bench (fit rate 30.001 Mfits/s, latency 21 cycles), coverage
(97.1% lines, 92.5% branches) and mutants (27 of 30, 17 of 20). The record check wrote the run's
17 figures to the checkout's runs/signoff.csv, which is committed with this record.

Both clock failures sit on the S capture tree (u_fetch.capture_clk, 128 sinks in the sample
buffers' channels). Its gate and the upper levels of its tree stand where run 07's did, but 13 of
its 32 leaves stand more than 450 um from their farthest register (up to 761 um), against 7 (up
to 704 um) in run 07's tree, and the clock-tree stage's balance put a buf_16 delay cell at the
head of each half of it (clkdly_48, clkdly_49). The leaves' long wires give the 212.53 ps at the
typical corner and bring sample_word[96], a port register, 0.584 ns behind the mean of the port
registers. The move of leaves towards their sinks after the tree stops at 50 um of growth of the
driver's wire, so it did not bring these leaves down to their registers.

5 ECO A and ECO B
=================

ECO A copied 233 cells into the base, reused 36 nets and shared 32 layout gates; its repair round
put 18 drive buffers (eco_a_drive_*) on slow or overloaded new nets. The frozen check counts 251
cells added and none removed, resized or moved. The rounded registers read +0.519 ns of setup
and +0.403 ns of hold after the repair, and the block +0.054 ns and +0.092 ns at sign-off::

    SIGNOFF FAIL dice_eco_a (not signed off): 29 passed; failed: clocks; not applicable: rebuilt,
      levels, faults, record
    eco count: cells_added 251, cells_removed 0, cells_resized 0, cells_moved 0, 251 in all
      against 300
    ECO COUNT PASS

Its only failure is the base's clock check (port skew 0.583 ns, clock-pin slew 212.53 ps on the S
capture tree), which the ECO leaves as it is.

ECO B copied 123 cells, reused 14 nets, shared 18 layout gates and removed 1 cell; its repair
round put 81 drive buffers and 9 hold delay cells, all named eco_b_, and held ECO A's cells. The
flag path misses setup::

    Patched endpoints: setup -4.896 ns, hold -0.101 ns      (before the repair round)
    Patched endpoints: setup -2.572 ns, hold -0.011 ns      (after it)

The worst path runs from the new u_regs.cfg_threshold[3] (ctl_clk) to u_post.result_data[49]
(core_clk). The new flop drives 0.334 pF itself (1.778 ns from clock to Q), and the comparison's
gates, placed at the centroids of their neighbours, zig-zag between dice_regs in the north of the
centre (x 1600, y 1330 um) and dice_post at the bottom of the east strip (1953, 722 um), each
driving a long wire; one a22oi_1 takes 2.141 ns. The capture clock of the east strip arrives at
1.68 ns against 3.62 ns for the ctl_clk launch at the slow corner, since the ctl_clk tree was
delayed at its root to the insertion delay that the clock-tree stage estimated for core_clk,
and the east branch reaches its sinks earlier on the routed wires (section 3). On run 07 the same
ECO met setup with +1.419 ns at its patched registers.

6 Views
=======

``make views-base`` (with the results folder named explicitly, so that it checked no stage while
the sign-offs ran) and ``make views-eco_b``, 2 threads each, wrote every view of both revisions
into the checkout's build/views: GDS, abstract LEF, Liberty at the slow, typical and fast
corners, netlists with and without physical cells, SPEF at each corner and SDC for each mode.
The SDC check read each of the four SDC files as standing alone.

7 Before and after
==================

+------------------------------------------+------------------------+------------------------+
| Figure                                   | Run 07 (release 1.0)   | Run 12                 |
+==========================================+========================+========================+
| Setup / hold, sign-off                   | +0.064 / +0.078 ns     | +0.054 / +0.092 ns     |
+------------------------------------------+------------------------+------------------------+
| core_clk spread / insertion gap (own     | 0.691 / 0.461 ns       | 0.989 / 0.076 ns       |
| check, slow SPEF)                        |                        |                        |
+------------------------------------------+------------------------+------------------------+
| Port-register skew / clock-pin slew      | 0.227 ns / 135.6 ps    | 0.584 ns / 212.53 ps   |
| (sign-off)                               |                        |                        |
+------------------------------------------+------------------------+------------------------+
| Worst CORDIC step, ideal clocks, after   | 7.380 ns               | 6.822 ns               |
| the clock tree's repair                  |                        |                        |
+------------------------------------------+------------------------+------------------------+
| Setup at global routing                  | -0.856 ns (TNS -81.5)  | -0.255 ns (TNS -0.96)  |
+------------------------------------------+------------------------+------------------------+
| ECO A site                               | 2.042 ns               | 2.089 ns               |
+------------------------------------------+------------------------+------------------------+
| Starting utilization / cells             | 48.16% / 24,554        | 48.72% / 25,819        |
+------------------------------------------+------------------------+------------------------+
| IR drop, worst rail / power              | 0.146% / 34.5 mW       | 0.240% / 36.0 mW       |
+------------------------------------------+------------------------+------------------------+
| ECO A: cells / verdict                   | 269 / PASS             | 251 / FAIL (clocks)    |
+------------------------------------------+------------------------+------------------------+
| ECO B: cells / patched setup / verdict   | 210 / +1.419 ns / PASS | 233 / -2.572 ns / FAIL |
+------------------------------------------+------------------------+------------------------+

Not run: a clock balance on the routed parasitics, the ECO B placement change, and a second run
of the release. Release 1.1 is not made, and release 1.0 stays the released design.

8 Next steps
============

- Clock nets balanced on routed parasitics in the fix stage: delay cells ahead of
  core_clk_east_root, each change routed and extracted before the next, since the placement
  estimate misreads the long feeds by 0.3 to 0.4 ns.
- The S capture tree's leaves beside their registers: a leaf may move further than 50 um of
  driver-wire growth when its registers lie in another channel, or the tree builder gets the S0/S1
  and S2/S3 capture registers as separate clusters.
- ECO B's comparison placed at u_post.result_data[49], so that only the eight threshold bits
  travel, each buffered halfway, and a buffer behind each new threshold flop; a delay cell ahead
  of the SCD pin that follows result_data[49] in scan chain 7.
