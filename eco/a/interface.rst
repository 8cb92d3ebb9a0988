=================================
Vegreville-DICE interface, ECO A
=================================

ECO A rounds the fundamental I and Q to the arctangent's 18-bit input to nearest, with ties away
from zero, in place of the floor. No port, register, latency or throughput changes. Only the
phase and amplitude fields of the result word take new values. The text below is added to the
interface document, section 2.3, after the result-word table.

Rounding of I and Q
-------------------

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
