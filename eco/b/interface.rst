=================================
Vegreville-DICE interface, ECO B
=================================

ECO B builds on ECO A. It flags pixels of low amplitude in result bit 49, against an 8-bit
threshold held in CTRL[31:24]. The reset value of CTRL stays 0x00000300, and a threshold of 0
flags no pixel, so software that leaves CTRL[31:24] at 0 sees the words of ECO A. No port and no
latency changes. The text below is added to the interface document in the sections named.

Section 2.3, result word
------------------------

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
-------------------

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
beat and class beat are both transferred after BVALID has risen carries the new value. Pixels in
between may carry either. A control reset returns THRESHOLD to 0 in the same way.

Section 8.2, software
---------------------

The notes below are added.

- A write of CTRL with byte strobe 3 set also writes THRESHOLD. Software that writes ENABLE or
  LC_SHIFT with every strobe must carry the current THRESHOLD in bits [31:24].
- After a control reset, THRESHOLD must be written again along with CLIP_LEVEL and
  CTRL.LC_SHIFT.
