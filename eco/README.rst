====================
Vegreville-DICE ECOs
====================

The functional ECOs are held as patches against the frozen design. ECO A and ECO B are those of
the specification, section 10, and ECO C follows them. The base RTL, bench, model and design.json
are never edited. eco/apply.sh copies them into a build folder and applies the patches of one ECO
there, so ECO B is built on the copy made for ECO A, and ECO C on the copy made for ECO B::

    eco/apply.sh . BUILD/eco_a eco/a
    eco/apply.sh BUILD/eco_a BUILD/eco_b eco/b
    eco/apply.sh BUILD/eco_b BUILD/eco_c eco/c

Patches are unified diffs taken from the copy's root (a/rtl/..., b/rtl/...) and are applied with
patch -p1 in name order. design.json is written back with two-space indentation before the
patches are applied, so a patch of design.json must be made against that form.

1 ECO A
=======

ECO A rounds the fundamental I and Q to nearest with ties away from zero, in place of the floor,
at the lane-pair sums of stage R + 8. With T = sum[30:13], the truncated value, the result is::

    I18 = T + (sum[12] & (!sum[30] | (sum[11:0] != 0)))        (Q18 likewise)

A non-negative sum rounds up whenever bit 12 is set, a negative one only if bits [11:0] are not
all zero as well. The truncated value is a kept net (truncated_i, truncated_q), and the rounding
is a module of its own (dice_round) that synthesis keeps apart. The layout patch then adds the
rounding behind the base's pair adders, whose outputs it reuses through the list in
registers.tcl. No register is added or renamed, and latency and throughput are unchanged.

dice_round is written in kit cells, 63 for each of I and Q. The sign, bit 30 of the sum, is the
last bit of the pair adder to settle, so it enters the decision gate (a21oi) and passes from
there through one of the three buffers of the decision and the NAND2 and XNOR2 that flip each bit. The
carries of the increment are AND gates over the truncated bits in groups of four, and the
fraction test is three NOR4 and an AND3. Mapped by synthesis, the sign entered the increment at
its first carry, fifteen gates ahead of the register.

The patches are these.

+----------------------+-----------------------------------------------------------------------+
| File                 | Contents                                                              |
+======================+=======================================================================+
| 10-rtl.patch         | dice_project and dice_round (new): rounding of I and Q.               |
+----------------------+-----------------------------------------------------------------------+
| 20-model.patch       | Model option rounding (--round on the command line), gen_vectors.py   |
|                      | option --eco a, tests of the rounding and of the ECO A vectors.       |
+----------------------+-----------------------------------------------------------------------+
| 30-bench.patch       | Bench changes and the bench runs of design.json.                      |
+----------------------+-----------------------------------------------------------------------+
| registers.tcl        | Registers whose logic the ECO changes, base nets that it reuses.      |
+----------------------+-----------------------------------------------------------------------+
+----------------------+-----------------------------------------------------------------------+

2 ECO B
=======

ECO B adds CTRL[31:24] THRESHOLD (ctl_clk, reset 0 from the control domain's rst_n_sync, written
with byte strobe 3, read back) and sets result bit 49 (LOWA) when amplitude bits [13:6] are below
it. cfg_threshold reaches dice_post directly, as cfg_lc_shift does, and is a synchronous path
from ctl_clk to core_clk. The compare is made in the packing stage R + 19, and the flag travels
beside the result word through the FIFO, the skid register and the output register, in flops of
its own (stored_flag of each FIFO entry, skid_flag, output_flag) loaded with the word, so that
the FIFO and output words keep their width and their registers keep their numbers. INVALID
words stay exactly 2^48. The ECO adds 8 ctl_clk flops (cfg_threshold) and 11 core_clk flops
(result_data[49], the eight stored_flag, skid_flag and output_flag).

The patch is written so that the layout keeps what it has. The read data's top byte, as the
base loads it, is a kept net (rdata_top), equal to the D pins of s_axil_rdata[31:24], and the
threshold enters it on a read of CTRL only. Amplitude bits [13:6] as the result word takes them,
0 for an invalid pixel, are a kept net (amplitude_packed), equal to the D pins of
result_data[29:22]. registers.tcl lists both for reuse.

A pixel is compared against one value of THRESHOLD, so a write while pixels are in flight
switches the flag from the old to the new value at one pixel of the result stream. The rule for
software is given in the interface document, section 9.2.

+----------------------+-----------------------------------------------------------------------+
| File                 | Contents                                                              |
+======================+=======================================================================+
| 10-rtl.patch         | dice_regs, dice, dice_post and dice_out: threshold field and flag.    |
+----------------------+-----------------------------------------------------------------------+
| 20-model.patch       | Model option threshold (--threshold), FLAG_LOWA, gen_vectors.py       |
|                      | option --eco b, tests of the flag and of the ECO B vectors.           |
+----------------------+-----------------------------------------------------------------------+
| 30-bench.patch       | Bench changes and the bench runs of design.json.                      |
+----------------------+-----------------------------------------------------------------------+
+----------------------+-----------------------------------------------------------------------+

3 ECO C
=======

ECO C builds on ECO B and masks defect pixels. A result word whose DEFECT flag (bit 45) is set
reads 0 in phase [15:0] and amplitude [29:16]. Ambient and every flag keep their values. SAT,
LOWC and LOWA are still decided on the amplitude ahead of the mask, so a defect pixel whose
amplitude saturates carries SAT with an amplitude field of 0. INVALID words stay exactly 2^48. No
port or register changes, no flop is added, and latency and throughput are unchanged.

The mask is placed in dice_post at the packing stage R + 19, on the D inputs of
result_data[29:0]. It is a module of its own (dice_mask, instance u_post.u_mask), kept apart in
synthesis as dice_round is, so that the layout patch finds its gates by the instance name. Each
bit is ANDed with the inverted flag, which is a kept net of its own (pass), so that synthesis onto
the spare types gives 30 AND2 gates and one inverter, and the select's buffer tree hangs on one
net. It takes {amplitude, phase} and pixel_defect, and result_data[29:0] loads its output for a
valid pixel. The branch of an invalid pixel is
unchanged. amplitude_packed, which ECO B compares with THRESHOLD, is taken ahead of the mask and
therefore no longer equals the D pins of result_data[29:22] in a defect pixel.

The testbench masks the words that it computes itself. It decides LOWC and LOWA of the words that
it derives from expect_a.hex on an amplitude that it computes for every pixel of strips.hex,
because a DEFECT word of the file no longer carries it. The picked vectors of the large-vector
strip and the listed sums of the rounding-tie strip are sent without DEFECT, whose mask would
hide their phase and amplitude. Every DEFECT word that leaves the block is checked to read 0 in
bits [29:0].

The patches are these.

+----------------------+-----------------------------------------------------------------------+
| File                 | Contents                                                              |
+======================+=======================================================================+
| 10-rtl.patch         | dice_mask (new) and dice_post: mask of phase and amplitude, the file  |
|                      | list of design.json.                                                  |
+----------------------+-----------------------------------------------------------------------+
| 20-model.patch       | Model option mask (--mask), gen_vectors.py option --eco c, tests of   |
|                      | the mask and of the ECO C vectors.                                    |
+----------------------+-----------------------------------------------------------------------+
| 30-bench.patch       | Bench changes and the bench runs of design.json.                      |
+----------------------+-----------------------------------------------------------------------+

4 Layout patch
==============

flow/eco.tcl copies the fan-in cone of every changed or new register from the netlist of the
patched copy into the routed start layout, gate by gate, down to registers, ports, macros and
the nets of the reuse list. Registers of the two databases are paired as follows.

+-----------------------------+--------------------------------------------------------------+
| Case                        | Pairing                                                      |
+=============================+==============================================================+
| Flop kind in the name       | The suffix that synthesis appends ($_DFF_P_, $_SDFFE_PN0P_)  |
|                             | is dropped on both sides.                                    |
+-----------------------------+--------------------------------------------------------------+
| Renumbered array            | eco_rename of the ECO's registers.tcl gives the layout name, |
|                             | or "" for a new register. Neither ECO defines it now.        |
+-----------------------------+--------------------------------------------------------------+
| Array kept as words         | Synthesis may name a register array ARRAY[word][bit] with a  |
|                             | different number of entries to a word from one synthesis to  |
|                             | the next, as it did the CORDIC stage array of release 1.0.   |
|                             | The bit's place in the whole array gives the layout          |
|                             | register.                                                    |
+-----------------------------+--------------------------------------------------------------+
| Merged registers            | A register that the layout does not know by name is found by |
|                             | the net that it drives.                                      |
+-----------------------------+--------------------------------------------------------------+
| Numbered registers          | Registers that synthesis numbered itself (_58291_, the flops |
|                             | of dice_regs' recoded state machine) and that match nothing  |
|                             | pair with the numbered layout registers that no netlist      |
|                             | register claims, in the order of their numbers; the stage    |
|                             | stops if the counts differ. The equivalence check proves the |
|                             | pairing.                                                     |
+-----------------------------+--------------------------------------------------------------+

Registers of the start layout keep their names: the frozen check counts a renamed cell as one
removed and one added, and as a changed clock-tree sink. The stage writes instead, for each
netlist register whose layout register has another name, a line of register_names.map, and
scripts/eco_netlist_names.py renames those registers (and the nets that bear their names) in the
ECO's synthesized netlist, so that the netlist that the equivalence check reads pairs with the
layout by name. New flops take the netlist's names. The names of the start layout mean the same
flops in the patched RTL, whose CORDIC and FIFO are unchanged, so the RTL check reads them as
it reads the base's.

The copy passes the buffers that synthesis added (instances named _N_) and connects their
loads to the copy of their input, since that buffering was made for the netlist's own
placement; buffers written in the RTL are copied. A gate whose function (its master without the
drive strength) the layout already has on the same input nets, pin by pin, is shared instead of
copied. Both are exact; no net is matched by simulation alone.

Every patched pin is then compared with the netlist by simulation over 4096 patterns, and the
stage stops on a difference. A new cell that drives a single register of the start layout is
placed at that register. A new register that the register list names in eco_anchors stands at
the start register named beside it, with the new gates that feed it alone, so that the gates
read their near inputs over short wires; ECO B places its flag register and the comparison at
result_data[29], beside the amplitude bits that it compares. Each net that enters such a cone
from a driver more than 200 um away reaches it through a buffer of its own beside the driver
(eco_b_feed_*), and through repeaters at equal steps of at most 400 um on the way; ECO B's
threshold bits travel so from dice_regs. A group that the register list names in eco_groups (a
pattern of changed registers and a depth) gathers the new gates that feed its registers alone,
up to that many levels before them, at the centroid of the registers, with no feed buffers;
ECO A gathers its rounding gates so at cordic_i and at cordic_q, five levels deep. The other new
cells go to the centroid of their neighbours, the groups' gates counted among them,
and then to the nearest free sites with every start cell locked. The new cells are sized on placement
parasitics before routing. After routing, antennas are checked on every net and a diode (named
with the ECO's prefix, eco_a_diode_* or eco_b_diode_*) is placed at each violating pin. A repair round follows where the patched registers miss setup or
hold, a net that a new cell drives or loads has an edge slower than 0.8 ns or more than 8 loads,
or a new flop pin misses hold by the margin: a buffer at the driver for every 8 loads (all loads
of a net that a new cell drives or that is over the fanout limit, only the new loads of a slow
start net), a delay cell ahead of each pin short of hold, sizing of the new cells, routing of the
changed nets, and the antenna check again. The round's buffers and delay cells carry the ECO's
prefix (``eco_b_drive_``, ``eco_b_hold_``), and an earlier ECO's are start cells, held like the rest.
A new flop joins the clock leaf of its clock that is nearest to its logic and has a free slot
below the kit's fanout limit of 8. It is placed among that leaf's sinks, and joins the scan chain
of its clock ahead of the nearest flop. The stage times the layout with the flow's constraints,
in which the scan controls are free, so that the repair round also sees the shift paths that a
new flop launches; a pin short of hold on such a path gets a delay cell too.

ECO A and ECO B leave the spare cells of the base alone: every spare gate, diode and tie carries
dont_touch, which their stages keep when they hold and release the start cells, and no spare
flop is named in their register lists. Their sign-off runs the spare check against the start
layout's spares, which fails on a spare that is used, sized or moved.

ECO C is made in metal alone by flow/eco_metal.tcl, on ECO B's final layout:

1. scripts/eco_metal_synth.py maps dice_mask of the patched copy with every library cell barred
   but the spare gate types (flow/spares.tcl), which gives 30 and2_1 and one inv_2, and writes
   the mapped cells as a Tcl list (build/eco_c/results/metal_patch.tcl). The whole patched copy
   is also synthesised as ECO A and ECO B are, for the netlist names and the four-state check.
2. eco/c/hookup.tcl names where the patch's ports meet the layout: data_in[k] is the net on the
   D pin of u_post.result_data[k], data_out[k] takes that pin's place, and defect is the net on
   the D pin of u_post.result_data[45].
3. A spare is free while its inputs sit on its cluster's tie-low nets and its output is open.
   Each patch cell gets a free spare of its type by distance to its pins: the cells of one type
   take the assignment whose longest distance is least (a threshold searched over the distances,
   with augmenting paths).
4. The pins are reconnected, and a net with more than 8 loads is split by halves of its loads'
   box and driven through free spare buffers (buf_2), so that the select of the mask drives
   four buffers of at most 8 AND2 inputs each. A spare that is used has its dont_touch cleared.
5. The touched nets' wires are destroyed and routed again, incrementally: global routing with the
   flow's layer adjustments, a fanout, slew and load report (reports/metal_nets.rpt), then
   detailed routing. A net with an antenna violation is joined in metal to the nearest free
   spare diode, which leaves its tie-low net, and is routed again, three rounds at most; the
   stage stops if a violation is left.

No instance is created, removed, resized or moved, and fill, taps and decap stay as ECO B left
them. reports/eco.rpt gives the patch cells, the tree buffers, the spare diodes joined, the nets
rerouted and the spares used by type. The sign-off of ECO C holds it to no added, removed,
resized or moved cell, with the placement and the base layers unchanged since ECO B.

5 Vectors
=========

Each ECO has its own full vector set under tests/cases, in the names and formats of the base
set, so that the testbench reads it with +cases=tests/cases/eco_a, eco_b or eco_c. The tables,
the streams and the configurations of each expected file are those of the base set
(specification, section 12.1), apart from the class beats that ECO C marks. The sets are
generated by the patched model of each copy.

+------------------+-----------+---------------+--------+-------------------------------------+
| Folder           | Rounding  | THRESHOLD     | Mask   | Generator                           |
+==================+===========+===============+========+=====================================+
| tests/cases      | floor     | none          | none   | model/gen_vectors.py                |
+------------------+-----------+---------------+--------+-------------------------------------+
| tests/cases/     | ECO A     | 0             | none   | BUILD/eco_a/model/gen_vectors.py    |
| eco_a            |           |               |        | --eco a --out tests/cases/eco_a     |
+------------------+-----------+---------------+--------+-------------------------------------+
| tests/cases/     | ECO A     | 0x10          | none   | BUILD/eco_b/model/gen_vectors.py    |
| eco_b            |           |               |        | --eco b --out tests/cases/eco_b     |
+------------------+-----------+---------------+--------+-------------------------------------+
| tests/cases/     | ECO A     | 0x10          | ECO C  | BUILD/eco_c/model/gen_vectors.py    |
| eco_c            |           |               |        | --eco c --out tests/cases/eco_c     |
+------------------+-----------+---------------+--------+-------------------------------------+

With THRESHOLD at its reset value of 0, ECO B gives exactly the words of tests/cases/eco_a. A
bench run against tests/cases/eco_b must write CTRL[31:24] = 0x10 before the first strip. The
generator checks that every expected file of eco_b holds words with and without LOWA, and words
whose amplitude bits [13:6] are one below the threshold and equal to it.

The ECO C set keeps the settings of eco_b. Its generator sets DEFECT on the class beats on both
sides of the cut of each short sample row of the malformed strips, so bad_cls.hex of eco_c
differs from the base file in those four beats alone. The generator checks that every expected
file holds words without DEFECT and DEFECT words, among them one whose amplitude saturates ahead
of the mask and one with LOWA, and that bad_expect.hex holds a DEFECT word next to an INVALID
one. A bench run against tests/cases/eco_c fails on the RTL of ECO B.

The model tests of a copy find the vectors through DICE_CASES, because the copy holds no
tests/cases. A missing ECO set fails the test::

    DICE_CASES=tests/cases python3 -m pytest -q BUILD/eco_b/model
