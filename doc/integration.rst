================================
Vegreville-DICE chip integration
================================

Vegreville-DICE is delivered as the hard block dice, 2268.00 x 1417.50 um in IHP SG13G2, with its
ten SRAM macros inside, its signal pins on the west, east and north edges and its supply pins on
TopMetal1. The chip places it, feeds it from TopMetal2, drives its two clocks and two resets, and
joins its eight scan chains to the chip's test controller. The ports, registers and modes are those
of the Vegreville-DICE interface document.

The block is not yet signed off. Figures marked run 03 come from that run's layout and sign-off;
section 11 gives the same figures from runs 04 to 06, and run 06 is the latest complete run.

1 Outline and pins
==================

1.1 Outline
-----------

The abstract view has its origin at the lower-left corner of the outline. Its outline and layers are
these.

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
order. The south edge has no pins. Positions are pin centres along the edge, as read from the routed
database of run 03. They are fixed with the floorplan and are the same in both revisions.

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
edges and west to east on the north edge. Each scan chain n has scan_in[n] followed by scan_out[n].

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
supply pins are the TopMetal1 straps of its own grid, which run north to south over the core.

+------+-----------+--------+--------+--------------------------------+--------------+
| Net  | Layer     | Straps | Width  | Centres                        | Extent       |
+======+===========+========+========+================================+==============+
| VDD  | TopMetal1 | 30     | 2.2 um | x = 35.56 + 75.6 k um (k = 0   | y 14.90 to   |
|      |           |        |        | to 29), up to 2227.96 um       | 1403.01 um   |
+------+-----------+--------+--------+--------------------------------+--------------+
| VSS  | TopMetal1 | 30     | 2.2 um | x = 23.36 + 75.6 k um (k = 0   | y 14.49 to   |
|      |           |        |        | to 29), up to 2215.76 um       | 1402.60 um   |
+------+-----------+--------+--------+--------------------------------+--------------+

Each VSS strap stands 12.2 um west of its VDD strap, so that both nets cross the narrow strip beside
the sample buffers.

2.2 Feed from TopMetal2
-----------------------

The chip feeds the block from horizontal TopMetal2 straps, with TopVia2 where they cross the block's
straps. The block's static IR drop was analysed with a feed point at every crossing of the chip grid
below, which is the kit's reference pitch of 75.6 um until the chip gives its own. These points are
the power sources of the sign-off configuration.

+------+------------------------------------------------------+--------+----------------+
| Net  | TopMetal2 strap centres                              | Straps | Feed points    |
+======+======================================================+========+================+
| VDD  | y = 34.02 + 75.6 k um (k = 0 to 18), up to 1394.82   | 19     | 570 (19 x 30)  |
|      | um                                                   |        |                |
+------+------------------------------------------------------+--------+----------------+
| VSS  | y = 71.82 + 75.6 k um (k = 0 to 17), up to 1357.02   | 18     | 540 (18 x 30)  |
|      | um                                                   |        |                |
+------+------------------------------------------------------+--------+----------------+

The VSS straps lie half a pitch above the VDD straps. With these feeds the block's own drop in run
03 was 0.133% on VDD and 0.176% on VSS, from the TopMetal1 pins to the cells, with the workload
activity. The specification's limit is 3% per rail, 32.4 mV at 1.08 V. The drop of the chip's grid
down to the TopMetal1 pins is the chip's share of its own budget. A chip grid with other strap
heights or a wider pitch feeds the block at other points, and the block's drop must then be analysed
again with those points as its sources.

3 Clocks
========

Both clocks enter on the north edge and are timed together, every path between them as a synchronous
path. The chip must deliver them as follows.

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
larger lag breaks hold on the core_clk to ctl_clk paths, so the chip places its divider and balances
the two clock nets to keep the window at the pins. The block's clock trees start at the ports, and
their insertion delay is contained in the arcs of the timing views. The chip's tree must allow for
it. The timing views carry no source latency, so the chip's own timing applies the lag through its
divider and clock nets.

Inside the block each clock has a setup uncertainty of 0.25 ns (core_clk) or 0.50 ns (ctl_clk and
paths between the clocks) and a hold uncertainty of 0.05 ns, with 5% on-chip variation on cell and
net delays.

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

The minimum length is derived in the specification, section 6.5, and there is no maximum. The delay
bound is the block's own, from its pin to every reset pin and synchronizer inside. The chip's reset
network may add its own delay ahead of the pin. In shift mode both synchronizers pass the reset
ports straight through, so the tester drives the resets directly.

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

Every flop is a scan flop, and the chains are stitched by placement. Chain n runs from scan_in[n] to
scan_out[n], and scan_out[n] is driven by the chain's last flop. No chain mixes clocks, and no chain
ends on the first stage of a synchronizer. The chains of run 03 are these.

+-------+----------+--------------------------+----------------+
| Chain | Clock    | Ports                    | Flops (run 03) |
+=======+==========+==========================+================+
| 0     | ctl_clk  | scan_in[0], scan_out[0]  | 195            |
+-------+----------+--------------------------+----------------+
| 1     | core_clk | scan_in[1], scan_out[1]  | 389            |
+-------+----------+--------------------------+----------------+
| 2     | core_clk | scan_in[2], scan_out[2]  | 389            |
+-------+----------+--------------------------+----------------+
| 3     | core_clk | scan_in[3], scan_out[3]  | 389            |
+-------+----------+--------------------------+----------------+
| 4     | core_clk | scan_in[4], scan_out[4]  | 388            |
+-------+----------+--------------------------+----------------+
| 5     | core_clk | scan_in[5], scan_out[5]  | 389            |
+-------+----------+--------------------------+----------------+
| 6     | core_clk | scan_in[6], scan_out[6]  | 389            |
+-------+----------+--------------------------+----------------+
| 7     | core_clk | scan_in[7], scan_out[7]  | 389            |
+-------+----------+--------------------------+----------------+

The scan ports are timed against the clock of their chain with 0 to 25% of the period outside the
block in every mode, 10 ns at the 25 MHz shift clock. Every chain of run 03 was flushed through the
final netlist in shift mode. The ECO revision adds flops to the chains (section 8), so its lengths
differ.

6 Port budgets and loads
========================

The block is closed against the external delays, drivers and loads below, which are the
specification's port limits. An external delay is the time spent outside the block, before an input
pin or after an output pin, with a minimum of 0 ns. It is counted against the clock as it reaches
the block's registers, at the mean arrival of the block's tree, and not against the clock at the
port. The constraint files of section 9 name the register clock pin that each budget is counted
from. The chip's paths to and from the block must stay within these budgets.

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
  placement halo for its own rules, since its cells keep 15.36 um from the west and east edges and
  15.12 um from the south and north edges.
- The chip keeps routing room in front of the three pin edges, on Metal2 along the north edge and on
  Metal3 along the west and east edges. The south edge has no pins, and the chip's cells may be
  placed against it.
- The abstract view carries no antenna values, so the chip's own antenna check does not see the gate
  area behind the block's inputs. Before global routing the chip places an sg13g2_antennanp beside
  every input pin of the block and beside every gate that the block drives.
- Inside the block each SRAM macro has a 6 um halo with a hard placement blockage. These are part of
  the block and need no action from the chip.

8 Revisions
===========

Two revisions are handed off. The base is the routed block. The ECO revision is the base with ECO A
and ECO B applied as functional ECOs of the specification, section 10, each of at most 300 instances
on the routed base, with macros, pins, clock tree and power grid unchanged. Its views are made from
the ECO B results, which hold both ECOs. The revisions differ as follows.

+------------------------+--------------------------+------------------------------------------------+
| Item                   | Base                     | ECO revision (ECO A and ECO B)                 |
+========================+==========================+================================================+
| I and Q at the         | Truncated (floor) to 18  | Rounded to nearest with ties away from zero    |
| arctangent input       | bits                     | (ECO A), within -131,070 to 131,070            |
+------------------------+--------------------------+------------------------------------------------+
| CTRL[31:24]            | Spare, reads 0, writes   | Threshold, read and write, reset 0 (ECO B)     |
|                        | ignored                  |                                                |
+------------------------+--------------------------+------------------------------------------------+
| Result bit 49          | Spare, driven 0          | Flag, 1 when amp14[13:6] is below the          |
| (m_axis_res_tdata[49]) |                          | threshold. A threshold of 0 flags no pixel     |
|                        |                          | (ECO B).                                       |
+------------------------+--------------------------+------------------------------------------------+
| Result bits 63 to 50   | Driven 0                 | Driven 0                                       |
+------------------------+--------------------------+------------------------------------------------+
| Scan chains            | As in section 5          | Chain 0 with 8 more flops (threshold, 203 in   |
|                        |                          | all); chains 5, 6 and 7 with 2, 5 and 4 more   |
|                        |                          | (flag path), 398 to 408 flops each on chains 1 |
|                        |                          | to 7 (ECO B on run 07)                         |
+------------------------+--------------------------+------------------------------------------------+
| Outline, pins, supply  | Sections 1 and 2         | Identical                                      |
| pins, macros           |                          |                                                |
+------------------------+--------------------------+------------------------------------------------+
| Views                  | build/views/base         | build/views/eco_b                              |
+------------------------+--------------------------+------------------------------------------------+

With CTRL[31:24] left at 0, result bit 49 of the ECO revision stays 0, and its results differ from
the base only where the rounding of ECO A changes I or Q by one least significant bit.

9 Hand-off views
================

``make views`` writes the views of both revisions, the base in build/views/base and the ECO revision
in build/views/eco_b. Each folder holds the files below.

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
capacitance as the sign-off tool does. Each timing model is written in a session that holds only its
own corner, because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The models are written without a driving cell on
the inputs, which would otherwise be counted into every arc, and without the source latency of
ctl_clk.

The constraints are read back after loading the design with the clock tree built and written out as
plain SDC, so that they hold no reference to the sign-off installation or the environment. The port
budgets are measured from the mean clock arrival of the layout, so each file names the register
clock pin that it is measured from, and applies to its own revision's netlist only. The files keep
the characterization driver of each input. ``make views`` checks every written SDC for such
references, and ``make check-views-sdc VIEWS_SDC_FILES=...`` repeats the check on any file.

The base is built first when its results are the flow's own. The ECO revision's results must be in
place, or ``make views`` stops with the file that is missing. The inputs and the output folder can
be given on the command line.

+----------------------+----------------------+------------------------------------+
| Variable             | Default              | Meaning                            |
+======================+======================+====================================+
| VIEWS                | build/views          | Output folder                      |
+----------------------+----------------------+------------------------------------+
| VIEWS_BASE_RESULTS   | build/flow/results   | Results of the base                |
+----------------------+----------------------+------------------------------------+
| VIEWS_ECO_B_RESULTS  | build/eco_b/results  | Results of the ECO revision        |
+----------------------+----------------------+------------------------------------+
| VIEWS_THREADS        | NUM_CORES            | Threads of each OpenROAD session   |
+----------------------+----------------------+------------------------------------+

On the run 03 database with 4 threads, one revision took about 2.5 minutes, most of it in the two
constraint sessions, and both took 5 minutes.

10 Known misses and open items
==============================

The items below are open after run 07, each held as a row of the sign-off configuration's pending
list or as a failing own check. Setup, hold, slew, load, fanout, port-register skew, antennas, DRC,
LVS and IR drop pass in run 07, and so do the setup slack held at the ECO A site and the
clock-leaf slots that ECO B needs.

+--------------------+----------------------------------------+--------------------------------------+
| Item               | Run 07                                 | Cause, or effect on the chip         |
+====================+========================================+======================================+
| Spread within      | 0.691 ns against 0.30 ns, late network | The chip balances its clocks to the  |
| core_clk's tree    | latency at the register and macro      | latency in the timing views. Paths   |
|                    | clock pins, slow corner with its 1.12  | inside the block are signed off with |
|                    | capacitance scaling, no derates        | the tree as built.                   |
|                    | (ctl_clk: 0.039 ns, met)               |                                      |
+--------------------+----------------------------------------+--------------------------------------+
| Insertion gap      | 0.461 ns against 0.20 ns (ctl_clk's    | Paths between the clocks are timed   |
| between the trees  | tree is the earlier); run 06's 0.141   | and met with it and the divider's    |
|                    | ns was read with ctl_clk's 0.5 ns      | lag. Delaying ctl_clk's tree would   |
|                    | source latency counted                 | take the 0.182 ns of setup slack of  |
|                    |                                        | the worst ctl_clk to core_clk path.  |
+--------------------+----------------------------------------+--------------------------------------+
| ECO A and ECO B    | See the runs record of the ECOs on     | The ECO revision carries the base's  |
|                    | run 07                                 | open items.                          |
+--------------------+----------------------------------------+--------------------------------------+

11 Figures of runs 03 to 07
===========================

Run 07 is the latest complete run. Where the sections above quote run 03, the figures of run 07
below replace them. Clock figures marked as the old reading were read from report_clock_latency,
which mixed the early and late analyses and counted ctl_clk's source latency (record of run 07,
section 3). Pin positions and supply straps are fixed with the floorplan and did not change.

+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Figure                         | Section | Run 03               | Run 05               | Run 06               | Run 07               |
+================================+=========+======================+======================+======================+======================+
| Static IR drop, VDD and VSS    | 2.2     | 0.133%, 0.176%       | 0.160%, 0.120%       | 0.146%, 0.120%       | 0.146%, 0.120%       |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Scan chain lengths, base       | 5       | 195, then 388 to 389 | 195, then 398 to 408 | 195, then 398 to 408 | 195, then 398 to 408 |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Setup, func, slow corner       | 10      | -0.707 ns            | +0.125 ns            | -0.027 ns, 1         | +0.064 ns            |
|                                |         |                      |                      | endpoint             |                      |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Hold, fast corner              | 10      | +0.021 ns            | +0.064 ns            | +0.078 ns            | +0.078 ns            |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Slew and capacitance pins      | 10      | 3 and 2 pins         | 0 and 3 pins         | 0 and 3 pins         | 0 and 0 pins         |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Clock-pin slew, typical corner | 10      | 396 ps, 20 pins      | 72.8 ps              | 135.6 ps             | 135.6 ps             |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Port-register clock skew       | 10      | not quoted           | 0.604 ns, 2          | 0.228 ns             | 0.227 ns             |
|                                |         |                      | registers            |                      |                      |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Antenna nets                   | 10      | 1                    | 0                    | 0                    | 0                    |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Spread within each clock tree  | 10      | 0.998 and 0.797 ns   | 0.829 and 0.584 ns   | 0.611 and 0.579 ns   | 0.691 and 0.039 ns   |
|                                |         | (with derates)       | (old reading)        | (old reading)        | (slow-corner RC)     |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Insertion gap between the      | 10      | 0.194 ns             | 0.046 ns (old        | 0.141 ns (old        | 0.461 ns             |
| clocks                         |         |                      | reading)             | reading)             | (slow-corner RC)     |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
| Setup at the ECO A site        | 10      | not measured         | 1.240 ns             | 1.199 ns             | 2.042 ns             |
+--------------------------------+---------+----------------------+----------------------+----------------------+----------------------+
