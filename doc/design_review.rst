=============================
Vegreville-DICE design review
=============================

The plan of Vegreville-DICE was reviewed twice by working concrete cases through it. Findings DR-1
to DR-9 come from the first review and SR-1 to SR-6 from the second. Every finding has been fixed in
the Vegreville-DICE specification or interface document, or is closed with its reason below. The
status column says whether the covering test or run has passed on the design as built.

The findings, their fixes and their coverage are these.

+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| ID   | Failing case                     | Severity | Fix or reason for none         | Covered by                   | Status  |
+======+==================================+==========+================================+==============================+=========+
| DR-1 | Taps of 0x8000 and above (40000, | serious  | Samples are unsigned and       | +test=fullscale,             | not run |
|      | 0xFFFF) entered a signed         |          | zero-extended to 17 bits, with | +test=workload               | yet     |
|      | multiply as negative numbers, so |          | 28-bit products, 31-bit pair   |                              |         |
|      | bright pixels got wrong I, Q and |          | sums and 32-bit accumulators.  |                              |         |
|      | ambient with no flag.            |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-2 | A class update takes ten writes. | serious  | The table is accessed only     | +test=table                  | not run |
|      | A pixel of that class read       |          | while the engine is idle,      |                              | yet     |
|      | between them mixed old and new   |          | otherwise SLVERR with no       |                              |         |
|      | words, and a table read while    |          | memory touched. Table reads    |                              |         |
|      | streaming could overwrite the    |          | use their own read-data        |                              |         |
|      | coefficient capture registers.   |          | register.                      |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-3 | A control reset during a table   | serious  | Crossing registers reset       | +test=reset_ctl,             | not run |
|      | write cleared request, address   |          | synchronously, each domain's   | +test=reset_core,            | yet     |
|      | and data asynchronously in       |          | reset state crosses through a  | +test=reset_xfer             |         |
|      | mid-cycle, so the core could     |          | two-flop synchronizer, the     |                              |         |
|      | write a partial address. A       |          | core serves only a request     |                              |         |
|      | 3-cycle core reset ended unseen  |          | that rises after its own       |                              |         |
|      | by the control domain, and the   |          | reset, and the minimum reset   |                              |         |
|      | core then did a write already    |          | length is derived (4 ctl_clk   |                              |         |
|      | answered SLVERR.                 |          | cycles).                       |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-4 | The chip's divider can delay     | medium   | ctl_clk gets a 0 to 0.5 ns     | sign-off timing at fast and  | not run |
|      | ctl_clk at the pin by about 0.6  |          | source-latency window in the   | slow corners                 | yet     |
|      | ns. A core_clk to ctl_clk path   |          | constraints, and timing is     |                              |         |
|      | signed off with 0.03 ns of hold  |          | signed off across it. The chip |                              |         |
|      | slack at aligned edges then      |          | must keep the lag within 0.5   |                              |         |
|      | fails.                           |          | ns at every corner, so a 0.6   |                              |         |
|      |                                  |          | ns lag is for the chip's       |                              |         |
|      |                                  |          | clocking to remove.            |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-5 | ECO B needs new flops for the    | medium   | Leaves near dice_regs,         | count of free clock-leaf     | not run |
|      | threshold and for the flag       |          | dice_post, dice_out and        | slots near the ECO sites on  | yet     |
|      | through dice_post and the FIFO,  |          | dice_project keep at most 6    | the routed base              |         |
|      | since synthesis removes constant |          | sinks, and placement room is   |                              |         |
|      | bits. With leaves filled to the  |          | kept near them.                |                              |         |
|      | kit's 8 sinks, no leaf near      |          |                                |                              |         |
|      | dice_regs or dice_out has room,  |          |                                |                              |         |
|      | and the clock tree is frozen.    |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-6 | With a tvalid gap inside a       | medium   | A pixel is issued only after   | +test=random                 | not run |
|      | subframe 3 row, a pixel could be |          | its S3 write has been sampled  |                              | yet     |
|      | read in the cycle in which its   |          | by the macro (and its K write, |                              |         |
|      | own address was written, which   |          | SR-3).                         |                              |         |
|      | the two-port macro leaves        |          |                                |                              |         |
|      | undefined, or read data of the   |          |                                |                              |         |
|      | strip two back.                  |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-7 | At four lanes the result lands   | low      | Six lanes, fixed, without a    | cell count at first          | not run |
|      | at R + 22 with no reserve, and   |          | lane-count parameter. Four     | synthesis, recorded in the   | yet     |
|      | five lanes cannot pair the 24    |          | lanes would give 20 Mfits/s,   | runs table                   |         |
|      | products.                        |          | below the 30 Mfits/s target.   |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-8 | The ctl_clk domain (about 300    | low      | Chains 1 to 7 are within 5% of | floorplan and scan check     | not run |
|      | flops) fills one chain against   |          | one another, and chain 0 keeps | (scripts/check_floorplan.py) | yet     |
|      | about 460 per core chain, so     |          | its natural length.            |                              |         |
|      | eight chains within 5% cannot be |          |                                |                              |         |
|      | had without mixing clocks.       |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| DR-9 | K's clock-to-output was taken as | note     | Figures corrected. A two-stage | sign-off timing at fast and  | not run |
|      | 6.56 ns instead of 6.36 ns, and  |          | multiplier is the fallback and | slow corners                 | yet     |
|      | one 16 x 12 multiply is          |          | fits in the two spare latency  |                              |         |
|      | estimated at 7.5 to 7.8 ns       |          | cycles.                        |                              |         |
|      | against 8.08 ns available.       |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-1 | ctl_rst_n falls just before the  | serious  | Registers read by the other    | +test=reset_ctl,             | not run |
|      | edge that loads a table request. |          | domain take a synchronous      | +test=reset_xfer, sign-off   | yet     |
|      | The asynchronous clear moves the |          | reset from a separate two-flop | clock-domain crossing check  |         |
|      | registers inside their setup     |          | synchronizer without           |                              |         |
|      | window, so core_clk can see the  |          | asynchronous clear. Its delay  |                              |         |
|      | request with part of the address |          | is part of the minimum reset   |                              |         |
|      | cleared and write the wrong      |          | length.                        |                              |         |
|      | class. Neither timing nor RTL    |          |                                |                              |         |
|      | simulation shows it.             |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-2 | A core reset near a core_clk     | serious  | Registers that drive macro     | +test=reset_core, sign-off   | not run |
|      | edge cleared the class register  |          | enable and write-enable pins   | clock-domain crossing check  | yet     |
|      | and the macro enables            |          | reset synchronously from the   |                              |         |
|      | asynchronously, inside the       |          | same kind of synchronizer.     |                              |         |
|      | coefficient macros' setup and    |          | Address, data and mask         |                              |         |
|      | hold window, which can damage    |          | registers have no reset.       |                              |         |
|      | stored rows with nothing to mark |          |                                |                              |         |
|      | them.                            |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-3 | The class stream stalls after    | serious  | Issue waits for the pixel's K  | +test=random                 | not run |
|      | beat 9 while samples arrive      |          | write as well as its S3 write. |                              | yet     |
|      | without gaps. Pixel 10 is issued |          | Class beats go only into a     |                              |         |
|      | once its S3 write is done and    |          | released buffer.               |                              |         |
|      | uses the class and defect bit    |          |                                |                              |         |
|      | left in K by the strip two back. |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-4 | The DMA runs through a core      | medium   | By specification: a core reset | +test=reset_core             | not run |
|      | reset with the sample stream one |          | clears CTRL.ENABLE, and both   |                              | yet     |
|      | beat ahead of the class stream.  |          | treadys stay low until         |                              |         |
|      | Afterwards every strip is paired |          | software re-enables the block  |                              |         |
|      | with its predecessor's classes,  |          | with both streams restarted at |                              |         |
|      | and no check can see it.         |          | the same strip.                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-5 | A table read and a write of      | medium   | Idle or SLVERR is decided in   | +test=table                  | not run |
|      | ENABLE = 1 arrive together while |          | core_clk at the grant, and     |                              | yet     |
|      | a strip waits. The read passes   |          | issue is blocked from the      |                              |         |
|      | the idle check and then meets    |          | grant until the access has     |                              |         |
|      | the first pixel's coefficient    |          | finished.                      |                              |         |
|      | read at the single-port macro,   |          |                                |                              |         |
|      | so the pixel or the host gets    |          |                                |                              |         |
|      | wrong data with no error.        |          |                                |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
| SR-6 | A subframe 3 row ends with tlast | serious  | Missing pixels of a short row  | +test=malformed              | not run |
|      | at pixel 199 after some results  |          | are marked INVALID and         |                              | yet     |
|      | of the strip have left. The      |          | resolved at once, so every     |                              |         |
|      | engine either waits forever for  |          | strip gives 256 beats with     |                              |         |
|      | pixel 200 or sends 200 beats     |          | tlast, and the buffer is       |                              |         |
|      | without tlast.                   |          | released.                      |                              |         |
+------+----------------------------------+----------+--------------------------------+------------------------------+---------+
