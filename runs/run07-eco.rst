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

ECO_RESULTS

3 Sign-off
==========

ECO_SIGNOFF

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
