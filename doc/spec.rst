=============================
Vegreville-DICE specification
=============================

Vegreville-DICE is the correlation engine of a two-tap iToF depth processor for a VGA sensor that
runs two modulation frequencies at up to 45 depth frames/s. For every pixel it takes eight
phase-stepped samples (four subframes of two taps), applies the least-squares projection of the
pixel's calibration class to obtain fundamental I, Q and ambient, and converts I and Q to phase
and amplitude. The projection rows are fitted at calibration so that the third- and
fifth-harmonic terms cancel. One 64-bit result per pixel leaves for the depth post-filter, at a
sustained rate of one pixel every four core_clk cycles.

The block is the flat level ``dice`` in IHP SG13G2 with ten SRAM macros. It runs on core_clk
(120 MHz) and on ctl_clk, which the chip divides from core_clk. Its ports, stream formats and
registers are specified in the Vegreville-DICE interface document.

1 Design
========

1.1 Indices
-----------

A strip is 256 pixels, sent as four sample rows and one class row (interface document,
section 2). The indices used below are numbered as follows.

+--------------+-----------------------------------------------------------------------------------------+
| Index        | Numbering                                                                               |
+==============+=========================================================================================+
| strip        | Counted from 0 after every core reset. Results leave in strip order.                    |
+--------------+-----------------------------------------------------------------------------------------+
| pixel p      | 0 to 255 within a strip, equal to the beat number within each of its rows.              |
+--------------+-----------------------------------------------------------------------------------------+
| subframe s   | 0 to 3, the order of the sample rows of a strip.                                        |
+--------------+-----------------------------------------------------------------------------------------+
| tap t        | 0 for tap A (tdata[15:0]), 1 for tap B (tdata[31:16]).                                  |
+--------------+-----------------------------------------------------------------------------------------+
| row r        | Projection row: 0 for I, 1 for Q, 2 for ambient.                                        |
+--------------+-----------------------------------------------------------------------------------------+
| lane l       | l = 2r + t, 0 to 5.                                                                     |
+--------------+-----------------------------------------------------------------------------------------+
| class        | 0 to 255, the coefficient-table entry that a pixel uses.                                |
+--------------+-----------------------------------------------------------------------------------------+
| buffer b     | 0 or 1. Strips fill the buffers alternately, and strip 0 after a core reset goes to     |
|              | buffer 0.                                                                               |
+--------------+-----------------------------------------------------------------------------------------+

1.2 Units
---------

The top module ``dice`` holds one instance of each unit below, except dice_lane, which has six
(g_lane[0].u_lane to g_lane[5].u_lane).

+---------------+-----------+-----------------------------------------------------------------------------+
| Module        | Clock     | Function                                                                    |
+===============+===========+=============================================================================+
| dice_ingest   | core_clk  | Input registers and treadys of both streams, row and beat counting, row     |
|               |           | checks, S0 to S3 and K write ports, state of the two strip buffers.         |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_fetch    | core_clk  | Issue, result credits, K, S and C reads, capture registers, CLIP test,      |
|               |           | side-band pipeline, coefficient-table access.                               |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_lane     | core_clk  | Two registered partial products of a 17 x 12 multiply, 32-bit accumulator.  |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_project  | core_clk  | Lane operands, pair sums, truncation of I and Q to 18 bits, ambient clamp   |
|               |           | and its delay, phase-offset register.                                       |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_cordic   | core_clk  | Vectoring CORDIC, 16 iterations in nine stages.                             |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_post     | core_clk  | Gain, phase rounding, amplitude clamp, flags, result packing.               |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_out      | core_clk  | Eight-entry result FIFO, output and skid registers, strip count.            |
+---------------+-----------+-----------------------------------------------------------------------------+
| dice_regs     | ctl_clk   | AXI4-Lite slave, registers, coefficient-table requests to the core.         |
+---------------+-----------+-----------------------------------------------------------------------------+

The macros and clock gates sit behind wrappers: dice_sram_2p_512x32, dice_sram_2p_512x16 and
dice_sram_1p_256x64 for the macros and dice_clock_gate for sg13g2_slgcp_1. The top also holds
the two reset synchronizers (dice_reset_sync), each domain's registered in-reset flop and the two
dice_sync instances that carry these flops to the other domain (section 6.3).

1.3 Lane count
--------------

A fit needs 24 products (4 subframes, 2 taps, 3 rows). With L lanes it takes 24 / L cycles, and
the fit rate is 120 MHz x L / 24. The block has six lanes and no lane-count parameter, for these
reasons:

- Six lanes give 4 cycles a pixel, 30.0 Mfits/s, against the 30 Mfits/s target and the
  27.65 Mfits/s that the product needs (640 x 480 pixels x 2 frequencies x 45 frames/s).
- Four lanes give 6 cycles a pixel, 20.0 Mfits/s (32 dual-frequency frames/s), below the target.
- Five lanes cannot pair the 24 products. Each I, Q and ambient sum takes one lane per tap, so
  the lanes come in pairs, and 24 / 5 is not a whole number of cycles.

In each of the four cycles of a pixel the six lanes compute the six products of one subframe.
The first synthesis gave 24,341 cells including the 10 macros (24,331 standard cells) and
0.342 mm2 of standard-cell area, against the estimate of 30,000 cells and 0.45 mm2.

1.4 RTL freeze
--------------

The RTL was frozen at commit 1d4e7be, the RTL of the first full pass to GDS (run 02). From then
on, an RTL change needs a reason from a report, a review finding or a failing test. The outline
is held at the figures of section 8.1 (die 2268.00 x 1417.50 um, 3,214,890 um2) and is set in
the flow configuration instead of being computed from synthesis.

Six changes followed freeze. The first two answer setup misses in the sign-off report of run 03
at the slow corner, the third the misses that run 04 left in CORDIC stage 1, the fourth the
setup slack that section 10 reserves at stage R + 8 (run 04: 1.676 ns against 2 ns), the
fifth the CORDIC steps that met setup only with skew of the clock tree in their favour (run 10),
and the sixth a core reset that could write a table byte into another class (section 6.3).
None of them changes a result bit, the latency or the fit rate. The third and fourth were proven
equivalent to the RTL before them, and the fifth stage by stage over the range that the stages
hold, with the whole CORDIC compared in simulation (section 12.4). The table below lists them.

+-------------------------------+---------------------------------------+-----------------------------------+
| Report line                   | Cause                                 | Change                            |
+===============================+=======================================+===================================+
| valid_tail[2] to lane_coef,   | One subframe sequence register drove  | Each lane and each sample operand |
| -0.707 ns                     | all 104 operand selects through a     | has its own copy of the sequence, |
|                               | chain of small buffers                | kept apart in synthesis           |
+-------------------------------+---------------------------------------+-----------------------------------+
| CORDIC stage 0, -0.55 ns      | Iteration 0 and iteration 1 in one    | Iteration 0 registered alone;     |
|                               | cycle, three adders in series         | latency 21 cycles (section 4.3)   |
+-------------------------------+---------------------------------------+-----------------------------------+
| CORDIC stage 1, -0.617 ns     | Two iterations in series in one       | The second iteration written with |
| (run 04)                      | cycle, the second one's direction     | both directions and an explicit   |
|                               | taken from the first one's sign       | select; synthesis gives the same  |
|                               |                                       | circuit as before (review PF-3)   |
+-------------------------------+---------------------------------------+-----------------------------------+
| u_project.cordic_q[17],       | One 31-bit adder for each pair sum    | Upper 18 bits added with and      |
| 1.676 ns of slack (run 04)    |                                       | without a carry, selected by the  |
|                               |                                       | carry out of the lower 13 bits    |
+-------------------------------+---------------------------------------+-----------------------------------+
| u_cordic.stage[0][104] to     | Two carry-propagate adders in series  | Carry-save operands and one adder |
| stage[1][57], 8.795 ns of     | in each two-iteration stage; setup    | a step (section 4.2), stage       |
| data path at global routing   | met only with 0.4 to 0.5 ns of clock  | registers renamed stage_x, _y, _z |
| (run 10)                      | skew in the stage's favour            | (start_x, _y, _z for start)       |
+-------------------------------+---------------------------------------+-----------------------------------+
| Netlist simulation, core      | coef_we, coef_en and coef_addr took   | Every register but the ports'     |
| reset 150 ps before the edge  | their inputs from table_start, which  | readys and responses reset from   |
| that ends a table write's     | the asynchronous core reset changed   | rst_n_sync; internal copies of    |
| grant: host byte written into | between clock edges                   | the readys, tvalid and tlast      |
| the class on the K read port  |                                       | (section 6.3)                     |
+-------------------------------+---------------------------------------+-----------------------------------+

2 Arithmetic
============

The function below is bit-exact. The reference model, the RTL and the testbench compute exactly
these values. ``>>>`` is an arithmetic right shift (floor division by a power of two), ``>>`` a
logical one.

2.1 Inputs
----------

The samples x[s][t] are unsigned 16-bit values, zero-extended to 17 bits before the multiply.
The class word of a class is 320 bits wide and is held as ten 32-bit table words, word w holding
class-word bits [32w+31:32w]. Macro Cm holds class-word bits [64m+63:64m], so word w lies in
macro C(w/2), in the lower half when w is even. The class word holds the following fields.

+-------------------------------+------------------------------------------------------------------------+
| Class-word bits               | Field                                                                  |
+===============================+========================================================================+
| [12k+11:12k], k = 6s + 2r + t | Coefficient c[s][r][t], signed 12-bit (Q1.11 as fitted). Subframe s    |
|                               | uses bits [72s+71:72s]. Example: c[1][2][1] has k = 11 and lies in     |
|                               | bits [143:132], which are bits [15:4] of table word 4.                 |
+-------------------------------+------------------------------------------------------------------------+
| [303:288]                     | Phase offset O, unsigned 16-bit (table word 9, bits [15:0]).           |
+-------------------------------+------------------------------------------------------------------------+
| [319:304]                     | Unused. Stored and read back, never used by the engine.                |
+-------------------------------+------------------------------------------------------------------------+

2.2 Projection
--------------

For each lane l = 2r + t and each row r::

    acc[l]  = x[0][t]*c[0][r][t] + x[1][t]*c[1][r][t] + x[2][t]*c[2][r][t] + x[3][t]*c[3][r][t]
    sum[r]  = acc[2r] + acc[2r+1]
    I18     = sum[0] >>> 13
    Q18     = sum[1] >>> 13
    A       = sum[2] >>> 13
    amb14   = min(max(A, 0), 16383)
    amb_sat = (A < 0) or (A > 16383)

Every step is exact. A product lies within 65535 x 2048 = 134,215,680 < 2^27 in magnitude, so
28 signed bits hold it. A pair sum is at most 8 products, 1,073,725,440 = 2^30 - 16,384, so 31
signed bits hold it and the 32-bit accumulators never overflow. I18 and Q18 lie within
-131,070 to 131,070. The truncation of I and Q is a floor, not a rounding (section 10).

2.3 Arctangent and magnitude
----------------------------

The CORDIC works on x and y of 20 bits signed and on z of 20 bits unsigned, with 2^20 equal to
one turn::

    if I18 < 0:  x = -I18;  y = -Q18;  z = 0x80000
    else:        x =  I18;  y =  Q18;  z = 0

    ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
            652, 326, 163, 81, 41, 20, 10, 5]      # round(atan(2^-i) * 2^20 / (2*pi))

    for i in 0 .. 15:                              # both updates use the old x and y
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), (z + ATAN[i]) mod 2^20
        else:       x, y, z = x - (y >>> i), y + (x >>> i), (z - ATAN[i]) mod 2^20

    phase16 = ((z + 8) >> 4) mod 2^16
    mag     = x

x stays non-negative. Its largest value, reached at I18 = Q18 = 131,070, is 305,247 < 2^19,
so 20 signed bits hold x and y through every iteration. With I18 = Q18 = 0 every iteration
takes the y >= 0 branch, so phase16 = 0x4707 (the rounded sum of ATAN) and mag = 0.

Because x and y carry no fraction bits, the phase error grows as the vector shrinks. With \|v\|
the magnitude of (I18, Q18), it is about 35,000 / \|v\| LSB and, over every input within the
range of section 2.2, never more than 63,000 / \|v\| + 1 LSB. The amplitude error is at most
8 LSB.

2.4 Post-processing and flags
-----------------------------

The gain and the phase offset are applied as follows::

    amp_full  = (mag * 39797) >> 16          # 39797 = round(2^16 / 1.646760)
    amp14     = min(amp_full, 16383)
    amp_sat   = amp_full > 16383
    phase_out = (phase16 + O) mod 2^16

The flags of a pixel are:

- SAT = amp_sat or amb_sat.
- DEFECT = bit 8 of the pixel's class beat.
- LOWC = amp14 < (amb14 >> CTRL.LC_SHIFT).
- CLIP = 1 when any of the eight samples is greater than or equal to CLIP_LEVEL (unsigned).
- INVALID = 1 when the pixel is missing from a short row (section 3.3). The word is then fixed
  (interface document, section 2.3).

3 Ingest and strip buffers
==========================

3.1 Buffers
-----------

The two strip buffers share the macros, at macro address {b, p}. S0 to S3 hold subframes 0 to 3
(tap A in bits [15:0], tap B in [31:16]), and K holds the class beat as received. A sample write
pointer sw and a class write pointer kw, both 0 after a core reset, select the buffer that each
stream fills. sw toggles when the fourth sample row of a strip ends, kw when the class row ends.
The engine pointer e starts at buffer 0 and toggles when the engine releases buffer e.

3.2 Acceptance
--------------

A sample beat is accepted while ENABLE, as seen by the core, is 1 and buffer sw has fewer than
four ended sample rows. A class beat is accepted while ENABLE is 1 and the class row of buffer
kw has not ended. A buffer's rows are cleared only when the engine releases it, so both streams
write only into released buffers. Each tready comes from a flop, is computed one cycle ahead and
is cleared asynchronously by the core reset.

After every core reset the ingest treats ENABLE as 0 until it has seen cfg_enable = 0 at least
once. The control domain clears ENABLE only after it has seen the core reset (section 6.4), so a
stale ENABLE = 1 from before the reset could otherwise restart the streams.

3.3 Row ends and missing pixels
-------------------------------

Rows are counted by position, with the row-end rule of the interface document, section 6.

- A short row (tlast on beat n < 255) ends with length n + 1, which lowers min_len
  (section 3.4). The end of a subframe 3 or class row sets s3_count or k_count to 256, so the
  missing pixels n + 1 to 255 count as resolved at once and are issued as INVALID without
  waiting. min_len includes the class row's length, so a short class row makes pixels INVALID
  as a short sample row does.
- The beats discarded after a long row belong to no row. They are accepted under the same
  conditions as other beats of that stream, so after a long subframe 3 row they wait until the
  next buffer has been released.
- tuser is checked on every stored sample beat. A mismatch is only reported.

Each row check gives a one-cycle event in core_clk. The level sent to the control domain is the
event OR the event of the previous cycle, so ctl_clk samples every event.

3.4 Buffer state
----------------

The ingest keeps the following registered state for each buffer.

+--------------+-----------+-----------------------------------------------------------------------------+
| Signal       | Range     | Meaning                                                                     |
+==============+===========+=============================================================================+
| rows[b]      | 0 to 4    | Sample rows of the strip that have ended.                                   |
+--------------+-----------+-----------------------------------------------------------------------------+
| s3_count[b]  | 0 to 256  | Pixels of the subframe 3 row that are written or known to be missing.       |
+--------------+-----------+-----------------------------------------------------------------------------+
| k_count[b]   | 0 to 256  | Pixels of the class row that are written or known to be missing.            |
+--------------+-----------+-----------------------------------------------------------------------------+
| min_len[b]   | 1 to 256  | Least length of the ended rows of the strip, the class row included. 256    |
|              |           | after release.                                                              |
+--------------+-----------+-----------------------------------------------------------------------------+
| used[b]      | 0 or 1    | Set by every stored beat, cleared by release. STATUS.STRIP_PENDING is       |
|              |           | used[0] or used[1].                                                         |
+--------------+-----------+-----------------------------------------------------------------------------+

A beat transferred at core_clk edge a is in the ingest input register after edge a. Its write
address and enable are registered at edge a from the pins, the macro writes at edge a + 1, and
the counts show the pixel as resolved after edge a + 1, so a count never shows a pixel whose
write has not been sampled by the macro.

Pixel p of buffer b is INVALID when p >= min_len[b] at its issue. At issue every row that could
still make p missing has either ended or written p, so the test is well defined.

4 Engine and pipeline schedule
==============================

4.1 Issue
---------

Pixel p of buffer e is issued in the first cycle in which all of the following hold:

- cfg_enable, the core's copy of ENABLE, is 1.
- No coefficient-table access has been granted and not yet finished (section 5.3).
- rows[e] >= 3, s3_count[e] > p and k_count[e] > p, so the pixel's writes to S0 to S3 and K
  are complete.
- A result credit is free. There are eight credits, one for each FIFO entry.
- At least four cycles have passed since the previous issue.

Pixels are issued in order, 0 to 255 in buffer e. The engine releases buffer e with a one-cycle
pulse in the cycle after the S read of pixel 255 has been presented, and moves to the other
buffer. After a core reset both buffers are empty, so no pixel is issued until new beats arrive
and the ingest accepts them.

4.2 Schedule
------------

Cycles are counted in core_clk from R, the cycle in which the S0 to S3 and C0 to C4 read
addresses of a pixel are presented to the macros. The stages are these.

+------------------+---------------+---------------------------------------------------------------------+
| Cycle            | Unit          | Stage                                                               |
+==================+===============+=====================================================================+
| R - 3            | dice_fetch    | Issue. K read address registered.                                   |
+------------------+---------------+---------------------------------------------------------------------+
| R - 2            | dice_fetch    | K read address presented.                                           |
+------------------+---------------+---------------------------------------------------------------------+
| R - 1            | dice_fetch    | K read data registered in the class register (through one           |
|                  |               | multiplexer, section 5.2), which drives the C address pins. Defect  |
|                  |               | bit registered.                                                     |
+------------------+---------------+---------------------------------------------------------------------+
| R                | dice_fetch    | C read (320 bits) and S read (128 bits) presented.                  |
+------------------+---------------+---------------------------------------------------------------------+
| R + 1            | dice_fetch    | Read data registered in the capture registers at the macro pins.    |
+------------------+---------------+---------------------------------------------------------------------+
| R + 2            | dice_fetch,   | CLIP test. Lane operands of subframe 0 registered (subframes 1 to 3 |
|                  | dice_project  | in R + 3 to R + 5).                                                 |
+------------------+---------------+---------------------------------------------------------------------+
| R + 3 to R + 6   | dice_lane     | Partial products of subframes 0 to 3 registered.                    |
+------------------+---------------+---------------------------------------------------------------------+
| R + 4 to R + 7   | dice_lane     | Partial products added into the accumulators, one subframe a cycle. |
+------------------+---------------+---------------------------------------------------------------------+
| R + 5            | dice_project  | Phase offset registered from the capture registers.                 |
+------------------+---------------+---------------------------------------------------------------------+
| R + 8            | dice_project  | Lane-pair sums, truncation to I18 and Q18, ambient clamp (delayed   |
|                  |               | to R + 19).                                                         |
+------------------+---------------+---------------------------------------------------------------------+
| R + 9            | dice_cordic   | Pre-rotation folded into iteration 0. Phase offset loaded into the  |
|                  |               | starting angle.                                                     |
+------------------+---------------+---------------------------------------------------------------------+
| R + 10           | dice_cordic   | Iteration 1.                                                        |
+------------------+---------------+---------------------------------------------------------------------+
| R + 11 to R + 17 | dice_cordic   | Iterations 2 to 15, two a stage, one adder deep.                    |
+------------------+---------------+---------------------------------------------------------------------+
| R + 18           | dice_post     | Gain and phase rounding.                                            |
+------------------+---------------+---------------------------------------------------------------------+
| R + 19           | dice_post     | Amplitude clamp, flags, result packing.                             |
+------------------+---------------+---------------------------------------------------------------------+
| R + 20           | dice_out      | FIFO write, or straight to the output register when the FIFO is     |
|                  |               | empty.                                                              |
+------------------+---------------+---------------------------------------------------------------------+
| R + 21           | dice_out      | Result beat valid on the port (empty FIFO, tready high).            |
+------------------+---------------+---------------------------------------------------------------------+

The capture registers hold a pixel's read data from R + 2 to R + 5, the four cycles until the
next pixel's capture, and the operands of subframe s are selected from them in R + 2 + s. A
stage added before the operand stage would therefore need a second set of capture registers.

Each lane splits the multiply on the coefficient. It registers the unsigned 16 x 6 product of
coefficient bits [5:0] and the signed 17 x 6 product of bits [11:6], and adds both, the second
weighted by 2^6, into the accumulator in the next cycle. No cycle holds a whole multiplier.

The CORDIC starting angle is z0 = O x 2^4, plus 0x80000 when I18 < 0, so the rounded phase
comes out with the offset already added. This is bit-exact with phase_out = (phase16 + O) mod
2^16 of section 2.4. Iteration 0 forms x = \|I18\| + \|Q18\| and y = \|Q18\| - \|I18\| or its
negation, each with one adder from the plain or inverted inputs, so the pre-rotation adds no
adder stage. The gain 39797 is applied as seven signed-digit terms,
2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1.

Each two-iteration stage, shifts s = 2k and m = s + 1, has one carry-propagate adder between its
registers. The first direction d1 is the sign of the registered y, so the first iteration's
results fx = x + d1 (y >>> s) and fy = y - d1 (x >>> s) are each two words and a carry-in bit
(the conditional two's complement), and are never added up. Because::

    floor(fy / 2^m) = (y >>> m) + (sx >>> m) + c_m

where sx is the second word of fy and c_m the carry of fy's low m bits into bit m (and likewise
for fx), each candidate of the second iteration (x2 = fx + d2 floor(fy / 2^m) and
y2 = fy - d2 floor(fx / 2^m) for d2 = +1 and -1) is one sum of four words and up to three bits.
Two carry-save levels reduce the four words to two ahead of each adder. A comparator beside the
adders gives the sign of fy, which selects the candidates, and the angle adds one constant,
d1 ATAN[s] + d2 ATAN[m], chosen by d1 for each d2.

The stage equals the two iterations of section 2.3 wherever x lies within 0 to 2^19 - 1 and fx
and fy fit in 20 signed bits. In the CORDIC, x, \|y\|, fx and fy stay at or below 305,271 at every
stage for any 18-bit input, -131,072 included (section 12.4), and bit 19 of x is always 0.
The stage therefore neither reads nor drives x[19], and synthesis drops those seven flops. The
proof and the comparison with the previous form are described in section 12.4.

4.3 Latency
-----------

The latency is 21 cycles, from the sample read R to the cycle R + 21 in which the result beat is
valid, against the limit of 22 cycles. One of the two spare cycles went to the CORDIC, whose
first stage held iteration 0 and iteration 1, three adders in series, and missed setup by
0.55 ns at the slow corner (run 03). One spare cycle remains.

At the ports the latency is measured from the pixel's subframe 3 beat to its result beat. With
an idle engine, an empty FIFO and tready high, the subframe 3 beat is transferred at edge a, the
macro writes it at edge a + 1, the pixel is issued in the cycle that ends at edge a + 2 (R - 3),
and R ends at edge a + 5. The result beat is transferred at edge a + 26::

    L_port = latency + 5 = 26 edges      (limit 27, for a latency of 22)

The workload run reports latency_cycles = L_port - 5 for pixel 0 of strip 0 and measures 21.

4.4 Throughput
--------------

A strip brings 1024 sample beats and needs 256 x 4 = 1024 engine cycles, so with gap-free input
on both streams and tready high the block delivers one result every four cycles, with no bubble
at a strip boundary. The derivation below takes the first sample beat of strip k at edge 1024k.

- The subframe 3 beat of pixel p arrives at edge 1024k + 768 + p, so pixel p can be issued at
  the earliest in the cycle that ends at edge 1024k + 770 + p.
- Pixel 0 sets the pace. Pixel p is issued in the cycle ending at 1024k + 770 + 4p.
- Pixel 255 is issued at 1024k + 1790 and pixel 0 of strip k + 1 at 1024k + 1794, four cycles
  later. The boundary costs no cycle.
- The S read of pixel 255 is presented in the cycle ending at 1024k + 1793, and buffer e is
  released at edge 1024k + 1794. The first beat of strip k + 2, which needs buffer e again,
  arrives at edge 1024k + 2048, so the release margin is 254 cycles (2.1 us) and the ingest
  never waits for the engine.

A gap of n cycles in either input stream delays the following issues by at most n cycles, so
the DMA can leave 7.8% of the cycles idle at the required 27.65 Mfits/s. A credit is taken at
issue (R - 3) and returned at the end of R + 21, the cycle after the result has left the FIFO.
Held for 24 cycles, at most six credits are in use while tready is high, so the credit check
never stops issue then.

The workload run measures fit_rate_mfits = 1000 x pixels / (cycles x 8.333) over whole strips in
steady state, from the first result beat of strip 1 to that of strip 7, with pixels = 256 x 6.
It measured 30.001 Mfits/s.

4.5 Result output stage
-----------------------

The output register drives the result port. When tready is low while the output register holds
a beat, a word that leaves the FIFO in that cycle is kept in the skid register and moved to the
output register when tready returns. m_axis_res_tready reaches only the enable of the output
register's clock gate and the skid-valid flop.

Issue stops when every credit is in use, but the pipeline keeps running, so every issued pixel
lands in the FIFO and the FIFO never overflows.

5 Memories
==========

5.1 Macros
----------

The ten macros are the kit's own, instantiated through wrappers.

+------------------+---------------------------------+-----------------+----------------------------------+
| Instance         | Macro                           | Size (um)       | Contents and use                 |
+==================+=================================+=================+==================================+
| u_smp0 to u_smp3 | RM_IHPSG13_2P_512x32_c2_bm_bist | 685.49 x 219.77 | Subframe s of both buffers. Port |
| (S0 to S3)       |                                 |                 | A write (ingest), port B read    |
|                  |                                 |                 | (fetch).                         |
+------------------+---------------------------------+-----------------+----------------------------------+
| u_cls (K)        | RM_IHPSG13_2P_512x16_c2_bm_bist | 402.61 x 219.77 | Class beats of both buffers.     |
|                  |                                 |                 | Port A write, port B read.       |
+------------------+---------------------------------+-----------------+----------------------------------+
| u_coef0 to       | RM_IHPSG13_1P_256x64_c2_bm_bist | 784.48 x 118.78 | Class word bits [64m+63:64m] of  |
| u_coef4 (C0 to   |                                 |                 | 256 classes. One read or table   |
| C4)              |                                 |                 | access a cycle.                  |
+------------------+---------------------------------+-----------------+----------------------------------+

Together the ten macros cover 4 x 0.15065 + 0.08848 + 5 x 0.09318 = 1.157 mm2. The wrappers tie
the delay pins (A_DLY, B_DLY) to 1, hold every BIST input inactive and tie the bit masks of the
two-port macros to all ones. The single-port wrapper passes a 64-bit bit mask, built from the
byte strobes of a table write. MEN, WEN and REN are active high.

5.2 Read-path budget
--------------------

A macro's read data appear after the edge that samples the read address and are registered at
the next edge beside the macro pins. The budget below uses the slow corner (1.08 V, 125 C), a 5%
late derate on the macro's clock-to-output, the 0.25 ns setup uncertainty and 0.35 ns setup for a
scan flop at the macro's output slew.

+-----------+-----------------+----------+--------------------------------------+------------------------+
| Macro     | Clock-to-output | Derated  | Left for wire, skew and logic        | Loads on the read data |
+===========+=================+==========+======================================+========================+
| S0 to S3  | 6.56 ns         | 6.89 ns  | 8.333 - 0.25 - 6.89 - 0.35 = 0.85 ns | Capture flop only.     |
+-----------+-----------------+----------+--------------------------------------+------------------------+
| K         | 6.36 ns         | 6.68 ns  | 8.333 - 0.25 - 6.68 - 0.35 = 1.06 ns | Class register through |
|           |                 |          |                                      | a 2-to-1 multiplexer,  |
|           |                 |          |                                      | defect flop.           |
+-----------+-----------------+----------+--------------------------------------+------------------------+
| C0 to C4  | 5.15 ns         | 5.41 ns  | 8.333 - 0.25 - 5.41 - 0.35 = 2.33 ns | Capture flop only.     |
+-----------+-----------------+----------+--------------------------------------+------------------------+

The clock-to-output figures are those of the macros' slow Liberty at a light load. They rise to
6.70 ns (S) at 64 fF, so every flop on a read pin is placed within about 50 um of it. One path
deviates from a bare flop on the pin. The class register also loads the table class in the
cycle that grants a table access, so K's 8 class bits pass one multiplexer. Placing it there
keeps the C address pins driven straight from a flop. A timing estimate gave this path about
1.3 ns of slack.

A table read loads the C capture registers in the same way as a pixel, and the table read-data
register takes the addressed word from them one cycle later through a 10-to-1 word multiplexer.
The C read pins therefore drive nothing but their capture flops.

5.3 Access rules
----------------

- A read never meets a write of the same address. A pixel is issued only after its S3 and K
  writes have been sampled by the macros (section 3.4), and the streams write only into a
  released buffer.
- The core decides in core_clk, when it sees a table request rise, whether the engine is idle
  (cfg_enable = 0 and every issued pixel past R + 5, its last operand selection from the capture
  registers). If so it grants the access, blocks issue from that cycle until the request has
  dropped, performs a single macro access and acknowledges with OKAY. Otherwise it acknowledges
  with SLVERR and touches no macro. A table read also reloads the C capture registers, which no
  pixel uses any more, and the next pixel's own C read loads them again before its operands are
  selected.
- The registers that drive macro enable and write-enable pins are reset synchronously from the
  domain's rst_n_sync (section 6.3). Address, data and mask registers have no reset. No register
  in the fan-in of a macro pin register is cleared asynchronously, so every macro pin register
  takes its input from logic that changes only at clock edges. A reset asserted at any moment
  therefore leaves the stored contents intact, and the coefficient table survives every reset.
  A table write granted in the cycles before the core's rst_n_sync asserts is done whole.

6 Clocks and resets
===================

6.1 Clocks
----------

Both clocks enter on the north edge. Their constraints in each mode are these.

+--------+-----------+--------------------------+--------------------------+----------------------------+
| Mode   | Clock     | Period                   | Setup / hold uncertainty | Source latency             |
+========+===========+==========================+==========================+============================+
| func   | core_clk  | 8.333 ns (120 MHz)       | 0.25 / 0.05 ns           | 0 (reference)              |
+--------+-----------+--------------------------+--------------------------+----------------------------+
| func   | ctl_clk   | 16.666 ns (core_clk / 2) | 0.50 / 0.05 ns           | 0 to 0.5 ns after core_clk |
+--------+-----------+--------------------------+--------------------------+----------------------------+
| shift  | core_clk  | 40 ns (25 MHz)           | 0.25 / 0.05 ns           | 0                          |
+--------+-----------+--------------------------+--------------------------+----------------------------+
| shift  | ctl_clk   | 40 ns, same tester clock | 0.50 / 0.05 ns           | 0                          |
+--------+-----------+--------------------------+--------------------------+----------------------------+

The source-latency window is the lag of ctl_clk behind core_clk at the pins that the chip must
keep (interface document, section 1), and timing is signed off across it at both corners. The
two clocks are created on their ports and timed together. No other clock relation exists.

The block has 12 clock gates, each a dice_clock_gate with scan_en on its test enable: the S
and the C capture registers, the eight FIFO entries, the output register and the skid register.
In the layout the S capture gate is cloned before the tree is built (flow/capture_split.tcl):
one gate, u_fetch.u_capture_gate.u_cell, clocks the 64 sample registers of the S0/S1 channel and
its clone, u_fetch.u_capture_gate.u_cell_upper, with the same clock, enable and test enable, the
64 of the S2/S3 channel, each gate at the centre of its registers. The layout therefore holds 13
clock gates. The clone has the same function; the equivalence check proves clock gates as
enables. As one gate, its tree's leaves stood between the channels, up to 761 um from their
registers, and the port-register skew and clock-pin slew of the sign-off tool failed (run 12
record, section 4).

Each clock tree spreads its late network latency over its register and macro clock pins by at
most 0.30 ns at the slow corner without derates, and the insertion delays of the two trees (the
mean of each tree's least and greatest sink latency) lie within 0.20 ns of each other, since the
paths between the clocks are timed as synchronous. scripts/check_clocks.tcl measures both.

The core_clk tree is planned for the floorplan. Every core_clk sink east of the coefficient
column (dice_cordic, dice_post, dice_out and its clock gates) hangs on a buffer of its own, placed
at their centroid in the east strip before the tree is built, so that the strip's leaves are
local. The tree builder reaches that buffer and the three dice_fetch clock gates from the port
by a tree of their own, and the remaining registers by the port's register tree. After the tree,
registers that the tree builder left more than 150 um from their leaf get a buf_16 of their own
at their centre, driven by the leaf's driver, or the leaf itself moves to them when all of its
registers are that far, so that no clock pin's slew at the typical corner nears its limit of
150 ps. The same test is made again after the legalisation that follows the tree's timing
repair. Then subtrees that arrive early get buf_16 delay cells at their
inputs until every core_clk sink lies
within 0.20 ns of the latest, which leaves 0.10 ns of the bound for routing, and the ctl_clk
tree is delayed at its root until its insertion delay lies 0.20 ns ahead of core_clk's, which
centres the 0 to 0.5 ns port lag above. No sink group is given skew in its favour: every path
is timed against the balanced tree.

The clock nets above the leaves are routed on Metal4 (vertical) and Metal5 (horizontal) alone,
and every estimate of the flow gives those nets these layers' resistance and capacitance, so
that the balance reads the wires that the router lays; leaf nets route on any signal layer and
are estimated as signal wires. The trees are evened again with the same window on the routed
and extracted database before the route stage's repair, in rounds, each legalised with every
other cell locked, routed and extracted before the next is judged (flow/clock_rebalance.tcl);
these rounds delay ctl_clk's root further while its insertion delay lies more than 0.15 ns
ahead of core_clk's, with as many buf_2 delays at once as bring it to about 0.08 ns ahead. Every change is a delay cell ahead of a whole subtree, or ahead of SRAM clock pins that
share a tree cell with later subtrees and would stay early under it (flow/clock_skew.tcl); no
sink moves. The
global routes' latencies are reported, not balanced: a balance there did not converge (run 14
record, section 2).

6.2 Paths between the clocks
----------------------------

No synchronizer is used on data or control between core_clk and ctl_clk. Every path between them
is a synchronous path, checked on the nearest pair of rising edges (8.333 ns) with 0.50 ns setup
uncertainty, which gives these budgets:

- core_clk to ctl_clk: 8.333 - 0.50 = 7.83 ns for setup at zero latency. For hold the data must
  not reach a ctl_clk flop earlier than 0.5 + 0.05 ns plus its hold time after the common edge.
- ctl_clk to core_clk: 8.333 - 0.5 - 0.50 = 7.33 ns for setup. Hold gains the latency.

On the routed layout the fix stage gives the ctl_clk to core_clk paths 0.35 ns of room for the
ECOs, whose routing moves wires that they do not change: while their slack at the 0.50 ns above
is under 0.30 ns, it sizes them with 0.85 ns of setup uncertainty, for at most two rounds
(flow/route_fix.tcl). The final stage and sign-off read the constraints without the room.

ctl_clk samples a core_clk signal on every second core_clk edge, so such a signal holds for at
least two core_clk cycles, and core_clk sees every ctl_clk value twice. Requests between the
domains are therefore levels with an acknowledge, never one-cycle pulses.

The signals between the domains are listed below. Apart from the reset state, all of them come
from flops of the sending domain that are reset from its rst_n_sync.

+----------------------+---------------------------------------------------------------------------------+
| Direction            | Signals                                                                         |
+======================+=================================================================================+
| ctl_clk to core_clk  | cfg_enable, cfg_lc_shift[3:0], cfg_clip_level[15:0], tbl_req, tbl_we,           |
|                      | tbl_class[7:0], tbl_word[3:0], tbl_wdata[31:0], tbl_wstrb[3:0], and with ECO B  |
|                      | cfg_threshold[7:0]                                                              |
+----------------------+---------------------------------------------------------------------------------+
| core_clk to ctl_clk  | tbl_ack, tbl_slverr, tbl_rdata[31:0], sts_idle, sts_strip_pending,              |
|                      | sts_result_pending, strip_count[15:0], evt_smp_len, evt_smp_order, evt_cls_len  |
+----------------------+---------------------------------------------------------------------------------+
| reset state          | core_in_reset into ctl_clk and ctl_in_reset into core_clk, each through a       |
|                      | dice_sync                                                                       |
+----------------------+---------------------------------------------------------------------------------+

The control domain loads the table request fields (tbl_we, tbl_class, tbl_word, tbl_wdata,
tbl_wstrb) at least one ctl_clk cycle before it raises tbl_req, and it raises tbl_req only after
it has seen tbl_ack low, so the core never takes a field in the cycle in which it changes.

6.3 Reset structure
-------------------

core_rst_n and ctl_rst_n are active low and asynchronous. Each enters a dice_reset_sync in its
own domain, which has two outputs:

- rst_n_async asserts asynchronously with the port and is released after two flops of the
  domain's clock. It clears only the port registers that must fall at once with the reset: the
  AXI4-Lite readys, bvalid and rvalid with bresp, rresp and rdata, the two stream treadys, and
  the result port's tvalid, tuser and tlast.
- rst_n_sync comes from a separate two-flop synchronizer without asynchronous clear, so it both
  asserts and releases on clock edges, at most three cycles after the port changes. It resets,
  synchronously, every other register that has a reset. Pure data pipelines have no reset.

The logic of each domain reads internal copies of the readys and of tvalid and tlast, which
rst_n_sync resets, never the port registers. No register that drives a macro pin or that the
other domain reads, nor any register in its fan-in, is therefore cleared asynchronously, so each
changes only on its own clock edge, even when a reset arrives in the middle of a cycle.
scripts/check_resets.tcl checks this in timing analysis on the synthesized and the final
netlists. The two outputs can be released one edge apart. A port register and its copy still
rise together, because each pair waits for a register that rst_n_sync holds at 0 and that is set
no earlier than the edge after release: live for the AXI4-Lite readys, armed for the treadys,
and the result pipeline, empty after a reset, for tvalid. In shift mode both outputs equal the
port. A port's ready rises no earlier than the cycle after both outputs of its domain are
released.

Between the fall of the port and the assertion of rst_n_sync the logic runs on for up to three
cycles. A beat or an AXI4-Lite channel that is offered then is refused at the port but can still
be taken inside, where the reset discards it, except that a register write can hold for those
cycles and a table write can be done whole. In the latter two cases the master offers the same
write again after the reset, and it is done again.

Each domain's reset state is the registered inverse of its rst_n_sync (core_in_reset,
ctl_in_reset), held in the top. Each crosses to the other domain through a two-flop dice_sync
that is reset by the receiving domain's rst_n_sync, with these starting values:

- The core's view of the control reset starts at 1 after every core reset, including
  power-up. This is the conservative value, and it holds only the core's table logic.
- The control domain's view of the core reset starts at 0, so that a control reset alone does
  not set a false ERROR.CORE_RESET.

6.4 Reset handling
------------------

A reset of one domain alone leaves the other domain running. The outcomes at the ports and
registers are given in the interface document, section 7. The mechanisms behind them are these.

+------------------------+-------------------------------------------------------------------------------+
| Condition              | Handling                                                                      |
+========================+===============================================================================+
| Core in reset, as seen | ENABLE is forced to 0 in every cycle, and writes of ENABLE are lost.          |
| by ctl_clk             | ERROR.CORE_RESET is set in every cycle, so a write of 1 clears it only after  |
|                        | the core has left reset. A table access waiting for the core ends with        |
|                        | SLVERR, and a new one is answered with SLVERR without a request.              |
+------------------------+-------------------------------------------------------------------------------+
| Core leaves reset      | The ingest waits for cfg_enable = 0 (section 3.2). The table logic starts in  |
|                        | a state that waits for tbl_req to be low, so a request raised before the      |
|                        | reset is never served after it.                                               |
+------------------------+-------------------------------------------------------------------------------+
| Control in reset, as   | The table logic returns to that waiting state and tbl_ack is cleared. A table |
| seen by core_clk       | write that the core had granted completes whole. One it had not granted is    |
|                        | not done.                                                                     |
+------------------------+-------------------------------------------------------------------------------+
| Control reset          | cfg_enable falls with rst_n_sync, so the core stops accepting beats and stops |
|                        | issue. Issued pixels complete and partly received strips stay in the buffers. |
+------------------------+-------------------------------------------------------------------------------+

6.5 Minimum reset length
------------------------

The minimum reset length of the interface document, section 7, follows from the longest chain
that a reset must clear:

- The domain's rst_n_sync asserts at most three cycles of its own clock after the port falls
  (one edge can be lost to metastability, then two flops). For ctl_rst_n that is 3 ctl_clk
  cycles.
- The other domain's dice_sync must then see the reset state held over a full ctl_clk period
  and its capture edge, one more ctl_clk cycle.

For ctl_rst_n this gives 3 + 1 = 4 ctl_clk cycles. For core_rst_n the chain is 3 core_clk
cycles to assert, 1 for core_in_reset, and one ctl_clk period with its capture edge, 7 core_clk
cycles in all, which the same figure covers. There is no maximum length.

7 Modes and scan
================

The block has two modes, each with its own constraints.

+--------+-----------+---------+--------------------------------+----------------------------------------+
| Mode   | scan_mode | scan_en | Clocks                         | Notes                                  |
+========+===========+=========+================================+========================================+
| func   | 0         | 0       | core_clk 120 MHz, ctl_clk =    | Both scan inputs held by the chip, set |
|        |           |         | core_clk / 2                   | by case analysis.                      |
+--------+-----------+---------+--------------------------------+----------------------------------------+
| shift  | 1         | 1       | Both clock ports driven by the | Both reset synchronizers pass the      |
|        |           |         | same 25 MHz tester clock       | reset ports through. Every clock gate  |
|        |           |         |                                | is open through its test enable.       |
+--------+-----------+---------+--------------------------------+----------------------------------------+

Every flop is a scan flop, and the chains are stitched by placement. There are eight chains:

- Chain 0 holds the ctl_clk domain at its natural length (about 300 flops).
- Chains 1 to 7 hold the core_clk domain, with lengths within 5% of one another.
- No chain mixes clocks, and no chain ends on the first stage of a synchronizer, because that
  flop can capture an unknown value, which would then reach the tester unmasked.

Chain n runs from scan_in[n] to scan_out[n]. In the RTL scan_in is unread and scan_out is tied
to 0. The flow drives them once the chains are inserted.

8 Floorplan
===========

8.1 Outline
-----------

The die is a 1.6:1 rectangle, wider than tall. Its core is sized for 48% starting utilization,
defined as the synthesized standard-cell area (without scan, clock-tree, repair or ABC buffers)
plus the macro area, over the core area, measured on the synthesized netlist::

    core area = (1.157 mm2 + logic area) / 0.48

The core is inset from the die edge by 32 sites (15.36 um) on the west and east sides and by 4
rows (15.12 um) on the south and north sides, so that it lies on the cell grid. The die is the
one of aspect 1.6 whose core holds the core area, with the core height rounded to whole rows and
its width to whole sites, and the margins added. The derivation on the frozen RTL is given below,
and the flow configuration holds its result as fixed die and core areas.

+-------------------------------------+----------------------------------------------------------+
| Item                                | Value                                                    |
+=====================================+==========================================================+
| Standard cells, synthesized,        | 331,083 um2                                              |
| without ABC buffers                 |                                                          |
+-------------------------------------+----------------------------------------------------------+
| Macros                              | 1,156,985 um2                                            |
+-------------------------------------+----------------------------------------------------------+
| Core area at 48%                    | 3,100,142 um2                                            |
+-------------------------------------+----------------------------------------------------------+
| Core                                | 2237.28 x 1387.26 um (4661 sites, 367 rows), from        |
|                                     | (15.36, 15.12) to (2252.64, 1402.38) um, 3,103,689 um2   |
+-------------------------------------+----------------------------------------------------------+
| Die                                 | 2268.00 x 1417.50 um, aspect 1.600, 3,214,890 um2        |
+-------------------------------------+----------------------------------------------------------+
| Starting utilization                | 47.95%                                                   |
+-------------------------------------+----------------------------------------------------------+

The figures are those of the frozen RTL (run 02). The rounding leaves the utilization 0.05 points
under 48%. The floorplan check accepts the utilization within 1 point of 48% and the aspect within
0.5% of 1.6. The outline is frozen with the RTL (section 1.4), so the floorplan check then measures
how far a later netlist has moved the utilization.

8.2 Macros and channels
-----------------------

Data flows west to east. Every macro brings its signal pins out on its bottom long edge on
Metal2, and its supply pins are Metal4 stripes over its full height. The macros therefore keep
their long edges horizontal and stand in facing pairs. The lower macro of a pair is mirrored (MX)
so that its pins face up, the upper one is in R0 with its pins facing down, and the channel
between them holds the registers at the pins. Pairs stand back to back 12 um apart, a gap that
the halos of the two macros fill.

Each column is centred vertically in the core. The macros stand as follows.

+------------------------+-----------------+----------------------------------------------------+
| Column                 | x range         | South to north                                     |
+========================+=================+====================================================+
| S column (west)        | 61 to 747 um    | S0 (MX), channel, S1 (R0), gap, S2 (MX), channel,  |
|                        |                 | S3 (R0). y 142 to 1275 um, height 1133 um.         |
+------------------------+-----------------+----------------------------------------------------+
| C column (centre-east) | 1246 to 2030 um | C0 (MX), channel, C1 (R0), gap, C2 (MX), channel,  |
|                        |                 | K (R0) at the west end, gap, C3 (MX), channel, C4  |
|                        |                 | (R0). y 107 to 1311 um, height 1204 um.            |
+------------------------+-----------------+----------------------------------------------------+

K is paired with C2 in the middle of the column, so that the class register fed by K's read data
lies close to every C address pin. K is 402.61 um long against C2's 784.48 um, which leaves a
pocket east of K (x 1648 to 2030 um) open to logic.

The columns are placed by the widths of the strips beside them. The west strip is 46.0 um wide,
the 40 um floor for dice_ingest plus a 6 um halo. The east strip holds dice_cordic, dice_post and
dice_out at half density over the core height, which with the halo gives 222.6 um for the
CORDIC of section 4.2. The centre between the columns takes the remaining 498.7 um. Flat synthesis keeps only the names of
registers, so the logic of a unit is taken as its register area times the design's ratio of
logic to register area.

A channel is as high as the larger of two needs, plus a 6 um halo on each macro edge, rounded up
to whole rows of 3.78 um. Both needs are counted over the signal nets of the two macros, leaving
out the clocks and the pins tied to a constant.

- Cells: the registers on these nets at 50% density along the upper macro, with their area
  counted twice to leave room for the logic that drives them.
- Tracks: every net leaves the channel on a horizontal track of Metal3, or of Metal5 over the
  macros, at a 0.42 um pitch. Only 35% of the tracks of each layer are counted for the macros'
  nets, because the channels also carry traffic between the strips. A net then takes
  0.42 / (2 x 0.35) = 0.6 um of channel height.

The first sizing counted half of the tracks, and the top coefficient channel (C3/C4) then
overflowed by 118 at global routing. The channels are sized as follows. Tracks set the height of
every channel.

+---------------+------+------------------+-------------+-------------+----------------------+
| Pair          | Nets | Registers        | Cells need  | Tracks need | Height               |
+===============+======+==================+=============+=============+======================+
| S0/S1, S2/S3  | 181  | 117 (7,430 um2)  | 43.4 um     | 108.6 um    | 121.0 um (32 rows)   |
+---------------+------+------------------+-------------+-------------+----------------------+
| C0/C1         | 180  | 179 (11,367 um2) | 58.0 um     | 108.0 um    | 121.0 um (32 rows)   |
+---------------+------+------------------+-------------+-------------+----------------------+
| C2/K          | 183  | 160 (10,161 um2) | 101.0 um    | 109.8 um    | 124.7 um (33 rows)   |
+---------------+------+------------------+-------------+-------------+----------------------+
| C3/C4         | 180  | 163 (10,351 um2) | 52.8 um     | 108.0 um    | 121.0 um (32 rows)   |
+---------------+------+------------------+-------------+-------------+----------------------+

The cells of C2/K are spread along K, the shorter upper macro, which is why their need is the
largest.

Every macro has a 6 um halo and a hard placement blockage over the macro and its halo, so that
no cell sits on a pin's escape and the rows beside the macro are cut. Soft blockages 20 um long
cover both mouths of every channel, at the column's west edge and at the east end of the longer
macro, to keep general logic out of the way of the buses entering the channel. The rest of each
channel is open to logic.

The 433 registers that take a macro's read data straight on their D input are placed before
global placement, each in the channel row nearest its macro pin that has room, and locked. They
are released before resizing so that they can be sized and legalized.

The macros obstruct Metal1 to Metal4, so Metal5 is the only signal layer that crosses them.

8.3 Regions
-----------

The flow sets no placement regions. Placement puts the logic in the regions below, given with
the x ranges of the built floorplan.

The CORDIC is kept in one place, in the east strip, on the data flow from dice_project to
dice_post and the result pins. Before global placement its 491 registers are placed in nine
bands down the strip, from 12 um below the core's top edge to 60% of the core height (y 570 to
1390 um): the start register at the top, then stages 0 to 7, each band's height in proportion to
its stage's logic (iteration 0 and stage 0 half, the last stage 0.7, the others 1). They are
locked through global placement, so that the logic of each stage gathers in its band, and
released before resizing. Only the paths from dice_project's registered I, Q and phase offset
to the start register cross the coefficient column. dice_post and dice_out take the strip below
the CORDIC, beside the result pins. In the release run 70% of the CORDIC's cells lie in the
strip and the rest in the free rows next to it, up to 500 um west of its edge.

+------------------+--------------------------+----------------------------------------------------------+
| Region           | Extent                   | Contents                                                 |
+==================+==========================+==========================================================+
| West strip       | x 15 to 61 um            | Most of the sample input registers, beside the west      |
|                  |                          | pins.                                                    |
+------------------+--------------------------+----------------------------------------------------------+
| West             | x 61 to 747 um, S column | S capture registers, S write address and enable          |
|                  | and its channels         | registers, the rest of the sample input registers.       |
+------------------+--------------------------+----------------------------------------------------------+
| Centre           | x 747 to 1246 um         | Six lanes, dice_project, the row and buffer              |
|                  |                          | state of dice_ingest, issue and side-band registers of   |
|                  |                          | dice_fetch, configuration and table registers of         |
|                  |                          | dice_regs. The most wire-heavy region.                   |
+------------------+--------------------------+----------------------------------------------------------+
| Centre-east      | x 1246 to 2030 um, C     | C and K capture registers and the table read-data        |
|                  | column and its channels  | register. The pocket east of K also holds logic of       |
|                  |                          | dice_fetch and dice_project, and its east end and the    |
|                  |                          | rows above C4 hold CORDIC logic next to the east strip.  |
+------------------+--------------------------+----------------------------------------------------------+
| East             | x 2030 to 2253 um        | dice_cordic from y 570 um up, dice_post and dice_out     |
|                  |                          | below it, with the result output registers at the east   |
|                  |                          | pins.                                                    |
+------------------+--------------------------+----------------------------------------------------------+
| North strip      | above the columns, y     | AXI4-Lite registers of dice_regs under their pins, the   |
|                  | 1281 um (S) and 1317 um  | reset synchronizers near the reset pins.                 |
|                  | (C) to 1402 um           |                                                          |
+------------------+--------------------------+----------------------------------------------------------+

8.4 Pins and layers
-------------------

Pins are placed by interface on the edges below, each bus in bit order, on the routing tracks and
evenly spread. The west and east pins take the middle 60% of their edges, the north pins the
middle 80%.

+--------+--------+----------+------------------------------------------------------------+-------+
| Edge   | Layer  | Pitch    | Pins, south to north or west to east                       | Count |
+========+========+==========+============================================================+=======+
| West   | Metal3 | 14.70 um | s_axis_cls (19), s_axis_smp (38)                           | 57    |
+--------+--------+----------+------------------------------------------------------------+-------+
| East   | Metal3 | 12.18 um | m_axis_res                                                 | 68    |
+--------+--------+----------+------------------------------------------------------------+-------+
| North  | Metal2 | 12.96 um | Scan chains 1 to 3, AXI4-Lite write (60), core_clk,        | 136   |
|        |        |          | core_rst_n, scan_mode, scan_en, scan chain 0, ctl_rst_n,   |       |
|        |        |          | ctl_clk, AXI4-Lite read (54), scan chains 4 to 7           |       |
+--------+--------+----------+------------------------------------------------------------+-------+

Signals are routed on Metal2 to Metal5 (Metal2 and Metal4 vertical, Metal3 and Metal5
horizontal), and Metal1 is used inside the cells and for the rails. TopMetal1 carries the power
grid, and TopMetal2 is left to the chip.

With the port budgets of the interface document, section 1, the stream ports leave 8.333 - 3.7 -
0.25 = 4.38 ns inside the block, the result ports 8.333 - 3.3 - 0.25 = 4.78 ns and the
AXI4-Lite ports 16.666 - 8.3 - 0.50 = 7.87 ns. Every input and output therefore meets a flop
beside its pin.

9 Power grid
============

The grid uses Metal1, Metal5 and TopMetal1, without a power ring, as follows.

+-----------+------------+----------------------------------------+--------------------------------------+
| Layer     | Direction  | Shape                                  | Connects                             |
+===========+============+========================================+======================================+
| Metal1    | horizontal | 0.44 um rails on every row (3.78 um),  | Standard cells.                      |
|           |            | VDD and VSS alternating                |                                      |
+-----------+------------+----------------------------------------+--------------------------------------+
| Metal5    | horizontal | 2.0 um VDD and VSS straps over the     | The macros' Metal4 supply stripes    |
|           |            | macros only, one pair every 37.8 um (5 | (VDD, VDDARRAY and VSS, with         |
|           |            | pairs over S and K, 3 over C)          | VDDARRAY on VDD) and TopMetal1.      |
+-----------+------------+----------------------------------------+--------------------------------------+
| TopMetal1 | vertical   | 2.2 um VDD and VSS straps, one pair    | Metal1 rails through via stacks      |
|           |            | every 75.6 um across the core          | outside the macros, Metal5 over      |
|           |            |                                        | them. The block's supply pins.       |
+-----------+------------+----------------------------------------+--------------------------------------+

Over an S macro the Metal5 straps take about 60 of the 523 tracks, and over a C pair about 72
of 565, leaving far more than the 64 and 128 capture outputs need. Metal5 straps are kept out
of the centre region, where Metal5 carries the gather.

Static IR drop must stay within 3% per rail, 32.4 mV at 1.08 V, from the block's TopMetal1 pins
to the cells. The drop of the chip's own grid down to those pins is the chip's share of its
budget. The analysis feeds the TopMetal1 straps where the chip's TopMetal2 straps cross them,
at the kit's reference pitch of 75.6 um until the chip team gives its own.

The grid was sized with the following estimate. It rests on typical-corner SRAM energies and an
assumed logic power, and is replaced by the analysis with the workload run's activity.

+--------------------+----------------------------------------------------------------------------------+
| Item               | Estimate                                                                         |
+====================+==================================================================================+
| SRAM power         | 18.1 mW: S 4 x (36.0 + 42.3) pJ, C 5 x 49.6 pJ, K 19.6 + 23.5 pJ, each at 30 M   |
|                    | accesses/s (typical Liberty)                                                     |
+--------------------+----------------------------------------------------------------------------------+
| Logic power        | 40 mW (assumed)                                                                  |
+--------------------+----------------------------------------------------------------------------------+
| Design current     | 100 mA, twice the estimated 48 mA at 1.2 V                                       |
+--------------------+----------------------------------------------------------------------------------+
| TopMetal1 strap    | 3.3 mA a strap, 0.0095 ohm/um: 5.7 mV if fed only at its north and south ends,   |
|                    | under 0.1 mV with feeds every 75.6 um                                            |
+--------------------+----------------------------------------------------------------------------------+
| Metal1 rail        | 1.0 uA/um at three times the mean density, 0.31 ohm/um, 75.6 um between feeds:   |
|                    | 0.2 mV                                                                           |
+--------------------+----------------------------------------------------------------------------------+
| Via stacks         | about 0.8 mV                                                                     |
+--------------------+----------------------------------------------------------------------------------+
| Total, worst feed  | about 7 mV (0.6% of 1.08 V) against 32.4 mV                                      |
+--------------------+----------------------------------------------------------------------------------+

The drop is far inside the limit, so the strap pitches are set by the routing tracks that they
leave, not by the drop.

10 ECO provisions
=================

Two functional ECOs follow netlist freeze, each adding or moving at most 300 instances on the
routed base, with macros, pins, clock tree and power grid frozen. New flops join existing clock
leaves and scan chains. ECO A rounds I and Q to nearest with ties away from zero, in place of the
floor of section 2.2::

    I18 = sign(sum[0]) * ((abs(sum[0]) + 2^12) >> 13)      (Q18 likewise)

which stays within -131,070 to 131,070. ECO B sets a spare flag bit when amp14[13:6] is below an
8-bit threshold held in CTRL[31:24]. A threshold of 0 flags no pixel. It adds 8 threshold flops
(ctl_clk, chain 0) and about 12 core_clk flops for the flag through dice_post, the FIFO and the
output stage. The base carries these provisions for them.

The clock-leaf provision follows what ECO B needs. Its 8 threshold flops may join any ctl_clk
leaf by dice_regs, but its flag flops each need their own clock: result_data[49] core_clk by
dice_post, and the flag beside each FIFO entry, the skid register and the output register the
gated clock of its word, ten gated clocks in all. A slot is free while a leaf drives fewer than
the kit's 8 sinks, and ECO B takes one slot on each gated clock. An earlier form of this
provision capped every leaf near the ECO sites at 6 sinks. That cap is not needed, since each
gated clock of dice_out has 8 leaves with 8 to 10 free slots in all, although 74 of the 101
leaves by dice_out hold 7 sinks.
ECO B on run 07 took 19 slots and left the clock-pin slew at 135.6 ps at the typical corner,
within its 150 ps. scripts/check_leaf_slots.tcl checks the provision on the routed base.

The flow holds the setup room at the truncation stage as a constraint: from global placement to
detailed routing the 36 registers of the stage carry 2.35 ns of setup uncertainty, core_clk's
0.25 ns, the 2 ns of room and 0.1 ns of margin (flow/site_room.tcl), so that placement and every
repair treat their paths as critical. The fix stage repairs the stage once more on the routed
database, and sign-off and the final checks read the constraints without it.
scripts/check_eco_room.tcl measures the room on the routed base.

+------------------+----------------------+------------------------------------+-------------------------+
| Provision        | Where                | Size                               | For                     |
+==================+======================+====================================+=========================+
| Spare control    | CTRL[31:24]          | 8 bits, read 0, writes ignored     | ECO B threshold         |
| bits             |                      |                                    |                         |
+------------------+----------------------+------------------------------------+-------------------------+
| Spare flag bits  | Result word [63:49]  | 15 bits, driven 0                  | ECO B flag (bit 49)     |
+------------------+----------------------+------------------------------------+-------------------------+
| Setup slack      | Truncation stage R + | At least 2 ns at the slow corner   | ECO A rounding adder,   |
|                  | 8 (dice_project)     |                                    | about 1.5 ns for 18     |
|                  |                      |                                    | bits                    |
+------------------+----------------------+------------------------------------+-------------------------+
| Clock-leaf slots | Leaves that clock    | Free slots under the kit's 8       | ECO B flops             |
|                  | dice_regs, dice_post | sinks: at least 8 on ctl_clk by    |                         |
|                  | and dice_out         | dice_regs, 1 on core_clk by        |                         |
|                  |                      | dice_post, and 1 on each of the    |                         |
|                  |                      | ten gated clocks of dice_out       |                         |
+------------------+----------------------+------------------------------------+-------------------------+
| Placement room   | Within 100 um of the | Density capped at 60%, at least    | Both ECOs               |
|                  | four modules above   | 10,000 um2 free at each site,      |                         |
|                  |                      | twice what 300 instances of 15 um2 |                         |
|                  |                      | need                               |                         |
+------------------+----------------------+------------------------------------+-------------------------+

10.1 Spare cells
----------------

A change made after the base layers have gone to masks can only rewire cells that are already
placed. The base therefore holds clusters of spare gates, inserted after global placement by
flow/spares.tcl, so that a later ECO can be made in metal alone. A cluster holds the gates, antenna
diodes and tie cells below, placed side by side on two rows. Clusters in the east strip (CORDIC,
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
| Gates      |                  | 10                 | 14              |
+------------+------------------+--------------------+-----------------+
| Diode      | sg13g2_antennanp | 1                  | 2               |
+------------+------------------+--------------------+-----------------+
| Tie-low    | sg13g2_tielo     | 3                  | 4               |
+------------+------------------+--------------------+-----------------+

Every gate and diode input is tied to a tie-low cell of its cluster, at most 8 pins to a tie cell
as the kit's fanout limit requires, and every gate output is left open. Gates, diodes and ties
carry dont_touch from insertion on, and are fixed (FIRM) once detailed placement has legalized
them, so that no repair, the fix stage, ECO A or ECO B sizes, moves or uses one. The metal-only
stage clears dont_touch on each spare that it uses. The tie nets stay held.

Clusters are sited so that every standard cell lies within reach of a cluster's centre: 50 um
for the cells of dice_post, 100 um for those of dice_cordic, dice_out, dice_regs and
dice_project, 200 um for the rest. dice_post is held closest because it packs the result fields,
so that a mask of a whole field finds a spare within reach of each bit (section 10.2). Distances are straight lines from the cell's centre. A register belongs to the unit of its
name, and a logic cell to the unit of the registers that it feeds, or to none if it feeds
several. Sites are taken from a 20 um grid of points outside the macros, their halos and the
channel blockages: each next site is the point that brings most of the cells still out of reach
within it, first for the 50 um unit, then for the 100 um units and then for the rest, and a site
whose cells are all within reach of another is dropped. The plan works to four fifths of each
reach (40, 80 and 160 um), since cells move in detailed placement and the later repairs, and a
cluster's centre is not exactly its site. Repair puts its buffers and hold cells on long wires,
often halfway along them, after the spares stand, so the plan also counts the midpoint of every
connection longer than 40 um, with the unit of its load. The scan chains are stitched after the
first plan, and their scan-in buffers stand halfway between their pins and the chains' first
flops, so a second pass adds clusters for the cells that the first leaves out of reach once the
chains stand; a third pass does the same on the legal placement, after the resizer's repair and
detailed placement, and legalizes its clusters with every other cell in place, and a fourth at the
end of the clock-tree stage, for the tree's buffers and the hold cells of its repair, and a fifth
after the repair of global routing, whose clusters are legalized with every other cell locked and
whose tie nets are routed globally before detailed routing, and a sixth in the fix stage, after
its own legalization, for the cells that the repair after detailed routing and the fix stage add.
Its clusters are legalized with every other cell locked, and their tie nets are routed with the
fix stage's changed nets. Tie cells, fill, taps and diodes are not counted.

Twelve spare scan flops (sg13g2_sdfrbpq_1) sit at the clusters nearest dice_post and dice_out (8,
core_clk) and dice_regs (4, ctl_clk). Each takes its data from a tie-low of its cluster and its
reset from a tie-high of its own. They carry no dont_touch, because the tree builder stops on a
held flop and the chains must reach them. They are clocked by the clock tree like any flop,
stitched into the chains by location and repaired like any flop, shift-mode hold included. ECO A
and ECO B use none of them. Chains 1 to 7 stay within 5% of one another.

On the clock-tree database of run 19 the plan gives the figures below. The count is above the
500 gates (about 2% of the standard cells) first estimated, because the reach rule must hold along
the macro channels, whose cells stand in bands up to 900 um long, over dice_regs, whose registers
spread over 1,000 um under the north edge, over the dice_project logic spread among the lanes,
and over dice_post, which is held to 50 um, and because the plan keeps a fifth of each reach in
hand.

+----------------------------------+------------------------------------------------+
| Item                             | Run 19                                         |
+==================================+================================================+
| Clusters                         | 154 (63 east, 91 general): 130 in the first    |
|                                  | pass, 4 after the scan chains, 11 on the legal |
|                                  | placement, 9 after the clock tree; the pass    |
|                                  | after global routing added 3 more in run 20    |
+----------------------------------+------------------------------------------------+
| Spare gates                      | 1,792 (343 AND2, 217 buffers, 154 of each      |
|                                  | other type)                                    |
+----------------------------------+------------------------------------------------+
| Spare diodes, flops              | 217, 12 (8 core_clk, 4 ctl_clk)                |
+----------------------------------+------------------------------------------------+
| Spare area, utilization          | 23,495 um2 (2,558 instances with the ties),    |
|                                  | 0.76 points of the core: starting utilization  |
|                                  | 48.72% without the spares, 49.48% with them    |
+----------------------------------+------------------------------------------------+

scripts/check_spares.tcl measures the reach and the count by type on the final layout, and on the
layouts of ECO A and ECO B checks against each one's start layout that every spare stands where it
stood, of the same master, with its inputs on its ties. On the ECO layouts the reach is reported
and not judged: it belongs to the base's plan, and the ECOs add cells where the base had none (in
the trial of run 17, two of ECO A's new cells stood 102 and 105 um from a cluster). The test command runs it on the placed
database, and once more on a copy without the cluster that alone reaches the most cells, where it
must fail.

10.2 ECO C
----------

ECO C is a change in metal only on the layout of ECO B. A pixel whose DEFECT flag (bit 45) is set
reads 0 in phase [15:0] and amplitude [29:16]. Ambient, every flag and the rest of the word are
unchanged, INVALID words stay exactly 2^48, and LOWA (bit 49) is still judged on the amplitude
before the mask. The mask is an AND2 gate on the data input of each of result_data[29:0] in
dice_post, at the packing stage R + 19, whose other input is the inverted DEFECT as
result_data[45] loads it. That input is 0 for an invalid pixel, whose phase and amplitude are 0
already.

The mask could also sit on the data inputs of the output register of dice_out. The packing stage
was chosen for its slack and its spares. On the layout of ECO B of run 16 the data inputs of
result_data[29:0] have at least 4.56 ns of setup slack at the slow corner (bit 15), against 2.70
ns at the output register. The packing registers of the 30 bits lie within 210 x 360 um, inside
the clusters of dice_post and the CORDIC's south end, while the output register spreads along the
east edge.

The select drives 30 AND2 inputs against the kit's fanout of 8, and no repair runs in a
metal-only change. The inverted select therefore reaches the gates through a tree of spare
buffers, one for each group of at most 8 gates. The stage maps the mask module onto the spare
types alone (Yosys and ABC with every other cell barred), gives the gates of each type the free
spares whose longest distance to the gates' pins is least, builds the buffer tree, reconnects the pins, and routes the changed nets
again, first globally and then in detail, with no cell added, removed, resized or moved. An
antenna on a rerouted net is mended by joining a free spare diode of a nearby cluster in metal.
Fill, taps and decap stay as they are.

11 Budgets
==========

The targets of the requirements stand against the plan and the results so far as follows.
Figures marked as measured come from the first synthesis or the workload run, those marked with
a run from that run's sign-off or own checks (run 12 is the release run of release 1.1), and the
others are derived above.

+---------------+----------------------------+--------------------------------+--------------------------+
| Item          | Target                     | Plan or result                 | Margin or note           |
+===============+============================+================================+==========================+
| Cells         | About 30,000 (estimate),   | 24,341 including macros        | Six lanes; 25,819 in run |
|               | limit 60,000               | (measured)                     | 12                       |
+---------------+----------------------------+--------------------------------+--------------------------+
| Fit rate      | 30 Mfits/s (27.65 needed)  | 30.001 Mfits/s (measured)      | 8.5% over the need, no   |
|               |                            |                                | bubble at strip          |
|               |                            |                                | boundaries               |
+---------------+----------------------------+--------------------------------+--------------------------+
| Latency       | 22 cycles from sample read | 21 cycles, L_port = 26         | 1 cycle                  |
|               |                            | (measured)                     |                          |
+---------------+----------------------------+--------------------------------+--------------------------+
| core_clk      | 120 MHz, slow corner, 5%   | Multiply split into two        | +0.054 ns at sign-off    |
|               | OCV, 0.25 ns               | registered partial products    | (run 12)                 |
+---------------+----------------------------+--------------------------------+--------------------------+
| SRAM read     | Inside one core_clk cycle  | 0.85, 1.06 and 2.33 ns left    | Flops at the pins, two   |
| paths         |                            | for S, K and C                 | multiplexers (section    |
|               |                            |                                | 5.2)                     |
+---------------+----------------------------+--------------------------------+--------------------------+
| ctl_clk       | 60 MHz, 0.50 ns, source    | Crossings 7.33 ns (setup)      | Hold met across the      |
|               | latency 0 to 0.5 ns        |                                | window (run 03)          |
+---------------+----------------------------+--------------------------------+--------------------------+
| Port budgets  | 3.7, 3.3 and 8.3 ns        | 4.38, 4.78 and 7.87 ns inside  | Flops at the pins        |
|               | outside                    |                                |                          |
+---------------+----------------------------+--------------------------------+--------------------------+
| Utilization   | 48% starting, 1.6:1 die    | 0.331 mm2 logic (frozen RTL),  | Outline fixed at RTL     |
|               |                            | 47.95% of a 3.104 mm2 core;    | freeze (section 8.1)     |
|               |                            | 0.355 mm2, 48.72% (run 12)     |                          |
+---------------+----------------------------+--------------------------------+--------------------------+
| IR drop       | 3% per rail                | 0.24% worst rail (run 12)      | Checked with the         |
|               |                            |                                | workload activity        |
+---------------+----------------------------+--------------------------------+--------------------------+
| Scan          | 8 chains, shift at 25 MHz  | Chain 0 ctl_clk, 195 flops,    | Inserted and shifted     |
|               |                            | chains 1 to 7 401 to 402       | (run 12)                 |
+---------------+----------------------------+--------------------------------+--------------------------+
| ECOs          | At most 300 instances each | Provisions of section 10       | ECO B about 20 flops     |
+---------------+----------------------------+--------------------------------+--------------------------+

12 Verification
===============

12.1 Model and vectors
----------------------

The reference model (model/dice_model.py) implements sections 2 and 3 from the input streams and
the coefficient table to the result words. The generator model/gen_vectors.py writes the test
vectors into tests/cases/, and the self-checking testbench (tb/dice_tb.sv) reads them with
$readmemh. Every vector file is plain hexadecimal, one entry a line, with the number of entries
on the first line. Eight strips are generated, in the files below.

+----------------------------+------------------+--------------------------------------------------------+
| File                       | Entry            | Contents                                               |
+============================+==================+========================================================+
| table_a.hex, table_b.hex   | 8 digits         | 2560 table words, class c word w at entry 10c + w.     |
|                            |                  | Table B differs from table A in every class.           |
+----------------------------+------------------+--------------------------------------------------------+
| strips.hex                 | 9 digits {tlast, | Eight well-formed strips of 1024 beats. Strip 0 holds  |
|                            | tuser, tdata}    | full-scale taps (0x0000, 0x7FFF, 0x8000, 40000,        |
|                            |                  | 0xFFFF) with extreme coefficients, strips 1 to 7       |
|                            |                  | plausible iToF samples with defects, clipped and dark  |
|                            |                  | pixels.                                                |
+----------------------------+------------------+--------------------------------------------------------+
| classes.hex                | 5 digits {tlast, | The eight class rows.                                  |
|                            | tdata}           |                                                        |
+----------------------------+------------------+--------------------------------------------------------+
| expect_a.hex, expect_b.hex | 16 digits        | Result words with table A or B, CLIP_LEVEL 0xFFFF,     |
|                            |                  | LC_SHIFT 3.                                            |
+----------------------------+------------------+--------------------------------------------------------+
| expect_a_cfg2.hex          | 16 digits        | Table A, CLIP_LEVEL 0xF000, LC_SHIFT 1.                |
+----------------------------+------------------+--------------------------------------------------------+
| bad_smp.hex, bad_cls.hex   | 9 and 5 digits   | Malformed streams: short subframe 1 row, long subframe |
|                            |                  | 2 row, wrong tuser, short class row, short subframe 3  |
|                            |                  | row, then two well-formed strips.                      |
+----------------------------+------------------+--------------------------------------------------------+
| bad_expect.hex             | 16 digits        | Result words for the malformed streams, table A,       |
|                            |                  | default configuration.                                 |
+----------------------------+------------------+--------------------------------------------------------+

12.2 Runs
---------

The testbench has 12 runs, each selected with +test=NAME. In every run it checks each result
word, tuser and tlast in order against the expected words, that a stalled result beat is held,
that the spare result bits are 0, that both treadys and tvalid are low in a core reset, that
every AXI4-Lite response answers a request with OKAY or SLVERR and is held until taken, and that
the AXI4-Lite readys and valids are low in a control reset. The runs add these checks.

+----------------------------+---------------------------------------------------------------------------+
| Run                        | Checks                                                                    |
+============================+===========================================================================+
| +test=workload             | Eight gap-free strips with table A and tready high. One result every 4    |
|                            | cycles from strip 1, fit_rate_mfits at least 30.0, latency_cycles at most |
|                            | 22, final STRIP_COUNT, ERROR and STATUS.                                  |
+----------------------------+---------------------------------------------------------------------------+
| +test=random +seed=1,      | Random gaps and pauses on both streams, a late class stream, random       |
| +test=random +seed=2       | backpressure and stalls, random AXI4-Lite timing, then gap-free input     |
|                            | behind heavy backpressure. STRIP_COUNT and STATUS polled throughout.      |
+----------------------------+---------------------------------------------------------------------------+
| +test=table                | Table accesses refused while streaming (SLVERR, TABLE_BUSY), a pass with  |
|                            | the second configuration, table B loaded with partial strobes and read    |
|                            | back, register corner cases, table reads one ctl cycle ahead of, beside   |
|                            | and behind a write of ENABLE = 1, table writes before and after one. A    |
|                            | table update as soon as STATUS.IDLE is seen with results held back:       |
|                            | pixels already issued use the old class, later ones the new.              |
+----------------------------+---------------------------------------------------------------------------+
| +test=config               | 16 strips with 16 CLIP_LEVEL values and every LC_SHIFT, against words     |
|                            | derived from expect_a.hex, which must also give expect_a_cfg2.hex.        |
+----------------------------+---------------------------------------------------------------------------+
| +test=reset_core           | Ten core resets of 8 to 200 cycles in mid-traffic. In the long ones       |
|                            | STATUS, CTRL, ERROR and STRIP_COUNT, a lost ENABLE write, SLVERR table    |
|                            | accesses and a W1C of CORE_RESET without effect. After each, an access in |
|                            | the first ctl cycle, table kept, treadys low until ENABLE, restart at a   |
|                            | strip start.                                                              |
+----------------------------+---------------------------------------------------------------------------+
| +test=reset_ctl            | Six control resets of 4 to 8 ctl cycles in mid-traffic with a read in     |
|                            | flight. treadys low within 4 ctl cycles, register reset values,           |
|                            | STRIP_COUNT kept, issued pixels delivered, an access in the first ctl     |
|                            | cycle, resumption after ENABLE.                                           |
+----------------------------+---------------------------------------------------------------------------+
| +test=reset_xfer           | Core, control and both resets of minimum length, starting at every core   |
|                            | cycle from 14 before a table write or read to 2 after its end. A write is |
|                            | done whole or not at all and only OKAY if done, a read returns the stored |
|                            | word or SLVERR with 0. Table checked afterwards. A 64-cycle core reset    |
|                            | at every core cycle of a table write and read: the access is answered     |
|                            | before the reset ends.                                                    |
+----------------------------+---------------------------------------------------------------------------+
| +test=malformed            | The malformed streams strip by strip and in one go with gaps and          |
|                            | backpressure, against bad_expect.hex and the ERROR bits. Nine further     |
|                            | strips built by the bench (long class and subframe 3 rows, rows of length |
|                            | 1 and 255, short rows in both streams, tuser[2] on a wrong beat).         |
|                            | Well-formed strips afterwards.                                            |
+----------------------------+---------------------------------------------------------------------------+
| +test=fullscale            | Reset values of every register, writes to read-only registers, address    |
|                            | bits [1:0] ignored, then strip 0 against the model. Classes 252 to 255    |
|                            | rewritten for I and Q up to 92,000 in all four quadrants, one strip       |
|                            | against the bench's own copy of the arithmetic of section 2, which must   |
|                            | first reproduce expect_a.hex, expect_b.hex and expect_a_cfg2.hex.         |
+----------------------------+---------------------------------------------------------------------------+
| +test=pause                | Streams refused before ENABLE, ENABLE cleared in mid-strip (treadys,      |
|                            | results, STATUS, table access while paused), results held back until both |
|                            | inputs stop, quick ENABLE toggles.                                        |
+----------------------------+---------------------------------------------------------------------------+
| +test=reset_scan           | scan_mode = 1 with scan_en = 0, so both reset outputs follow the raw      |
|                            | resets. Readys within 4 ctl cycles of each reset, register access, a      |
|                            | table load and read-back, two strips, a control reset idle and in         |
|                            | mid-strip, a core reset in mid-strip, each with its reset values and      |
|                            | restart.                                                                  |
+----------------------------+---------------------------------------------------------------------------+

12.3 Coverage and known weaknesses
----------------------------------

Over the 12 runs the sign-off tool measures 97.2% line (657 of 676) and 92.8% branch (256 of 276)
coverage of the RTL of commit 7605a7a, against 99.2% and 97.7% at commit 55a0f7e. The drop is the
CORDIC's arctangent table: the one-adder stages of section 4.2 take their constants as parameters,
so the case items 2 to 15 and the default of atan_step are evaluated at elaboration only and never
execute in simulation (15 lines and branches). Its mutation check catches 26 of 30 mutants over
all modules (at least 85% required), with one more proven equivalent by the tool and one set
aside, and 18 of 20 in control logic (at least 70% required). At freeze it caught 27 of 30 and
17 of 20. The draw changes with the RTL.

The surviving mutants show where the bench is blind. The first five are not visible at the ports
under any legal stimulus that could be found:

- The skid register's clock gate fed with the inverted clock. In zero-delay simulation the
  register takes at the falling edge the value it would take at the next rising edge, and nothing
  reads it in between.
- The first stage of the core's view of the control reset stuck at 0. A control reset clears
  tbl_req at the same ctl_clk edge that raises ctl_in_reset, so the core sees the request drop
  first, finishes any access and is back in IDLE with tbl_ack low within 4 core_clk cycles, well
  inside a reset of legal length.
- !table_hold stuck at 1 in the issue condition. A grant needs ENABLE = 0 and issue needs
  ENABLE = 1, and ENABLE can only be set by a CTRL write, which the slave serves after the table
  response, when the table access has long ended.
- Two mutants of dice_regs that start the table-field load on a register read or write. The load
  reloads the request fields without raising tbl_req, the core reads the fields only during a
  granted access, and the next access loads them again.

One survivor is visible and the bench does not reach it. With the reset of s3_count of strip
buffer 1 removed, a core reset taken while buffer 1 holds subframe 3 beats leaves its count
standing, and after a restart the engine can issue pixels of buffer 1 before their own subframe 3
beats arrive, reading the old strip's samples. The bench's core resets never find buffer 1 in
that state. A case that fills both buffers behind held-back results, resets the core and restarts
with a pause before the second strip's subframe 3 row catches it on a netlist with this mutant and
passes on the design, but the testbench files are locked by the sign-off configuration and do
not carry it.

Some mutants of the CORDIC steps cannot be caught at the ports, because they change only values
that never occur. Bit 19 of x is always 0, so x_pos = x, an x_out without the forced 0 and a
logical in place of an arithmetic shift of x give the same results, and the upper bits of sy are
always 0 (the tool proved one such mutant equivalent). None of them survived the draw above.

12.4 CORDIC equivalence
-----------------------

The one-adder stages of section 4.2 are checked against the two-iteration form of release 1.0
by scripts/cordic_equiv.sh (make cordic-equiv, part of make test), in two parts.

+------------------------+------------------------------------------------------------------------+
| Part                   | Method                                                                 |
+========================+========================================================================+
| Stage proof            | For each stage k = 1 to 7, Yosys sat -prove on a miter of              |
|                        | dice_cordic_step and release 1.0's rotate_pair                         |
|                        | (tests/cases/cordic/step_miter.sv), over every x, y and z with         |
|                        | 0 <= x <= 306,000 and \|y\| < 306,000.                                 |
+------------------------+------------------------------------------------------------------------+
| Pipeline comparison    | dice_cordic against release 1.0's (tests/cases/cordic/                 |
|                        | dice_cordic_r10.sv) in Verilator, every cycle, on the 400 corner words |
|                        | of I, Q and the phase offset (0, +-1, +-2, 65,536 and the extremes)    |
|                        | and 2,000,000 random words, with the range of the stage proof checked  |
|                        | at every stage register.                                               |
+------------------------+------------------------------------------------------------------------+

The range holds for every 18-bit input. After iteration 0 the vector's magnitude is at most
2^18, and iteration i multiplies it by at most sqrt(1 + 4^-i) and adds at most sqrt(2) for the two
floors, which bounds x, \|y\|, fx and fy by 305,271 through iteration 15. The comparison reaches
a largest x of 305,251 at I18 = Q18 = -131,072, an input outside the range of section 2.2 that
the port accepts. The proof fails, as it must,
for a range of 480,000 (stage 1, where fx leaves 20 bits), and the comparison fails for a wrong
carry bit in one candidate; scripts/cordic_equiv.sh --bad runs both.
