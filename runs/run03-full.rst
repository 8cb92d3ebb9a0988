======================================================
Run 03: full pass with the routing-stage repairs fixed
======================================================

1 Setup
=======

The second run of every stage from synthesis to GDS, then ``make signoff SIGNOFF_ARGS=--record``
in both modes at the slow, typical and fast corners. Flow inputs of commit 819e970 (the frozen
RTL of 1d4e7be, the outline fixed in the flow configuration), bench and sign-off configuration of
commit 38bd321, build folder empty at the start, 8 threads. The sign-off tool read the pending
rows of run 02, so its verdict line also lists the rows that no longer fail. runs/signoff.csv
was written by this run.

The changes against run 02 follow its diagnosis. The routed database is extracted by a process
of its own, so the router's patches stay in the database. The post-route repair takes
global-route estimates for the nets it creates, repairs in two rounds with 0.3 ns of setup in
hand, and repeats antenna repair until clean, three rounds at most. After the tree, 32 registers
left on branch nets joined a leaf of the same branch.

2 Results
=========

The flow's own figures at each stage are given below. Up to the clock tree they equal run 02's,
since the floorplan database is identical and placement repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement, ideal clocks
     - -0.631
     - -7.66
     - -0.430
   * - Clock tree, after repair
     - -0.485
     - -0.52
     - +0.008
   * - Global route, after repair and diodes
     - -1.041
     - -22.23
     - +0.050
   * - Detailed route, extracted, before repair
     - -1.530
     - -4.38
     - -0.188
   * - Repair round 2 (estimates for changed nets)
     - -0.533
     - -1.78
     - +0.080
   * - Detailed route, after repair, extracted
     - -0.240
     - -0.57
     - +0.036

Sign-off against run 02 is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 02
     - Run 03
   * - Setup, func, slow corner
     - -0.777 ns, 22 endpoints, -7.12 ns
     - -0.707 ns, 17 endpoints, -4.18 ns
   * - Hold, every mode and corner
     - met
     - met (worst +0.021 ns)
   * - Slew over the limit, slow / typical / fast
     - 117 / 46 / 31 pins
     - 3 / 1 / 1 pins
   * - Capacitance over the limit, slow corner
     - 2 pins
     - 2 pins
   * - Clock pins over 150 ps at typical
     - 26 (643 ps)
     - 20 (396 ps)
   * - Routing rule violations
     - 9,701
     - 0
   * - DRC (kit deck, 862 rules)
     - 27,240
     - 0
   * - Antenna nets
     - 2
     - 1
   * - LVS
     - clean
     - clean
   * - Static IR drop, VDD / VSS
     - 0.127% / 0.139%
     - 0.133% / 0.176%
   * - Power, workload, typical corner
     - 33.4 mW
     - 33.4 mW
   * - Standard cells at the end
     - 34,773, 507,976 um2
     - 34,626, 507,139 um2
   * - Global-route overflow
     - 0
     - 0

With the stale rows of run 02 taken out of signoff/pending, a partial run of the sign-off tool on
this layout (slack, electrical, clocks, antenna, routing and record) read routing and record as
passing and the other four as open, each miss under its row. Lock, design, size, structure, equiv, rtl, crossings,
bench, coverage, mutants, gatesim, placement, grid, routing, drc, lvs, parasitics, corners,
macros, power, ir, constrained, sdc, exceptions and goals pass. The own checks pass except the
clock check (spread within core_clk 0.998 ns and within ctl_clk 0.797 ns against 0.30 ns,
insertion gap 0.194 ns within 0.20 ns). The hand-off views were written from this run with
``make views``.

3 Misses and causes
===================

Setup. The worst path runs from the fetch unit's valid_tail[2] to a lane coefficient register.
The select signal fans out over the lanes through a chain of small buffers, each driving about
200 fF at 0.8 to 1.1 ns slew (excerpt of ``timing/func/slow_1p08V_125C/setup.rpt``)::

   5  209.1466  1.0766  1.1012  3.6797 v u_fetch.valid_tail[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   6  272.4275  0.8656  0.7881  4.8084 ^ place11213/X (sg13g2_buf_2)
   8  246.0576  0.7825  0.8602  5.6687 ^ place11207/X (sg13g2_buf_2)
   2  194.6636  0.6255  0.8741  6.5427 ^ place11204/X (sg13g2_buf_2)
   8  162.4071  1.0205  1.0895  7.6322 ^ place11203/X (sg13g2_buf_1)
                                     -0.7066  slack (VIOLATED)

Every buffer size of the kit shares one footprint, so the footprint restriction of the
post-route repair did not keep these buffers small. Why the repair left them has not been read
yet. The flow's final extracted view reads -0.04 ns at this endpoint against sign-off's
-0.707 ns: sign-off times the slow corner with 1.12 times the extracted capacitance, and the
delays of small buffers on 200 fF nets grow fast with it. The CORDIC stage-0 and stage-1 paths
follow at -0.55 ns.

Electrical and clocks. Two kinds of clock connection made after the tree reach far. The clock
pin of u_coef0 joined a leaf at (1687.7, 706.9) um, chosen for its arrival, and lane_coef[39] was
moved off a branch net to that branch's nearest leaf, 500 um away. Both choices need a bound on
distance. The two capacitance misses are coefficient capture registers (coef_word[212] at 360 fF,
coef_word[215] at 324 fF) that were not buffered.

Scan input. scan_in[2] still meets its first flop with no buffer, and the only antenna net left
is the wire from scan_in[1] to its first flop (ratio 212.8 against 200), which three rounds of
repair did not clear. A buffer at each scan input would remove both.

Clock leaves. The leaves near the ECO sites were to hold at most 6 sinks. Counting the tree's
dummy loads and the pins moved after the tree, 7 are held by 6 of 32 leaves near dice_regs, 3 of
25 near dice_post and 65 of 100 near dice_out, each with one free slot, and 8 by 5 of 105 leaves
near dice_project. Free slots: dice_regs 58, dice_project 242, dice_post 56, dice_out 158.

4 Not run
=========

No ECO was made on this database. The changes named in section 3 are untested.
