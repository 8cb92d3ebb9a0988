=========================================================
Run 04: sign-off's corner capacitance in the flow, ECO A
=========================================================

1 Setup
=======

Every stage from synthesis to GDS from an empty build folder, 8 threads, then the sign-off tool
with --record and the project's own checks. RTL of commit 7ebffb3 (the two post-freeze changes of
the specification, section 1.4), flow inputs of commit 3e1ff80. ECO A then ran on the routed
database with the scripts of commit 2abc195 and the patch changes that followed it.

The changes against run 03 follow its diagnosis:

- Sign-off reads the slow corner at 1.12 times the extracted capacitance and the fast corner at
  0.88 times (the C_UNIT of its SPEF files). The flow estimated and extracted at nominal, so it
  read -0.04 ns at run 03's worst endpoint where sign-off read -0.707 ns. Every layer and wire RC
  of the flow, and a copy of every extraction for each corner, now carry the same factors.
- One subframe sequence register drove all 104 lane operand selects: each lane has its own copy.
- CORDIC stage 0 held three adders in series: iteration 0 has a stage of its own.
- Each scan input gets a buffer by its pin after stitching.
- Registers on clock branch nets and SRAM clock pins get a leaf buffer of their own where no leaf
  with a free slot lies within 100 um (150 um for the SRAMs), and post-tree moves fill a leaf to 6.

2 Results
=========

The flow's own figures at each stage are given below, all at sign-off's corner capacitance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement, ideal clocks
     - -0.409
     - -3.38
     - -0.444
   * - Clock tree, after repair
     - -0.055
     - -0.09
     - -0.007
   * - Global route, after repair and diodes
     - -1.349
     - -68.88
     - +0.078
   * - Detailed route, extracted, before repair
     - -0.545
     - -2.75
     - -0.211
   * - Detailed route, after repair, extracted
     - -0.617
     - -3.37
     - -0.009 (fast)

The route stage took 86 minutes and global routing ended with no overflow. Sign-off against run 03
is given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup, func, slow (sign-off)
     - -0.707 ns, 17 endpoints, TNS -4.18
     - -0.617 ns, 9 endpoints, TNS -3.37
   * - Setup, flow's own view of the same layout
     - -0.240 ns
     - -0.617 ns
   * - Hold, fast
     - +0.021 ns
     - -0.009 ns, 2 endpoints
   * - Slew pins over
     - 3
     - 0
   * - Capacitance pins over (slow)
     - 2, worst 360 fF
     - 5, worst 352 fF
   * - Ports without a buffer
     - 1
     - 0
   * - Clock pins over 150 ps at typical
     - 20, worst 396 ps
     - 14, worst 185.7 ps
   * - Antenna nets
     - 1, ratio 212.8
     - 1, ratio 317
   * - Tree spread without derates (own check)
     - core_clk 0.729, ctl_clk 0.570 ns
     - core_clk 0.733, ctl_clk 0.593 ns
   * - Insertion gap (own check)
     - 0.176 ns
     - 0.075 ns
   * - IR drop VDD, VSS
     - 0.133%, 0.176%
     - 0.16%, 0.17%
   * - Power at typical
     - 33.4 mW
     - 34.5 mW
   * - Standard cells
     - 34,626
     - 34,596
   * - DRC, routing rules, LVS
     - clean
     - clean

The tool's lines for the misses::

    fail setup/func/slow_1p08V_125C: -0.61712 ns (at least 0), u_cordic.stage[0][104]$_DFF_P_/Q
         to u_cordic.stage[1][57]$_DFF_P_/D; 9 of 6989 endpoints miss, by 3.372 ns in all
    fail hold/func/fast_1p32V_m40C: -0.008559 ns (at least 0), u_ingest.smp_wr_data[7]$_DFF_P_/Q
         to u_smp0.u_macro/A_DIN[7]; 2 of 6985 endpoints miss, by 0.01673 ns in all
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_fetch.coef_word[284]$_DFF_P_/Q
         352.2 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 185.67 ps (at most 150), u_fetch.sample_word[16]$_DFF_P_/CLK;
         14 of 3014 pins over
    fail nets: 1 nets break an antenna rule: scan_in_buffered_1 on Metal2 at
         u_fetch.sample_word[96]$_DFF_P_/SCD (ratio 317.14, at most 200.00)

Passing in run 04: lock, design, size, structure, placement, crossings, bench, grid, equiv,
coverage, parasitics, corners, macros, power, routing, constrained, exceptions, sdc, gatesim,
mutants, rtl, ir and lvs; the scan shift simulation through all 8 chains, the four-state reset
check, and the floorplan, place and feed-point checks. DRC passed (3 of 3 items, 51 minutes;
density not checked by the tool). The verdict line read::

    SIGNOFF FAIL dice (not signed off): 25 passed; failed: slack, electrical; open: antenna, clocks

The run read the pending rows of run 03: slack failed on the new hold miss and electrical on the
two run 03 rows (slew, port buffers) under which nothing fails any more. signoff/pending now
carries run 04's rows. A partial sign-off run on the same layout with those rows
(--only slack,electrical,clocks,antenna) read all four checks as OPEN, with no stale row.
runs/signoff.csv was written by this run (--record).

3 Diagnosis
===========

The flow and sign-off now agree exactly at the worst endpoint (-0.617 ns), so the repair sees what
sign-off sees. The lane operand select no longer appears among the failing paths. The remaining
setup misses are all in CORDIC stage 1 (iterations 2 and 3): the direction of the second iteration
is the sign of the first one's y, which drives the inputs of three adders. A trial on a copy
(second iteration computed for both directions and selected by that sign, bench passing with
latency 21) read the figures below against run 04, with the same flow inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 04 setup WNS / TNS (ns)
     - Carry-select trial (ns)
   * - Placement
     - -0.409 / -3.38
     - -0.050 / -0.08
   * - Clock tree
     - -0.055 / -0.09
     - -0.089 / -0.16
   * - Global route
     - -1.349 / -68.9
     - -0.988 / -46.7

It was not taken into a full run. The ECO A site (cordic_i and cordic_q at R + 8) has 1.676 ns at
the slow corner, below the specification's 2 ns.

The tree spread hardly changed: the spread is set by the gated branches and the delay buffers of
the tree builder, not by the registers moved after the tree. The clock leaves near dice_project
and dice_post now hold at most 6 sinks; 78 gated FIFO and output leaves near dice_out and 6
leaves near dice_regs hold 7, as built by the tree builder with its dummy loads.

4 ECO A on run 04
=================

The patch rounds I and Q as sum[30:13] plus a round bit, with the truncated value kept as a wire,
so that the base's D nets of cordic_i and cordic_q stand for it and only the round bit, the low
adder bits and the incrementer are copied. The stage stopped in its last repair round (RSZ-3009,
hold repair tried to buffer an input port), so the routed database was filled and written by hand
and the rest of the recipe (report, GDS, extraction) run after it; a full `make eco-a` has not
run since the repair round was changed to setup sizing only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
   * - cells_added, removed, resized, moved
     - 278, 0, 0, 0 (limit 300 in all)
   * - nets_rerouted
     - 516
   * - frozen, equiv, rtl (sign-off, --only)
     - pass
   * - Setup at cordic_q, cordic_i (slow corner)
     - -2.487 ns, -1.261 ns (base: +1.676 ns)
   * - Hold at the patched registers
     - +0.374 ns

The increment after the base adder cannot meet timing with 1.676 ns at those pins: ABC's area
script maps the 18-bit increment as a chain of nand4 and nor3 gates after the sum's sign bit, and
the faster forms tried exceed the 300-cell limit. ECO A's full sign-off run was started and its
verdict has not been read. ECO B stops at its logic patch: 213 CORDIC registers are named
differently in the ECO A and ECO B syntheses, so they appear new.

5 Not run or not read
=====================

- ECO A's full sign-off, the scan shift and four-state checks on its netlist, and ECO B.
