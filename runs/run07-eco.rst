======================================
Run 07 ECOs: ECO A and ECO B on run 07
======================================

1 Setup
=======

``make eco-a`` and then ``make eco-b``, 8 threads each, on run 07's routed base, with the ECO
scripts of commit 885b5a1 (the layout patch of commit c56eae4 and the repair round of commit
885b5a1). The sign-off of each was run with the commands of ``make signoff-eco-a`` and
``make signoff-eco-b`` (a shell script, so that no second make read the stage hashes), with
``--record``. The changes against the ECO stage of run 06 follow from its record and from a
trial of ECO B on ECO A of run 06 (section 4):

- Registers of the start layout keep their names. A renamed cell counts for the sign-off
  tool's frozen check as one removed and one added and as a changed clock-tree sink, so ECO B's
  713 renamed registers of run 06 would have counted over 1,400 cells. The ECO's synthesized
  netlist is named after the layout instead (register_names.map of the stage,
  scripts/eco_netlist_names.py), for the equivalence check.
- ECO B's flag travels beside the FIFO and output words in flops of its own, so that the FIFO
  and skid registers keep their width and numbers (run 06: 361 renumbered).
- ECO B's read-back of CTRL[31:24] and its compare reuse the D nets of s_axil_rdata[31:24] and
  result_data[29:22] (kept nets rdata_top and amplitude_packed of the patch), so only the
  threshold's terms are new logic.
- The copy passes buffers that synthesis added and shares a layout gate of the same function on
  the same input nets, pin by pin. Both are exact.
- The repair round also buffers nets over the fanout limit of 8 that a new cell drives or loads,
  and start nets whose new loads see a slow edge (only their new loads).

2 Results
=========

The stages' own figures (extracted timing at sign-off's corner capacitance) and the sign-off
tool's frozen figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A on run 07
     - ECO B on ECO A
   * - Copied, shared, passed
     - 250 cells copied, 10 layout gates shared, 13 synthesis buffers passed, 36 nets reused
     - 116 cells copied, 24 layout gates shared, 59 synthesis buffers passed, 16 nets reused
   * - New flops
     - none
     - 19: 8 threshold flops on ctl_clk leaves near dice_regs (chain 0), result_data[49] and
       10 flag flops on core_clk and gated FIFO, skid and output leaves (chains 5, 6, 7)
   * - Changed nets routed
     - 344, then 75 in the repair round
     - 245, then 146 in the repair round
   * - Repair round
     - 13 slow nets and 2 over the fanout limit: 19 drive buffers
     - 49 slow nets and 12 over the fanout limit: 69 drive buffers
   * - Antenna diodes
     - none
     - 14, then 10 more after the repair round
   * - Patched registers, setup / hold, before and after the repair round
     - +0.269 / +0.401 ns, then +0.340 / +0.393 ns
     - +0.059 / +0.149 ns, then +1.419 / +0.088 ns
   * - Whole block, setup (slow) / hold (fast), after the round
     - +0.064 / +0.073 ns
     - +0.036 / +0.044 ns
   * - Frozen figures: cells added, removed, resized, moved
     - 269, 0, 0, 0 (269 of 300)
     - 204, 1, 2, 3 (210 of 300)
   * - Nets rerouted (frozen figure)
     - 510
     - 511

Each stage ended with no antenna violation and no routing violation. Against ECO A's layout, ECO
B's DEF holds 228 new cells: the 204 that the frozen check counts and the 24 antenna diodes,
which it does not count. Its 2 resized and 3 moved cells are drive buffers of ECO A: ECO B's
repair round picks its own new buffers by the name prefix ``eco_drive_``, which ECO A's buffers
share, so it sized and legalized them with its own (``eco_drive_114608`` and ``eco_drive_414611``
went to buf_16). The frozen check counts them, and the ECO stays within the limit; the prefix should
carry the ECO's name. ECO A's 19 drive buffers
are new in this run: with the synthesis buffers passed, two nets of the patch had more than 8
loads, and 13 nets that new cells drive or load had edges slower than 0.8 ns, which run 06's
stage, looking only at nets that new cells drive, did not count.


3 Sign-off
==========

Both ECOs were signed off with the commands of ``make signoff-eco-a`` and ``make
signoff-eco-b``, with ``--record``::

    SIGNOFF PASS dice_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    eco count: cells_added 269, cells_removed 0, cells_resized 0, cells_moved 0, 269 in all against 300
    ECO COUNT PASS

    SIGNOFF PASS dice_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    eco count: cells_added 204, cells_removed 1, cells_resized 2, cells_moved 3, 210 in all against 300
    ECO COUNT PASS

The record check is not applicable in a run that writes the figures. The scan shift simulation
through all 8 chains (ECO B: 203, then 398 to 408 flops), the four-state reset check and the
feed points pass on each. The figures of the sign-off tool:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 07
     - ECO A
     - ECO B
   * - Setup, func, slow
     - +0.064 ns
     - +0.064 ns (u_cordic.stage[0][99] to stage[1][59])
     - +0.036 ns (u_regs.tbl_word[0] to u_fetch.tbl_rdata[1], ctl_clk to core_clk)
   * - Hold, fast
     - +0.078 ns
     - +0.077 ns
     - +0.044 ns (u_out.output_flag to the scan input of u_out.g_entry[4].stored_flag)
   * - Slew, load, fanout
     - clean
     - clean
     - clean
   * - Frozen: ports, pins, pin order, outline, clock tree, TopMetal1
     - not frozen
     - unchanged; placement unchanged
     - unchanged, with the 19 new flops as the listed clock-tree changes
   * - Port-register skew, clock-pin slew at typical
     - 0.227 ns, 135.6 ps
     - 0.226 ns, 135.6 ps
     - 0.233 ns, 135.6 ps
   * - IR drop, VDD and VSS
     - 0.146%, 0.120%
     - 0.146%, 0.120%
     - 0.146%, 0.120%
   * - Standard-cell area
     - 526,960 um2
     - 530,084 um2
     - 533,448 um2
   * - Power, workload at typical
     - 34.5 mW
     - 34.5 mW
     - 34.6 mW

Equiv (against the ECO's synthesis, named after the layout), the RTL check (ECO B with the CORDIC
stage flops listed as retimed), gate-level simulation, the ECO's own bench, coverage, mutants,
DRC, LVS and antennas pass on both. ``make views-eco_b`` wrote every view of the ECO revision
(170 s of sessions), with both SDC files standing alone.


4 Trial of ECO B on run 06
==========================

The new ECO B stage was first run on ECO A of run 06 (4 threads), and its layout judged with
``signoff run --only size,frozen,structure,equiv,rtl,antenna,electrical,slack`` on copies of the
results. It copied 116 cells (232 on run 06's stage), routed 245 changed nets (2,729, most of
them nets of renamed registers), placed 23 diodes and 37 drive buffers, and came to about 196
cells added or removed. Frozen passed with the 19 new flops as the only clock-tree changes, and
equiv passed against the renamed netlist. It failed on these:

- rtl: 213 CORDIC registers' next states differ from the RTL, with 177 registers on each side
  without a partner (u_cordic.stage[4][58] of the RTL, u_cordic.stage[0][100] of the layout).
  Read from ECO B's RTL, the CORDIC stage array comes out in array words of another width than
  in the base's synthesis, whose names the layout keeps, so equal names stand for other bits.
  ECO B's configuration now lists u_cordic.stage* as retimed, with that reason; the RTL check
  then passed on the same layout. Equiv, which pairs the layout with the renamed netlist, proves
  those flops.
- electrical: the new result_data[49] drove 10 loads and a start register (u_fetch.info_tail)
  took 2 new loads over its 8; 4 pins of new gates fed by a start net saw 3.1 ns of slew. The
  repair round now takes both kinds of net.
- slack and capacitance: the base's items of run 06 (-0.069 ns on the CORDIC endpoint, the 3
  capacitance pins), which run 07 closes.
