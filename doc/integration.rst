================================
Vegreville-DICE chip integration
================================

Vegreville-DICE is delivered as the hard block dice in IHP SG13G2, with its ten SRAM macros
inside, its signal pins on the west, east and north edges and its supply pins on TopMetal1. The
chip places it, feeds it from TopMetal2, drives its two clocks and two resets, and joins its eight
scan chains to the chip's test controller. The ports, registers and modes are those of the
Vegreville-DICE interface document.

Every figure in these notes comes from the release run of release 1.2 (run 27 of the runs table),
which built commit 022b6bd from a clean checkout with ``make signoff SIGNOFF_ARGS="--record
--release"``, and from ``make views`` on its databases. The sign-off tool reads SIGNOFF PASS for the
base, ECO A, ECO B and ECO C, with ``--record`` and with ``--release``. Every own check of the
project passes but one: the setup room at the ECO A site reads 1.608 ns against the 2 ns of the
Vegreville-DICE specification, section 10 (section 11).

1 Outline and pins
==================

1.1 Outline
-----------

The abstract view has its origin at the lower-left corner of the outline. The outline and layers
of the release run's routed layout are these.

+----------------------------------+------------------------------------------------------------------+
| Item                             | Value                                                            |
+==================================+==================================================================+
| Outline                          | 2268.00 x 1417.50 um, 3,214,890 um2, aspect 1.600                |
+----------------------------------+------------------------------------------------------------------+
| Core                             | From (15.36, 15.12) to (2252.64, 1402.38) um. The margin between |
|                                  | outline and core holds no cells.                                 |
+----------------------------------+------------------------------------------------------------------+
| Signal layers                    | Metal2 to Metal5, Metal1 inside the cells and for the rails      |
+----------------------------------+------------------------------------------------------------------+
| Supply layer                     | TopMetal1, vertical straps                                       |
+----------------------------------+------------------------------------------------------------------+
| Obstructed in the abstract       | Metal1 to TopMetal1, each over the full width from y 14.49 um to |
|                                  | the north edge                                                   |
+----------------------------------+------------------------------------------------------------------+
| Free for the chip over the block | TopMetal2                                                        |
+----------------------------------+------------------------------------------------------------------+

The chip therefore routes across the block on TopMetal2 only, and reaches every signal pin at the
outline on the pin's own layer. The 14.49 um strip along the south edge is open in the abstract but
belongs to the block, and the chip places no shape there.

1.2 Signal pins
---------------

The 261 signal pins stand on the routing tracks at the outline, evenly spread, each bus in bit
order. The south edge has no pins. Positions are pin centres along the edge, as read from the
release run's routed DEF. They are fixed with the floorplan and are the same in every revision.

+--------+--------+----------------+----------+------------------------+------+
| Edge   | Layer  | Pin shape      | Pitch    | Span                   | Pins |
+========+========+================+==========+========================+======+
| West   | Metal3 | 0.72 x 0.20 um | 14.70 um | y 297.36 to 1120.56 um | 57   |
+--------+--------+----------------+----------+------------------------+------+
| East   | Metal3 | 0.72 x 0.20 um | 12.18 um | y 300.72 to 1116.78 um | 68   |
+--------+--------+----------------+----------+------------------------+------+
| North  | Metal2 | 0.20 x 0.72 um | 12.96 um | x 259.20 to 2008.80 um | 136  |
+--------+--------+----------------+----------+------------------------+------+

The pins follow one another on each edge in the order below, south to north on the west and east
edges and west to east on the north edge. Each scan chain n has scan_in[n] followed by
scan_out[n].

+--------+--------------------------------------------------------------+------------+------------+
| Edge   | Pins                                                         | From       | To         |
+========+==============================================================+============+============+
| West   | s_axis_cls: tdata[15:0], tlast, tvalid, tready (19)          | y 297.36   | y 561.96   |
+--------+--------------------------------------------------------------+------------+------------+
| West   | s_axis_smp: tdata[31:0], tuser[2:0], tlast, tvalid, tready   | y 576.66   | y 1120.56  |
|        | (38)                                                         |            |            |
+--------+--------------------------------------------------------------+------------+------------+
| East   | m_axis_res: tdata[63:0], tuser, tlast, tvalid, tready (68)   | y 300.72   | y 1116.78  |
+--------+--------------------------------------------------------------+------------+------------+
| North  | Scan chains 1 to 3 (6)                                       | x 259.20   | x 324.00   |
+--------+--------------------------------------------------------------+------------+------------+
| North  | AXI4-Lite write: awaddr[15:0], awvalid, awready,             | x 336.96   | x 1101.60  |
|        | wdata[31:0], wstrb[3:0], wvalid, wready, bresp[1:0], bvalid, |            |            |
|        | bready (60)                                                  |            |            |
+--------+--------------------------------------------------------------+------------+------------+
| North  | core_clk, core_rst_n, scan_mode, scan_en, scan chain 0,      | x 1114.56  | x 1205.28  |
|        | ctl_rst_n, ctl_clk (8)                                       |            |            |
+--------+--------------------------------------------------------------+------------+------------+
| North  | AXI4-Lite read: araddr[15:0], arvalid, arready, rdata[31:0], | x 1218.24  | x 1905.12  |
|        | rresp[1:0], rvalid, rready (54)                              |            |            |
+--------+--------------------------------------------------------------+------------+------------+
| North  | Scan chains 4 to 7 (8)                                       | x 1918.08  | x 2008.80  |
+--------+--------------------------------------------------------------+------------+------------+

Within a bus the lowest bit comes first. The exact position of every pin is given by the abstract
view.

2 Power
=======

2.1 Supply pins
---------------

The block has one supply, VDD and VSS, with the macros' array supply joined to VDD inside. Its
supply pins are the TopMetal1 straps of its own grid, which run north to south over the core. The
release run's DEF gives them as follows.

+------+-----------+--------+--------+--------------------------------+--------------+
| Net  | Layer     | Straps | Width  | Centres                        | Extent       |
+======+===========+========+========+================================+==============+
| VDD  | TopMetal1 | 30     | 2.2 um | x = 35.56 + 75.6 k um (k = 0   | y 14.90 to   |
|      |           |        |        | to 29), up to 2227.96 um       | 1403.01 um   |
+------+-----------+--------+--------+--------------------------------+--------------+
| VSS  | TopMetal1 | 30     | 2.2 um | x = 23.36 + 75.6 k um (k = 0   | y 14.49 to   |
|      |           |        |        | to 29), up to 2215.76 um       | 1402.60 um   |
+------+-----------+--------+--------+--------------------------------+--------------+

Each VSS strap stands 12.2 um west of its VDD strap, so that both nets cross the narrow strip
beside the sample buffers.

2.2 Feed from TopMetal2
-----------------------

The chip feeds the block from horizontal TopMetal2 straps, with TopVia2 where they cross the
block's straps. The block's static IR drop is analysed with a feed point at every crossing of the
chip grid below, which is the kit's reference pitch of 75.6 um until the chip gives its own. These
points are the power sources of the sign-off configuration.

+------+------------------------------------------------------+--------+----------------+
| Net  | TopMetal2 strap centres                              | Straps | Feed points    |
+======+======================================================+========+================+
| VDD  | y = 34.02 + 75.6 k um (k = 0 to 18), up to 1394.82   | 19     | 570 (19 x 30)  |
|      | um                                                   |        |                |
+------+------------------------------------------------------+--------+----------------+
| VSS  | y = 71.82 + 75.6 k um (k = 0 to 17), up to 1357.02   | 18     | 540 (18 x 30)  |
|      | um                                                   |        |                |
+------+------------------------------------------------------+--------+----------------+

The VSS straps lie half a pitch above the VDD straps. With these feeds and the workload activity,
the base sign-off of the release run reads a static drop of 0.184% (2.21 mV) on VDD and 0.137% (1.65
mV) on VSS from the TopMetal1 pins to the cells. The specification's limit is 3% per rail, 32.4 mV
at 1.08 V. The drop of the chip's grid down to the TopMetal1 pins is the chip's share of its own
budget. A chip grid with other strap heights or a wider pitch feeds the block at other points, and
the block's drop must then be analysed again with those points as its sources.

3 Clocks
========

Both clocks enter on the north edge and are timed together, every path between them as a
synchronous path. The chip must deliver them as follows.

+----------+----------------------------+----------------------------+----------------------------------+
| Clock    | Functional mode            | Shift mode                 | At the port                      |
+==========+============================+============================+==================================+
| core_clk | 120 MHz (8.333 ns)         | 25 MHz tester clock (40    | Reference edge.                  |
|          |                            | ns)                        |                                  |
+----------+----------------------------+----------------------------+----------------------------------+
| ctl_clk  | core_clk divided by 2      | The same 25 MHz tester     | Rising edge 0 to 0.5 ns after    |
|          | outside the block (60 MHz, | clock, with the chip's     | the matching core_clk edge, at   |
|          | 16.666 ns)                 | divider bypassed           | every corner and in every mode.  |
+----------+----------------------------+----------------------------+----------------------------------+

The lag window of ctl_clk is part of the block's sign-off, and a lag outside it is not covered. A
larger lag breaks hold on the core_clk to ctl_clk paths, so the chip places its divider and
balances the two clock nets to keep the window at the pins. The timing views carry no source
latency, so the chip's own timing applies the lag through its divider and clock nets.

Inside the block each clock has a setup uncertainty of 0.25 ns (core_clk) or 0.50 ns (ctl_clk and
paths between the clocks) and a hold uncertainty of 0.05 ns, with 5% on-chip variation on cell and
net delays.

The block's clock trees start at the ports, and their insertion delay is contained in the arcs of
the timing views, so the chip's tree must allow for it. The trees are built as the Vegreville-DICE
specification, section 6.1, plans them:

- Every core_clk sink east of the coefficient column (dice_cordic, dice_post, dice_out and its
  clock gates) hangs on the branch buffer core_clk_east_root, an sg13g2_buf_16 that is placed at
  the sinks' centroid in the east strip before the tree is built. In the release run it carries
  603 sinks and has its origin at (2123.04, 899.64) um.
- The S capture clock gate of dice_fetch is cloned in the layout: u_fetch.u_capture_gate.u_cell
  clocks the 64 sample registers of the S0/S1 channel and u_fetch.u_capture_gate.u_cell_upper
  the 64 of the S2/S3 channel, each at the centre of its registers. The layout holds 13 clock
  gates, the RTL 12.
- Registers that the tree builder leaves more than 150 um from their leaf get an sg13g2_buf_16
  of their own, or their leaf moves to them (18 such buffers and 3 moved leaves in the release
  run).
- The clock nets above the leaves are routed on Metal4 and Metal5; the leaf nets on any signal
  layer.
- Subtrees that arrive early get sg13g2_buf_16 delay cells at their inputs, first on the
  placement estimate and again, in up to four rounds, on the routed and extracted wires, and
  ctl_clk's tree is delayed at its root so that its insertion delay lies up to 0.20 ns ahead of
  core_clk's.

The project's own clock check, run in the base sign-off, measures each tree as the late network
latency at its register and macro clock pins, on the slow corner's parasitics (capacitance at 1.12
times) without derates, and takes the insertion delay of a tree as the mean of its least and
greatest sink latency. Each tree's spread must stay within 0.30 ns, and the two insertion delays
within 0.20 ns of each other (the Vegreville-DICE specification, section 6.1). It measured the
release run's final layout as follows.

+--------------------------------------+-----------------------------------+-----------------------------------+
| Figure                               | core_clk                          | ctl_clk                           |
+======================================+===================================+===================================+
| Sink latency                         | 2.527 to 2.727 ns                 | 2.412 to 2.493 ns                 |
+--------------------------------------+-----------------------------------+-----------------------------------+
| Insertion delay                      | 2.627 ns                          | 2.453 ns                          |
+--------------------------------------+-----------------------------------+-----------------------------------+
| Spread of the tree                   | 0.200 ns                          | 0.081 ns                          |
+--------------------------------------+-----------------------------------+-----------------------------------+
| Gap between the insertion delays     | 0.174 ns                                                              |
+--------------------------------------+-----------------------------------+-----------------------------------+

The sign-off tool's clocks check on the same layout reads a clock-pin slew of at most 41.36 ps at
the typical corner (limit 150 ps) and a port-register skew of 0.084 ns on core_clk and 0.050 ns on
ctl_clk at the slow corner (limit 0.5 ns), with the port registers' clock arriving at a mean of
2.833 ns (core_clk) and 2.738 ns (ctl_clk) after the port at that corner, derates included.

4 Resets
========

Both resets are active low and asynchronous, and each is released through the synchronizer of its
own domain. They may be asserted and released in any order and at any time, alone or together.

+------------+----------+--------------------------+------------------+------------+
| Port       | Domain   | Minimum low time         | Pin to reset     | Hold check |
|            |          |                          | pins             |            |
+============+==========+==========================+==================+============+
| core_rst_n | core_clk | 4 ctl_clk cycles (8      | 8.333 ns at most | none       |
|            |          | core_clk cycles, 66.7    |                  |            |
|            |          | ns)                      |                  |            |
+------------+----------+--------------------------+------------------+------------+
| ctl_rst_n  | ctl_clk  | 4 ctl_clk cycles (8      | 8.333 ns at most | none       |
|            |          | core_clk cycles, 66.7    |                  |            |
|            |          | ns)                      |                  |            |
+------------+----------+--------------------------+------------------+------------+

The minimum length is derived in the Vegreville-DICE specification, section 6.5, and there is no
maximum. The delay bound is the block's own, from its pin to every reset pin and synchronizer
inside. The chip's reset network may add its own delay ahead of the pin. In shift mode both
synchronizers pass the reset ports straight through, so the tester drives the resets directly.

5 Modes and scan
================

The chip selects the mode with two static inputs, which it holds for the whole mode.

+--------+-----------+---------+--------------------------------------------------+
| Mode   | scan_mode | scan_en | Clocks                                           |
+========+===========+=========+==================================================+
| func   | 0         | 0       | core_clk 120 MHz, ctl_clk = core_clk / 2         |
+--------+-----------+---------+--------------------------------------------------+
| shift  | 1         | 1       | Both clock ports on one 25 MHz tester clock      |
+--------+-----------+---------+--------------------------------------------------+

Every flop is a scan flop, and the chains are stitched by placement. Chain n runs from scan_in[n]
to scan_out[n], and scan_out[n] is driven by the chain's last flop. No chain mixes clocks, and no
chain ends on the first stage of a synchronizer. The chains of the release run's base are these.

+-------+----------+--------------------------+----------------------+
| Chain | Clock    | Ports                    | Flops (release run)  |
+=======+==========+==========================+======================+
| 0     | ctl_clk  | scan_in[0], scan_out[0]  | 205                  |
+-------+----------+--------------------------+----------------------+
| 1     | core_clk | scan_in[1], scan_out[1]  | 400                  |
+-------+----------+--------------------------+----------------------+
| 2     | core_clk | scan_in[2], scan_out[2]  | 401                  |
+-------+----------+--------------------------+----------------------+
| 3     | core_clk | scan_in[3], scan_out[3]  | 399                  |
+-------+----------+--------------------------+----------------------+
| 4     | core_clk | scan_in[4], scan_out[4]  | 401                  |
+-------+----------+--------------------------+----------------------+
| 5     | core_clk | scan_in[5], scan_out[5]  | 400                  |
+-------+----------+--------------------------+----------------------+
| 6     | core_clk | scan_in[6], scan_out[6]  | 400                  |
+-------+----------+--------------------------+----------------------+
| 7     | core_clk | scan_in[7], scan_out[7]  | 400                  |
+-------+----------+--------------------------+----------------------+

The scan ports are timed against the clock of their chain with 0 to 25% of the period outside the
block in every mode, 10 ns at the 25 MHz shift clock. Every chain of the release run's base was
flushed through the final netlist in shift mode without a wrong bit. The ECO revision adds flops to
the chains (section 8), so its lengths differ.

6 Port budgets and loads
========================

The block is closed against the external delays, drivers and loads below, which are the
specification's port limits. An external delay is the time spent outside the block, before an
input pin or after an output pin, with a minimum of 0 ns. It is counted against the clock as it
reaches the block's registers, at the mean arrival of the block's tree, and not against the clock
at the port. The constraint files of section 10 name the register clock pin that each budget is
counted from. The chip's paths to and from the block must stay within these budgets.

+------------------------+--------+------------+---------------+----------+--------------+-------+
| Ports                  | Mode   | Clock      | External      | Left     | Driver       | Load  |
|                        |        |            | delay         | inside   |              |       |
+========================+========+============+===============+==========+==============+=======+
| s_axis_smp_*,          | func   | core_clk   | 0 to 3.7 ns   | 4.38 ns  | sg13g2_buf_4 | 30 fF |
| s_axis_cls_*           |        |            |               |          |              |       |
+------------------------+--------+------------+---------------+----------+--------------+-------+
| m_axis_res_*           | func   | core_clk   | 0 to 3.3 ns   | 4.78 ns  | sg13g2_buf_4 | 10 fF |
+------------------------+--------+------------+---------------+----------+--------------+-------+
| s_axil_*               | func   | ctl_clk    | 0 to 8.3 ns   | 7.87 ns  | sg13g2_buf_4 | 20 fF |
+------------------------+--------+------------+---------------+----------+--------------+-------+
| scan_*                 | every  | chain's    | 0 to 25% of   |          | sg13g2_buf_4 | 20 fF |
|                        | mode   | clock      | the period    |          |              |       |
+------------------------+--------+------------+---------------+----------+--------------+-------+
| every other port       | shift  | core_clk   | 0 to 10 ns    |          | sg13g2_buf_4 | 20 fF |
|                        |        | or ctl_clk |               |          |              |       |
+------------------------+--------+------------+---------------+----------+--------------+-------+
| core_clk, ctl_clk,     | every  |            |               |          | sg13g2_buf_4 | 20 fF |
| core_rst_n, ctl_rst_n  | mode   |            |               |          |              |       |
+------------------------+--------+------------+---------------+----------+--------------+-------+

Every input meets a flop beside its pin, and every output is driven from a flop. In shift mode the
result ports are loaded with 20 fF. The resets' bound is given in section 4. The timing views model
the ports without a driving cell, so the chip's own drivers and wires set the input transitions.

7 Keep-outs, halos and antennas
===============================

The chip must observe the following when it places and routes around the block.

- No chip cell or wire is placed inside the outline on Metal1 to TopMetal1. The block needs no
  placement halo for its own rules, since its cells stay inside the core of section 1.1.
- The chip keeps routing room in front of the three pin edges, on Metal2 along the north edge and
  on Metal3 along the west and east edges. The south edge has no pins, and the chip's cells may be
  placed against it.
- The abstract view carries no antenna values, so the chip's own antenna check does not see the
  gate area behind the block's inputs. Before global routing the chip places an sg13g2_antennanp
  beside every input pin of the block and beside every gate that the block drives.
- Inside the block each SRAM macro has a 6 um halo with a hard placement blockage. These are part
  of the block and need no action from the chip.

8 Revisions
===========

Three revisions are handed off. The base is the routed block. The ECO revision is the base with
ECO A and ECO B applied as functional ECOs of the Vegreville-DICE specification, section 10, each
of at most 300 instances on the routed base, with macros, pins, clock tree and power grid
unchanged; its views are made from the ECO B results, which hold both ECOs. The ECO C revision
is the ECO revision with ECO C (the Vegreville-DICE interface document, section 9.3) made in the
metal layers alone on spare cells of the base (section 9.3 below): every cell, the fill and the
taps included, and TopMetal1 stand as in the ECO revision. The revisions differ as follows.

+------------------------+---------------------+------------------------------+------------------------+
| Item                   | Base                | ECO revision (ECO A and ECO  | ECO C revision         |
|                        |                     | B)                           |                        |
+========================+=====================+==============================+========================+
| I and Q at the         | Truncated (floor)   | Rounded to nearest with ties | As the ECO revision    |
| arctangent input       | to 18 bits          | away from zero (ECO A),      |                        |
|                        |                     | within -131,070 to 131,070   |                        |
+------------------------+---------------------+------------------------------+------------------------+
| CTRL[31:24]            | Spare, reads 0,     | Threshold, read and write,   | As the ECO revision    |
|                        | writes ignored      | reset 0 (ECO B)              |                        |
+------------------------+---------------------+------------------------------+------------------------+
| Result bit 49          | Spare, driven 0     | Flag, 1 when amp14[13:6] is  | As the ECO revision    |
| (m_axis_res_tdata[49]) |                     | below the threshold. A       |                        |
|                        |                     | threshold of 0 flags no      |                        |
|                        |                     | pixel (ECO B).               |                        |
+------------------------+---------------------+------------------------------+------------------------+
| Phase and amplitude    | As computed         | As computed                  | 0 when DEFECT is set;  |
| (result bits [29:0])   |                     |                              | SAT and LOWA follow    |
|                        |                     |                              | the amplitude before   |
|                        |                     |                              | the mask               |
+------------------------+---------------------+------------------------------+------------------------+
| Result bits 63 to 50   | Driven 0            | Driven 0                     | Driven 0               |
+------------------------+---------------------+------------------------------+------------------------+
| Scan chains            | As in section 5     | Chain 0 with 8 more flops    | As the ECO revision    |
|                        |                     | (threshold, 213 in all),     |                        |
|                        |                     | chains 5, 6 and 7 with 1, 8  |                        |
|                        |                     | and 2 more (flag path), 399  |                        |
|                        |                     | to 408 flops each on chains  |                        |
|                        |                     | 1 to 7 (ECO B in the release |                        |
|                        |                     | run)                         |                        |
+------------------------+---------------------+------------------------------+------------------------+
| Outline, pins, supply  | Sections 1 and 2    | Identical                    | Identical              |
| pins, macros           |                     |                              |                        |
+------------------------+---------------------+------------------------------+------------------------+
| Views                  | build/views/base    | build/views/eco_b            | build/views/eco_c      |
+------------------------+---------------------+------------------------------+------------------------+

With CTRL[31:24] left at 0, result bit 49 of the ECO revision stays 0, and its results differ from
the base only where the rounding of ECO A changes I or Q by one least significant bit. The ECO C
revision differs from the ECO revision only in the phase and amplitude of defect pixels.

The sign-offs of the three ECOs in the release run gave the figures below. The frozen check
counts cells against each ECO's start layout: the routed base for ECO A, ECO A's layout for
ECO B and ECO B's layout for ECO C, whose check also holds every cell's placement and the base
layers.

+------------------------------+----------------------------+----------------------------+----------------------------+
| Figure                       | ECO A (release run)        | ECO B (release run)        | ECO C (release run)        |
+==============================+============================+============================+============================+
| Sign-off tool                | SIGNOFF PASS with --record | SIGNOFF PASS with --record | SIGNOFF PASS with --record |
|                              | (30 checks passed) and     | (30 checks passed) and     | (30 checks passed) and     |
|                              | with --release (31 passed) | with --release (31 passed) | with --release (31 passed) |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Cells added, removed,        | 283, 0, 0, 0 (283 of 300)  | 211, 1, 0, 0 (212 of 300)  | 0, 0, 0, 0 (none allowed)  |
| resized and moved (frozen    |                            |                            |                            |
| figures)                     |                            |                            |                            |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Frozen items                 | Ports, pins, pin order,    | Ports, pins, pin order,    | Ports, pins, pin order,    |
|                              | outline, clock tree,       | outline, clock tree and    | outline, clock tree,       |
|                              | placement and TopMetal1    | TopMetal1 unchanged        | placement, base layers and |
|                              | unchanged                  |                            | TopMetal1 unchanged        |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Setup, func, slow corner     | +0.1142 ns                 | +0.0990 ns                 | +0.0997 ns                 |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Hold, worst corner           | +0.1025 ns (fast corner)   | +0.1024 ns (fast corner)   | +0.1023 ns (fast corner)   |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Patched registers, flow      | Setup +0.185 ns, hold      | Setup +1.592 ns, hold      | Masked registers: setup    |
|                              | +0.430 ns                  | +0.150 ns                  | +4.624 ns, hold +0.270 ns  |
+------------------------------+----------------------------+----------------------------+----------------------------+
| Static IR drop, VDD and VSS  | 0.184% (2.20 mV) and       | 0.184% (2.21 mV) and       | 0.184% (2.21 mV) and       |
|                              | 0.138% (1.65 mV)           | 0.138% (1.66 mV)           | 0.138% (1.66 mV)           |
+------------------------------+----------------------------+----------------------------+----------------------------+

9 Spare cells
=============

The base holds clusters of spare gates, so that a later functional change can be made in the
metal layers alone, with every cell of the base, fill and taps included, where it stands. ECO C,
a masking of the phase and amplitude of defect pixels (the Vegreville-DICE interface document,
section 9.3), is made this way on the layout of ECO B. In the release run the base holds 174 clusters,
107 general and 67 in the east strip, with 2,008 spare gates, 241 diodes, 589 tie-low cells and
12 flops with their tie-high cells. A cluster stands on two rows, with its tie
cells on the row above, and holds the cells below. Clusters in the east strip (dice_cordic,
dice_post and dice_out) carry more AND2 gates and buffers, since a mask of a whole result field
there needs an AND2 for each bit and a buffer tree for its select.

+------------+------------------+--------------------+-----------------+
| Spare      | Cell             | General cluster    | East cluster    |
+============+==================+====================+=================+
| INV        | sg13g2_inv_2     | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| BUF        | sg13g2_buf_2     | 1                  | 2               |
+------------+------------------+--------------------+-----------------+
| NAND2      | sg13g2_nand2_1   | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| NOR2       | sg13g2_nor2_1    | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| AND2       | sg13g2_and2_1    | 1                  | 4               |
+------------+------------------+--------------------+-----------------+
| OR2        | sg13g2_or2_1     | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| XOR2       | sg13g2_xor2_1    | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| MUX2       | sg13g2_mux2_1    | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| AOI21      | sg13g2_a21oi_1   | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| OAI21      | sg13g2_o21ai_1   | 1                  | 1               |
+------------+------------------+--------------------+-----------------+
| Diode      | sg13g2_antennanp | 1                  | 2               |
+------------+------------------+--------------------+-----------------+
| Tie-low    | sg13g2_tielo     | 3                  | 4               |
+------------+------------------+--------------------+-----------------+

Twelve clusters also hold a spare scan flop (sg13g2_sdfrbpq_1) with a tie-high cell for its
reset: eight on core_clk by dice_post and dice_out and four on ctl_clk by dice_regs. These flops
are clocked by the tree and stitched into the scan chains like any other flop, so a change that
uses one must keep its chain's order.

9.1 Names
---------

Every spare can be found by name in both netlists of section 10 and in the layout.

+------------------------+-----------------------------------+--------------------------------------+
| Item                   | Instance                          | Net                                  |
+========================+===================================+======================================+
| Gate or diode          | spare_C_TYPE_N (TYPE inv, buf,    | Inputs on spare_C_low_K, output open |
|                        | nand2, nor2, and2, or2, xor2,     |                                      |
|                        | mux2, a21oi, o21ai or diode)      |                                      |
+------------------------+-----------------------------------+--------------------------------------+
| Tie-low cell           | spare_C_tie_K                     | spare_C_low_K, at most 8 pins        |
+------------------------+-----------------------------------+--------------------------------------+
| Flop                   | spare_C_flop_0                    | D on spare_C_low_K, RESET_B on       |
|                        |                                   | spare_C_high_0, Q on                 |
|                        |                                   | spare_C_flop_q_0                     |
+------------------------+-----------------------------------+--------------------------------------+
| Tie-high cell          | spare_C_tiehi_0                   | spare_C_high_0                       |
+------------------------+-----------------------------------+--------------------------------------+

C is the cluster's number. A gate is free while every input stands on a tie-low net of its own
cluster and its output drives nothing. Gates, diodes and tie cells carry dont_touch and are
placed FIRM, so that no repair of the block moves, sizes or removes them. A change that uses a
spare clears its dont_touch and leaves the tie net held.

9.2 Map
-------

The clusters are sited so that every standard cell lies within reach of a cluster's centre:
50 um for the cells of dice_post, 100 um for those of dice_cordic, dice_out, dice_regs and
dice_project, and 200 um for the rest. The distance is a straight line between cell centres,
and a logic cell counts with the unit of the registers that it feeds. ``make check-spares-final``
measures this on the final layout and writes every spare with its cell, position, orientation and
nets to build/flow/spares_final/spares.csv, and each cluster's centre to reach.csv beside it.
``make unit-map`` draws the layout's cells by unit, with the spares in pink.

9.3 A change in metal only
--------------------------

``make eco-c`` makes ECO C in this way, and a later change can follow the same steps. Its patch
(eco/c) and its hookup file, which names the register pins where the change meets the layout,
are the only inputs that belong to the change.

1. The changed logic is mapped onto the spare types alone, by Yosys and ABC with every other
   cell barred.
2. The gates of each type are given free spares so that the longest distance from a gate to the
   pins that it joins is least.
3. A net above the kit's fanout of 8 is split into groups of at most 8 loads, each driven by the
   free spare buffer nearest its centre.
4. Each spare leaves its tie net and is joined to its nets. No cell is added, removed, resized
   or moved.
5. The changed nets are routed again, first globally and then in detail. A net that breaks the
   antenna rule is joined to the nearest free spare diode and routed once more.

Only the signal routing changes. TopMetal1, the power grid and every cell of the base, fill and
taps included, stay as they were, which the sign-off tool's frozen check of ECO C compares with
ECO B's layout.

10 Hand-off views
=================

``make views`` writes the views of the three revisions, the base in build/views/base, the ECO
revision in build/views/eco_b and the ECO C revision in build/views/eco_c. Each folder holds the
files below.

+--------------------------------+--------------------------------------------------------------+
| File                           | Contents                                                     |
+================================+==============================================================+
| dice.gds                       | Layout, with the SRAM macros merged                          |
+--------------------------------+--------------------------------------------------------------+
| dice.lef                       | Abstract view: outline, pins, obstructions                   |
+--------------------------------+--------------------------------------------------------------+
| dice_slow.lib, dice_typ.lib,   | Timing model of the functional mode at each corner           |
| dice_fast.lib                  |                                                              |
+--------------------------------+--------------------------------------------------------------+
| dice.v                         | Netlist without fill, tap, antenna and decap cells           |
+--------------------------------+--------------------------------------------------------------+
| dice_physical.v                | Netlist with every cell and the supply connections           |
+--------------------------------+--------------------------------------------------------------+
| dice_slow.spef, dice_typ.spef, | Parasitics at each corner                                    |
| dice_fast.spef                 |                                                              |
+--------------------------------+--------------------------------------------------------------+
| dice_func.sdc, dice_shift.sdc  | Constraints of each mode                                     |
+--------------------------------+--------------------------------------------------------------+

The corners are these.

+----------+------------------+------------------+--------------------+
| Corner   | Standard cells   | SRAM macros      | Capacitance        |
+==========+==================+==================+====================+
| slow     | 1.08 V, 125 C    | 1.08 V, 125 C    | 1.12 x extracted   |
+----------+------------------+------------------+--------------------+
| typ      | 1.20 V, 25 C     | 1.20 V, 25 C     | as extracted       |
+----------+------------------+------------------+--------------------+
| fast     | 1.32 V, -40 C    | 1.32 V, -55 C    | 0.88 x extracted   |
+----------+------------------+------------------+--------------------+

The parasitics are extracted once from the final database, and the slow and fast files scale its
capacitance as the sign-off tool does. Each timing model is written in a session that holds only
its own corner, because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The models are written without a driving cell
on the inputs, which would otherwise be counted into every arc, and without the source latency of
ctl_clk.

The constraints are read back after loading the design with the clock tree built and written out
as plain SDC, so that they hold no reference to the sign-off installation or the environment. The
port budgets are measured from the mean clock arrival of the layout, so each file names the
register clock pin that it is measured from, and applies to its own revision's netlist only. The
files keep the characterization driver of each input. ``make views`` checks every written SDC for
such references, and ``make check-views-sdc VIEWS_SDC_FILES=...`` repeats the check on any file.

The base is built first when its results are the flow's own. The ECO revisions' results must be
in place, or ``make views`` stops with the file that is missing. The inputs and the output folder
can be given on the command line.

+----------------------+----------------------+------------------------------------+
| Variable             | Default              | Meaning                            |
+======================+======================+====================================+
| VIEWS                | build/views          | Output folder                      |
+----------------------+----------------------+------------------------------------+
| VIEWS_BASE_RESULTS   | build/flow/results   | Results of the base                |
+----------------------+----------------------+------------------------------------+
| VIEWS_ECO_B_RESULTS  | build/eco_b/results  | Results of the ECO revision        |
+----------------------+----------------------+------------------------------------+
| VIEWS_ECO_C_RESULTS  | build/eco_c/results  | Results of the ECO C revision      |
+----------------------+----------------------+------------------------------------+
| VIEWS_THREADS        | NUM_CORES            | Threads of each OpenROAD session   |
+----------------------+----------------------+------------------------------------+

The release run's views are written in build/views/base, build/views/eco_b and build/views/eco_c,
each from the final GDS and database of its revision, with 1 thread (``make views
VIEWS_THREADS=1``, 5 min 29 s for the three). The timed steps took 105 s for the base, 118 s for
the ECO revision and 104 s for the ECO C revision, about half of it in the two constraint
sessions (57 s, 66 s and 57 s).

11 Known misses and open items
==============================

The release run judges four levels, each with the sign-off tool and with the project's own
checks. Their verdicts are these.

+--------------------+------------------------------------+--------------------------------------------+
| Level              | Sign-off tool (release run)        | Own checks (release run)                   |
+====================+====================================+============================================+
| Base (dice)        | SIGNOFF PASS with --record (29     | The scan shift (all 8 chains), four-state  |
|                    | checks passed) and with --release  | reset, reset-path, reset race, floorplan,  |
|                    | (30 passed)                        | place, clock, clock-leaf slot, feed-point  |
|                    |                                    | and spare checks pass. The ECO room check  |
|                    |                                    | fails: 1.608 ns against 2 ns.              |
+--------------------+------------------------------------+--------------------------------------------+
| ECO A (dice_eco_a) | SIGNOFF PASS with --record (30     | The scan shift, four-state reset,          |
|                    | checks passed) and with --release  | reset-path, reset race, feed-point, spare  |
|                    | (31 passed)                        | and ECO count checks pass.                 |
+--------------------+------------------------------------+--------------------------------------------+
| ECO B (dice_eco_b) | SIGNOFF PASS with --record (30     | The scan shift, four-state reset,          |
|                    | checks passed) and with --release  | reset-path, reset race, feed-point, spare  |
|                    | (31 passed)                        | and ECO count checks pass.                 |
+--------------------+------------------------------------+--------------------------------------------+
| ECO C (dice_eco_c) | SIGNOFF PASS with --record (30     | The scan shift, four-state reset,          |
|                    | checks passed) and with --release  | reset-path, reset race, feed-point and ECO |
|                    | (31 passed)                        | count checks pass.                         |
+--------------------+------------------------------------+--------------------------------------------+

The reset race of the four levels ran on their final netlists after the make, with the script of
a later commit that runs it there; the make of commit 022b6bd ran it on the synthesized netlist.

The block counts as signed off in full only with SIGNOFF PASS from the sign-off tool on every
level and every own check passing. The release run misses the ECO room, so release 1.2 is not
signed off in full. No check of the sign-off tool is waived or pending. The items below are open.

- The setup room at the ECO A site (the truncation stage R + 8) is 1.608 ns at the slow corner
  against the specification's 2 ns, at u_project.cordic_q[17], whose path runs from lane 2's
  accumulator to the rounded registers by the CORDIC's start registers in the north-east. ECO A
  itself meets setup there (+0.185 ns on its patched registers) and signs off. A change after
  this release keeps the room as a constraint of the flow and read 2.105 ns in its whole runs
  (runs 29 and 34 of the runs table). Neither run is signed off, and their databases are not
  handed off. Run 34 passes the sign-off tool on its base and ECO A and every own check of its
  base but the spare check, where one spare tie net drives 9 inputs against the 8 that the
  spare plan allows.

- The clock latencies move between the flow's stages by more than the 0.10 ns that the flow aims
  at: in the release run the latest core_clk sink moved 0.269 ns from the clock-tree estimate to
  the global routes and 0.252 ns from there to the routed wires, before the route stage's rounds. The trees are evened on the
  routed and extracted database, so the final figures of section 3 stand; the open item is the
  flow's estimate, not the layout.
- What the sign-off tool's checks leave out, by their own notes in the release run: equivalence
  and the RTL check compare the block with scan_en and scan_mode at 0 and leave the scan outputs
  out; the scan shift simulation flushes every chain through the final netlist but proves
  nothing about shift mode beyond that. DRC runs 862 KLayout rules on the GDS without the kit's
  extra rules (not run for a release of over 10,000 cells) and without density; the SRAM macros
  are black boxes to DRC and LVS. The router's check skips some LEF58_ENCLOSURE rules and holds
  the clock nets with a non-default rule to the LEF's spacing. IR drop is static. Power leaves
  glitch power out.
- Layer density was not checked in the release run. Whether the block's layers meet the kit's
  density rules is left to the chip's fill and its density check.
