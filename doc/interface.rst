=========================
Vegreville-DICE interface
=========================

Vegreville-DICE receives subframe samples and calibration classes on two AXI4-Stream slaves,
delivers one 64-bit result per pixel on an AXI4-Stream master, and is controlled over an
AXI4-Lite slave that also loads the coefficient table. This document gives what is seen at the
ports and registers. The function behind them is defined in the Vegreville-DICE specification.

1 Ports
=======

Budgets are the maximum external delays against the port's clock, for inputs and outputs alike,
with a minimum of 0 ns. For the resets the budget is the maximum delay from the pin to the reset
synchronizers. Every output is driven from a flop, except scan_out, which is tied to 0 until
scan insertion. The block has the following ports.

+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| Port               | Dir  | Width | Clock       | Budget        | Description                               |
+====================+======+=======+=============+===============+===========================================+
| core_clk           | in   | 1     |             |               | 120 MHz. 25 MHz in shift mode.            |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| ctl_clk            | in   | 1     |             |               | core_clk / 2, rising edge 0 to 0.5 ns     |
|                    |      |       |             |               | after core_clk's at every corner. In      |
|                    |      |       |             |               | shift mode the same clock as core_clk.    |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| core_rst_n         | in   | 1     | async       | 8.333 ns max  | Reset of the core_clk domain, active low. |
|                    |      |       |             | delay         |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| ctl_rst_n          | in   | 1     | async       | 8.333 ns max  | Reset of the ctl_clk domain, active low.  |
|                    |      |       |             | delay         |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_smp_tdata   | in   | 32    | core_clk    | 3.7 ns        | Tap A [15:0], tap B [31:16], unsigned.    |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_smp_tuser   | in   | 3     | core_clk    | 3.7 ns        | [1:0] subframe, [2] strip start.          |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_smp_tlast   | in   | 1     | core_clk    | 3.7 ns        | Last beat of a row (beat 255).            |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_smp_tvalid  | in   | 1     | core_clk    | 3.7 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_smp_tready  | out  | 1     | core_clk    | 3.7 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_cls_tdata   | in   | 16    | core_clk    | 3.7 ns        | Class [7:0], defect [8], [15:9] ignored.  |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_cls_tlast   | in   | 1     | core_clk    | 3.7 ns        | Last beat of the class row (beat 255).    |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_cls_tvalid  | in   | 1     | core_clk    | 3.7 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axis_cls_tready  | out  | 1     | core_clk    | 3.7 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| m_axis_res_tdata   | out  | 64    | core_clk    | 3.3 ns        | Result word (section 2.3).                |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| m_axis_res_tuser   | out  | 1     | core_clk    | 3.3 ns        | 1 on pixel 0 of a strip.                  |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| m_axis_res_tlast   | out  | 1     | core_clk    | 3.3 ns        | 1 on pixel 255 of a strip.                |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| m_axis_res_tvalid  | out  | 1     | core_clk    | 3.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| m_axis_res_tready  | in   | 1     | core_clk    | 3.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_awaddr      | in   | 16    | ctl_clk     | 8.3 ns        | Bits [1:0] ignored.                       |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_awvalid     | in   | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_awready     | out  | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_wdata       | in   | 32    | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_wstrb       | in   | 4     | ctl_clk     | 8.3 ns        | Byte strobes.                             |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_wvalid      | in   | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_wready      | out  | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_bresp       | out  | 2     | ctl_clk     | 8.3 ns        | 00 OKAY, 10 SLVERR.                       |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_bvalid      | out  | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_bready      | in   | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_araddr      | in   | 16    | ctl_clk     | 8.3 ns        | Bits [1:0] ignored.                       |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_arvalid     | in   | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_arready     | out  | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_rdata       | out  | 32    | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_rresp       | out  | 2     | ctl_clk     | 8.3 ns        | 00 OKAY, 10 SLVERR.                       |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_rvalid      | out  | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| s_axil_rready      | in   | 1     | ctl_clk     | 8.3 ns        |                                           |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| scan_mode          | in   | 1     |             | 25% of period | 0 in func mode, 1 in shift mode.          |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| scan_en            | in   | 1     |             | 25% of period | 0 in func mode, 1 in shift mode.          |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| scan_in            | in   | 8     | shift clock | 25% of period | Chain inputs.                             |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+
| scan_out           | out  | 8     | shift clock | 25% of period | Chain outputs.                            |
+--------------------+------+-------+-------------+---------------+-------------------------------------------+

The AXI4-Lite ports have no prot signals. Every input is characterized as driven by
sg13g2_buf_4. Output loads are 30 fF on the stream treadys, 10 fF on the result ports and 20 fF
elsewhere.

2 Streams
=========

2.1 Sample stream
-----------------

Each strip arrives as four rows of 256 beats, subframe 0, 1, 2 and 3 in that order. Beat n of a
row carries both taps of pixel n. tuser[1:0] carries the row's subframe, tuser[2] is 1 only on
beat 0 of subframe 0, and tlast is 1 only on beat 255. The block places beats by counting rows
and beats, and only checks tuser (section 6).

2.2 Class stream
----------------

Each strip has one class row of 256 beats, with the class and defect bit of pixel n on beat n
and tlast on beat 255. The row is normally sent alongside subframe 0, but the two streams have
independent handshakes. Either stream can fill both strip buffers before the other starts, so
either can run up to two strips ahead of the other, and either can stall for any time. A pixel
is processed only when both its class beat and its subframe 3 beat have been stored, so a late
class beat delays the results and never changes them.

2.3 Result stream
-----------------

One beat leaves per pixel, in strip and pixel order. Every strip gives exactly 256 beats, tuser
is 1 on pixel 0 and tlast on pixel 255. Once tvalid is high, the beat and its data stay until
tready is high, except at a core reset (section 7). While tready is low the block stops taking
new pixels once ten results are owed, eight in the pipeline and FIFO and one each in the output
and skid registers. Both input treadys then fall once the strip buffers are full. Nothing is
lost or repeated.

The result word carries the fields below, defined in the Vegreville-DICE specification,
section 2.

+-----------+-------------+-------------------------------------------------------------------------------+
| Bits      | Field       | Description                                                                   |
+===========+=============+===============================================================================+
| [15:0]    | phase       | Phase including the class's phase offset, 2^16 = one turn.                    |
+-----------+-------------+-------------------------------------------------------------------------------+
| [29:16]   | amplitude   | Fundamental amplitude, clamped to 16383.                                      |
+-----------+-------------+-------------------------------------------------------------------------------+
| [43:30]   | ambient     | Ambient, clamped to 0 to 16383.                                               |
+-----------+-------------+-------------------------------------------------------------------------------+
| [44]      | SAT         | Amplitude or ambient was clamped.                                             |
+-----------+-------------+-------------------------------------------------------------------------------+
| [45]      | DEFECT      | Defect bit of the pixel's class beat.                                         |
+-----------+-------------+-------------------------------------------------------------------------------+
| [46]      | LOWC        | Low contrast.                                                                 |
+-----------+-------------+-------------------------------------------------------------------------------+
| [47]      | CLIP        | A sample reached CLIP_LEVEL.                                                  |
+-----------+-------------+-------------------------------------------------------------------------------+
| [48]      | INVALID     | Pixel missing from a short row. The word is then exactly 2^48.                |
+-----------+-------------+-------------------------------------------------------------------------------+
| [63:49]   | spare       | Driven 0.                                                                     |
+-----------+-------------+-------------------------------------------------------------------------------+

3 Registers
===========

3.1 AXI4-Lite behaviour
-----------------------

The slave serves one transaction at a time, with these rules:

- awready, wready and arready are 1 while the slave is idle with nothing held. A ready falls
  once its channel has been captured. awready and wready are 1 in the ctl_clk cycle in which the
  slave chooses a read, the cycle after its AR handshake or after the B handshake of the write it
  was held behind, unless their channel is held, and an AW or W captured then is served after
  the read. Otherwise all three are 0 while a transaction is served, until its response has been
  taken.
- AW and W may arrive in either order or together. The write is done once both are held.
- A write is done before a read when both AW and W are held at the moment the slave chooses. A
  read that arrives while only AW or only W is held is served first.
- bvalid and rvalid stay high until bready and rready.
- An address outside the map is answered with SLVERR, and a write to it is ignored.
- A write to a read-only register is ignored and answered with OKAY.
- Every read answered with SLVERR returns 0.
- Byte strobes apply per byte to registers and to table words.

3.2 Register map
----------------

The registers lie at offsets 0x0000 to 0x0014 and the coefficient table at 0x4000 to 0x7FFF.
Offsets 0x0018 to 0x00FF hold no register and lie outside the map.

+-------------------+--------------+---------+-------------+-------------------------------------------------+
| Offset            | Name         | Access  | Reset       | Contents                                        |
+===================+==============+=========+=============+=================================================+
| 0x0000            | ID           | RO      | 0x44494345  | ASCII "DICE".                                   |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x0004            | CTRL         | RW      | 0x00000300  | Enable and low-contrast shift.                  |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x0008            | STATUS       | RO      | see fields  | State of the core.                              |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x000C            | ERROR        | RW1C    | 0x00000000  | Sticky error bits.                              |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x0010            | CLIP_LEVEL   | RW      | 0x0000FFFF  | Clip threshold.                                 |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x0014            | STRIP_COUNT  | RO      | 0x00000000  | Strips delivered.                               |
+-------------------+--------------+---------+-------------+-------------------------------------------------+
| 0x4000 to 0x7FFF  | TABLE        | RW      | kept        | Coefficient table (section 3.4).                |
+-------------------+--------------+---------+-------------+-------------------------------------------------+

3.3 Fields
----------

Bits that are not listed read 0 and ignore writes. The fields are these.

+-------------+---------+----------------+-------------------------------------------------------------------+
| Register    | Bits    | Field          | Description                                                       |
+=============+=========+================+===================================================================+
| CTRL        | [0]     | ENABLE         | 1 lets the block accept stream beats and process pixels. Held at  |
|             |         |                | 0 while STATUS.CORE_RESET is 1, when writes to it are lost.       |
+-------------+---------+----------------+-------------------------------------------------------------------+
| CTRL        | [11:8]  | LC_SHIFT       | Shift applied to ambient in the LOWC test.                        |
+-------------+---------+----------------+-------------------------------------------------------------------+
| CTRL        | [31:24] | spare          | Read 0, writes ignored.                                           |
+-------------+---------+----------------+-------------------------------------------------------------------+
| STATUS      | [0]     | IDLE           | ENABLE seen as 0 by the core, every issued pixel done with its    |
|             |         |                | coefficient operands, core out of reset. The table may be         |
|             |         |                | accessed.                                                         |
+-------------+---------+----------------+-------------------------------------------------------------------+
| STATUS      | [1]     | CORE_RESET     | The core domain is in reset (synchronized).                       |
+-------------+---------+----------------+-------------------------------------------------------------------+
| STATUS      | [2]     | STRIP_PENDING  | A strip buffer holds stored beats that the engine has not         |
|             |         |                | released. Discarded beats (section 6) do not count.               |
+-------------+---------+----------------+-------------------------------------------------------------------+
| STATUS      | [3]     | RESULT_PENDING | A result is in the pipeline, the FIFO or the output stage.        |
+-------------+---------+----------------+-------------------------------------------------------------------+
| ERROR       | [0]     | SMP_LEN        | A sample row was short or long.                                   |
+-------------+---------+----------------+-------------------------------------------------------------------+
| ERROR       | [1]     | SMP_ORDER      | A stored sample beat had the wrong tuser.                         |
+-------------+---------+----------------+-------------------------------------------------------------------+
| ERROR       | [2]     | CLS_LEN        | A class row was short or long.                                    |
+-------------+---------+----------------+-------------------------------------------------------------------+
| ERROR       | [3]     | CORE_RESET     | Set in every ctl_clk cycle while STATUS.CORE_RESET is 1, so it    |
|             |         |                | can be cleared only after the core has left reset.                |
+-------------+---------+----------------+-------------------------------------------------------------------+
| ERROR       | [4]     | TABLE_BUSY     | A table access was refused because the engine was not idle. Set   |
|             |         |                | as the SLVERR response is given. Not set by any other SLVERR, and |
|             |         |                | never by an access to words 10 to 15.                             |
+-------------+---------+----------------+-------------------------------------------------------------------+
| CLIP_LEVEL  | [15:0]  | LEVEL          | A sample >= LEVEL sets CLIP.                                      |
+-------------+---------+----------------+-------------------------------------------------------------------+
| STRIP_COUNT | [15:0]  | COUNT          | Strips whose tlast beat has been transferred, wrapping. Reads 0   |
|             |         |                | during and after a core reset.                                    |
+-------------+---------+----------------+-------------------------------------------------------------------+

An ERROR bit is set by its event and cleared by writing 1 to it. When an event and a write of 1
to the same bit fall in the same cycle, the bit stays set. Software changes LC_SHIFT and
CLIP_LEVEL while STATUS.IDLE is 1 and STATUS.RESULT_PENDING is 0. A pixel in flight during such
a write uses either the old or the new value of each field, one value per pixel.

3.4 Coefficient table
---------------------

Table word w of class c lies at 0x4000 + 64c + 4w, so class = address[13:6] and word =
address[5:2]. Words 0 to 9 exist, and words 10 to 15 answer SLVERR. Word w holds bits
[32w+31:32w] of the class word, whose fields are given in the specification, section 2.1. Byte
strobe i of a table write covers word bits [8i+7:8i].

The table is accessed only while the engine is idle (STATUS.IDLE). An access at any other time
is answered with SLVERR, sets ERROR.TABLE_BUSY and touches no memory. A table read returns the
stored word, which the core takes through the same registers as a pixel's coefficients. The
table has no reset value and is kept through every reset.

4 Requests that meet
====================

Where requests can meet on one address or resource, the outcome is fixed as follows.

+--------------------------------------+--------------------------------------------------------------+
| Case                                 | Outcome                                                      |
+======================================+==============================================================+
| Table access while pixels are        | Refused (section 3.4). Every pixel uses the old table.       |
| processed, including pixels of the   |                                                              |
| same class                           |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Table access while the engine is     | Done. Issue is blocked from the grant until the access has   |
| idle                                 | finished, so no pixel sees a partly served access. Pixels    |
|                                      | issued after ENABLE is set again use the new contents.       |
+--------------------------------------+--------------------------------------------------------------+
| A class changed over ten writes      | Software writes all ten words before it sets ENABLE. A class |
|                                      | is never read while it is being written, because every write |
|                                      | needs an idle engine.                                        |
+--------------------------------------+--------------------------------------------------------------+
| AXI4-Lite read and write to one      | The write is done first (section 3.1), and the read returns  |
| register, both presented in one      | the new value. For ERROR, the read returns the value after   |
| cycle                                | the clear.                                                   |
+--------------------------------------+--------------------------------------------------------------+
| Table read and a write of ENABLE = 1 | The write is done first, so the table read finds the engine  |
| presented in one cycle               | not idle. SLVERR, ERROR.TABLE_BUSY set.                      |
+--------------------------------------+--------------------------------------------------------------+
| Write of ENABLE = 1 after a granted  | Pixels are issued only after that access has finished.       |
| table access has been answered       |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Table access while STATUS.CORE_RESET | SLVERR, no memory touched, ERROR.TABLE_BUSY not set.         |
| = 1                                  |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Core reset during a table access     | OKAY if the core finished the access first, otherwise        |
|                                      | SLVERR. A write is done whole or not at all, and answered    |
|                                      | OKAY only if done. A write answered SLVERR may have been     |
|                                      | done, and is written again after the reset. A read answered  |
|                                      | with SLVERR returns 0.                                       |
+--------------------------------------+--------------------------------------------------------------+
| Control reset during a table access  | The response is lost. A write that the core had granted is   |
|                                      | done whole, one it had not granted is not done.              |
+--------------------------------------+--------------------------------------------------------------+

5 Enable
========

With ENABLE = 1 both input streams are accepted as buffer space allows and pixels are processed.
ENABLE takes effect in the core at the edge at which BVALID of its write rises, and the treadys
follow one core_clk cycle later. Writing ENABLE = 0 stops acceptance on both streams and stops
the start of new pixels. Beats accepted before the treadys fall are kept, pixels already started
complete, and their results are delivered. Partly received strips stay buffered and continue
when ENABLE is set again.

6 Malformed input
=================

Rows are counted by position. A row ends at its first beat with tlast or at beat 255, whichever
comes first. Malformed input has these outcomes.

+--------------------------------------+--------------------------------------------------------------+
| Input                                | Outcome                                                      |
+======================================+==============================================================+
| Short sample or class row (tlast on  | ERROR.SMP_LEN or ERROR.CLS_LEN. The row ends after n + 1     |
| beat n < 255)                        | beats, and the next beat starts the next row. Pixels n + 1   |
|                                      | to 255 of the strip give INVALID words. The strip still      |
|                                      | gives 256 beats with tlast.                                  |
+--------------------------------------+--------------------------------------------------------------+
| Short subframe 3 row                 | As above. Results of pixels up to n may already have left.   |
|                                      | The missing pixels follow at once as INVALID, the buffer is  |
|                                      | released and the next strip is processed normally.           |
+--------------------------------------+--------------------------------------------------------------+
| Long row (beat 255 without tlast)    | ERROR.SMP_LEN or ERROR.CLS_LEN. The row ends at beat 255.    |
|                                      | The following beats of that stream, up to and including the  |
|                                      | next beat with tlast, are accepted and discarded without a   |
|                                      | tuser check. The strip's pixels are valid.                   |
+--------------------------------------+--------------------------------------------------------------+
| tuser[1:0] not equal to the row's    | ERROR.SMP_ORDER. The beat is stored by position and no pixel |
| subframe, tuser[2] missing on beat 0 | is marked.                                                   |
| of subframe 0 or set on another beat |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Streams that have lost their place   | The block does not resynchronize on tuser. A core reset and  |
|                                      | a restart of both streams at a strip start recover.          |
+--------------------------------------+--------------------------------------------------------------+

7 Resets
========

A reset of one domain alone leaves the other running. No port accepts a transfer while the logic
behind it is in reset. Each reset must be held low for at least 4 ctl_clk cycles (8 core_clk
cycles, 66.7 ns), alone or together, and may be asserted and released in any order and at any
time. The derivation is in the specification, section 6.5. The resets are seen as follows.

+--------------------+--------------------------------------------------------------------------------+
| Event              | Seen at the ports                                                              |
+====================+================================================================================+
| core_rst_n falls   | s_axis_smp_tready, s_axis_cls_tready and m_axis_res_tvalid fall at once. A     |
|                    | result beat that was offered and not taken is withdrawn, and results in flight |
|                    | are lost. Beats of partly received strips are lost. The coefficient table is   |
|                    | kept. Within 6 ctl_clk cycles STATUS.CORE_RESET reads 1, ERROR.CORE_RESET is   |
|                    | set and CTRL.ENABLE reads 0. STRIP_COUNT reads 0. A beat offered in the first  |
|                    | 3 core_clk cycles of the reset can set ERROR.SMP_LEN, SMP_ORDER or CLS_LEN.    |
+--------------------+--------------------------------------------------------------------------------+
| core_rst_n rises   | The treadys stay low until ENABLE is written to 1 after STATUS.CORE_RESET has  |
|                    | returned to 0, even if ENABLE was 1 before the reset. A stream beat offered in |
|                    | the first cycle after the reset therefore waits. A table access started while  |
|                    | STATUS.CORE_RESET still reads 1 is answered with SLVERR.                       |
+--------------------+--------------------------------------------------------------------------------+
| ctl_rst_n falls    | The AXI4-Lite readys, bvalid and rvalid fall at once and transactions in       |
|                    | flight are lost. Every register but STRIP_COUNT returns to its reset value.    |
|                    | Stream beats may still be accepted for up to 4 ctl_clk cycles, and every beat  |
|                    | accepted is kept. Pixels already started complete and their results are        |
|                    | delivered. Pixels in flight use the old or the reset value of CLIP_LEVEL and   |
|                    | LC_SHIFT, one value per pixel. A write offered in the first 3 ctl_clk cycles   |
|                    | of the reset is refused, but can take effect for those cycles, and a table     |
|                    | write can be done. It is offered again after the reset and done again.         |
+--------------------+--------------------------------------------------------------------------------+
| ctl_rst_n rises    | The readys rise within 5 ctl_clk cycles. A transaction offered in the first    |
|                    | cycle after the reset waits for its ready and is then served normally.         |
+--------------------+--------------------------------------------------------------------------------+
| Both together      | Both outcomes. After release, ERROR.CORE_RESET may read 1 or 0, depending on   |
|                    | which domain left reset first. Both are correct.                               |
+--------------------+--------------------------------------------------------------------------------+

8 Integration notes
===================

8.1 Clocks
----------

- Paths between the clocks are signed off as synchronous paths across the lag window of
  ctl_clk (section 1) only. A larger lag breaks hold on core_clk to ctl_clk paths.
- There is no other relation between the clocks and no asynchronous clock.
- In shift mode both clock pins receive the same 25 MHz tester clock, and the chip's clock
  controller bypasses its divider.

8.2 Software
------------

- Start: after both resets, load the coefficient table (2560 writes), write CLIP_LEVEL and
  CTRL.LC_SHIFT, set CTRL.ENABLE, then start both DMA streams at the first beat of a strip.
- Table update: clear ENABLE, wait for STATUS.IDLE = 1, write the table, set ENABLE. Results of
  pixels already started are delivered with the old table.
- After a core reset: stop both DMA streams, wait for STATUS.CORE_RESET = 0, clear
  ERROR.CORE_RESET, restart both streams at the first beat of the same strip, then set ENABLE.
  The block cannot detect a class stream that is one strip off from the samples, so both
  streams must restart together. The table need not be reloaded.
- After a control reset: write CLIP_LEVEL and CTRL.LC_SHIFT again and set ENABLE. The streams
  continue where they stopped, and the table is kept.

8.3 Modes and scan
------------------

- In func mode scan_mode and scan_en must be held at 0.
- In shift mode both are 1, and the tester controls the resets directly. The eight chains of
  the specification, section 7, run from scan_in[n] to scan_out[n].

8.4 Physical
------------

- The pin edges and the signal layers are given in the specification, section 8.4.
- The block's supply pins are its TopMetal1 straps. TopMetal2 is free for the chip, whose straps
  feed the block where they cross. The static IR-drop budget of the specification, section 9,
  starts at these pins.

9 Revisions
===========

The block is handed over as three revisions: the base, described above, the base with ECO A and
ECO B, and that revision with ECO C, a change in metal only. They differ as stated below. Ports and
latency are the same in all three.

9.1 ECO A
---------


ECO A rounds the fundamental I and Q to the arctangent's 18-bit input to nearest, with ties away
from zero, in place of the floor. No port, register, latency or throughput changes. Only the
phase and amplitude fields of the result word take new values. The changes to section 2.3 follow.

Rounding of I and Q
~~~~~~~~~~~~~~~~~~~

The phase and amplitude fields are computed from the lane-pair sums sum[0] (I) and sum[1] (Q) of
the specification, section 2.2, rounded as follows::

    I18 = sign(sum[0]) * ((|sum[0]| + 2^12) >> 13)
    Q18 = sign(sum[1]) * ((|sum[1]| + 2^12) >> 13)

A remainder of exactly 2^12 is rounded away from zero, so sums of 4,096 and -4,096 give 1 and -1,
and sums of 4,095 and -4,095 give 0. I18 and Q18 stay within -131,070 to 131,070. The ambient
field is still the floor of sum[2] / 2^13, clamped as before. The flags keep their definitions,
but SAT and LOWC follow the new amplitude.

The table below gives the words that change against the base design.

+-----------+-------------+-------------------------------------------------------------------------------+
| Bits      | Field       | ECO A                                                                         |
+===========+=============+===============================================================================+
| [15:0]    | phase       | Arctangent of the rounded Q18 and I18, plus the class's phase offset.         |
+-----------+-------------+-------------------------------------------------------------------------------+
| [29:16]   | amplitude   | Magnitude of the rounded (I18, Q18), clamped to 16383.                        |
+-----------+-------------+-------------------------------------------------------------------------------+

9.2 ECO B
---------


ECO B builds on ECO A. It flags pixels of low amplitude in result bit 49, against an 8-bit
threshold held in CTRL[31:24]. The reset value of CTRL stays 0x00000300, and a threshold of 0
flags no pixel, so software that leaves CTRL[31:24] at 0 sees the words of ECO A. No port and no
latency changes. The changes to the sections named below apply to this revision.

Section 2.3, result word
~~~~~~~~~~~~~~~~~~~~~~~~

The rows below replace the spare row of the result-word table.

+-----------+-------------+-------------------------------------------------------------------------------+
| Bits      | Field       | Description                                                                   |
+===========+=============+===============================================================================+
| [49]      | LOWA        | Low amplitude. Amplitude bits [13:6] are below CTRL.THRESHOLD (amplitude      |
|           |             | < 64 x THRESHOLD). Never set with THRESHOLD = 0 or in an INVALID word.        |
+-----------+-------------+-------------------------------------------------------------------------------+
| [63:50]   | spare       | Driven 0.                                                                     |
+-----------+-------------+-------------------------------------------------------------------------------+

The amplitude is compared after its clamp, so a clamped amplitude of 16383 is never flagged.

Section 3.3, fields
~~~~~~~~~~~~~~~~~~~

The row below replaces the CTRL spare row of the field table.

+-------------+---------+----------------+-------------------------------------------------------------------+
| Register    | Bits    | Field          | Description                                                       |
+=============+=========+================+===================================================================+
| CTRL        | [31:24] | THRESHOLD      | LOWA threshold, compared with amplitude bits [13:6]. Reset 0.     |
|             |         |                | Written with byte strobe 3.                                       |
+-------------+---------+----------------+-------------------------------------------------------------------+

THRESHOLD can be written at any time, also while pixels are in flight. The flag of a pixel is
decided in one pipeline stage from one value of THRESHOLD, so in the result stream every word up
to some pixel is flagged against the old value and every later word against the new one. Result
beats transferred before BVALID of the write rises carry the old value. A pixel whose subframe 3
beat and class beat are both transferred after BVALID has risen carries the new value. A beat
transferred at the edge at which BVALID rises counts as transferred before it. Pixels in between
may carry either. A control reset returns THRESHOLD to 0 in the same way.

Section 8.2, software
~~~~~~~~~~~~~~~~~~~~~

The notes below are added.

- A write of CTRL with byte strobe 3 set also writes THRESHOLD. Software that writes ENABLE or
  LC_SHIFT with every strobe must carry the current THRESHOLD in bits [31:24].
- After a control reset, THRESHOLD must be written again along with CLIP_LEVEL and
  CTRL.LC_SHIFT.

9.3 ECO C
---------

ECO C builds on ECO B. The phase and amplitude of a pixel whose DEFECT flag is set read 0. No
port, register, latency or throughput changes, and the ambient, every flag and the spare bits
keep their values. LOWA is decided on the amplitude before it is masked, so a defect pixel of
low amplitude still carries LOWA. An INVALID word, whose DEFECT is 0, stays exactly 2^48.

Section 2.3, result word
~~~~~~~~~~~~~~~~~~~~~~~~

The rows below replace the phase and amplitude rows of the result-word table.

+-----------+-------------+-------------------------------------------------------------------------------+
| Bits      | Field       | Description                                                                   |
+===========+=============+===============================================================================+
| [15:0]    | phase       | As ECO B, or 0 when DEFECT is set.                                            |
+-----------+-------------+-------------------------------------------------------------------------------+
| [29:16]   | amplitude   | As ECO B, or 0 when DEFECT is set. SAT and LOWA follow the amplitude before   |
|           |             | this mask.                                                                    |
+-----------+-------------+-------------------------------------------------------------------------------+
