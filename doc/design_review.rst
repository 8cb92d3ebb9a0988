=============================
Vegreville-DICE design review
=============================

The plan of Vegreville-DICE was reviewed twice by working concrete cases through it. Findings DR-1
to DR-9 come from the first review and SR-1 to SR-6 from the second. PF-1 and PF-2 come from a
review of the first two RTL changes made after freeze (specification, section 1.4), PF-3 and PF-4
from a review of the other two, each given only the specification and the change. EB-1 to EB-4
come from a review of the ECO B patch as rebuilt for run 07, given only the specification and the
patch, which also ran short random testbenches of dice_post, dice_out and dice_regs against the
rule for bit 49 and against ECO A's behaviour for every other output. EB-5 records a change of the
clock-leaf provision after ECO B had been placed on run 07. CR-1 to CR-8 come from a review of the
fifth change after freeze, the one-adder CORDIC steps of release 1.1, given only the
specification and the change, which ran a cycle-by-cycle comparison with release 1.0 on 4.0
million words, stage proofs in Yosys and synthesis and timing of both versions without
placement. A review of an earlier form of that change, whose sums were 20 + m bits wide, found
that it moved the starting utilization to 49.43%, outside the floorplan check (run 11 record,
section 3); the final form answers it. SP-1 to SP-3 come from a review of the plan for the spare
cells of the base and the metal-only ECO C, before either was built. RS-1 was found by working a
core reset through the grant cycle of a table write on the RTL of release 1.1, and shown in a
simulation of the synthesized netlist. Every finding has been fixed in
the Vegreville-DICE specification or interface document, or is closed with its reason below. The
status column names each covering testbench run that passes on the design as built, and each
covering check that has not been run yet.

The findings, their fixes and their coverage are these.

+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| ID   | Failing case                   | Severity | Fix or reason for none         | Covered by                   | Status                 |
+======+================================+==========+================================+==============================+========================+
| DR-1 | Taps of 0x8000 and above       | serious  | Samples are unsigned and       | +test=fullscale,             | fullscale passes,      |
|      | (40000, 0xFFFF) entered a      |          | zero-extended to 17 bits, with | +test=workload               | workload passes        |
|      | signed multiply as negative    |          | 28-bit products, 31-bit pair   |                              |                        |
|      | numbers, so bright pixels got  |          | sums and 32-bit accumulators.  |                              |                        |
|      | wrong I, Q and ambient with no |          |                                |                              |                        |
|      | flag.                          |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-2 | A class update takes ten       | serious  | The table is accessed only     | +test=table                  | table passes           |
|      | writes. A pixel of that class  |          | while the engine is idle,      |                              |                        |
|      | read between them mixed old    |          | otherwise SLVERR with no       |                              |                        |
|      | and new words, and a table     |          | memory touched. Table reads    |                              |                        |
|      | read while streaming could     |          | use their own read-data        |                              |                        |
|      | overwrite the coefficient      |          | register.                      |                              |                        |
|      | capture registers.             |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-3 | A control reset during a table | serious  | Crossing registers reset       | +test=reset_ctl,             | reset_ctl passes,      |
|      | write cleared request, address |          | synchronously, each domain's   | +test=reset_core,            | reset_core passes,     |
|      | and data asynchronously in     |          | reset state crosses through a  | +test=reset_xfer             | reset_xfer passes      |
|      | mid-cycle, so the core could   |          | two-flop synchronizer, the     |                              |                        |
|      | write a partial address. A     |          | core serves only a request     |                              |                        |
|      | 3-cycle core reset ended       |          | that rises after its own       |                              |                        |
|      | unseen by the control domain,  |          | reset, and the minimum reset   |                              |                        |
|      | and the core then did a write  |          | length is derived (4 ctl_clk   |                              |                        |
|      | already answered SLVERR.       |          | cycles).                       |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-4 | The chip's divider can delay   | medium   | ctl_clk gets a 0 to 0.5 ns     | sign-off timing at fast and  | run 02: hold met at    |
|      | ctl_clk at the pin by about    |          | source-latency window in the   | slow corners                 | every corner and mode  |
|      | 0.6 ns. A core_clk to ctl_clk  |          | constraints, and timing is     |                              | across the 0 to 0.5 ns |
|      | path signed off with 0.03 ns   |          | signed off across it. The chip |                              | window                 |
|      | of hold slack at aligned edges |          | must keep the lag within 0.5   |                              |                        |
|      | then fails.                    |          | ns at every corner, so a 0.6   |                              |                        |
|      |                                |          | ns lag is for the chip's       |                              |                        |
|      |                                |          | clocking to remove.            |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-5 | ECO B needs new flops for the  | medium   | Leaves near dice_regs,         | count of free clock-leaf     | run 03: every leaf     |
|      | threshold and for the flag     |          | dice_post, dice_out and        | slots near the ECO sites on  | near dice_regs,        |
|      | through dice_post and the      |          | dice_project keep at most 6    | the routed base              | dice_post and dice_out |
|      | FIFO, since synthesis removes  |          | sinks, and placement room is   |                              | has a free slot (58,   |
|      | constant bits. With leaves     |          | kept near them.                |                              | 56 and 158 slots), but |
|      | filled to the kit's 8 sinks,   |          |                                |                              | 74 of those 157 leaves |
|      | no leaf near dice_regs or      |          |                                |                              | hold 7 sinks, above    |
|      | dice_out has room, and the     |          |                                |                              | the 6 planned (open)   |
|      | clock tree is frozen.          |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-6 | With a tvalid gap inside a     | medium   | A pixel is issued only after   | +test=random                 | random passes (seeds 1 |
|      | subframe 3 row, a pixel could  |          | its S3 write has been sampled  |                              | and 2)                 |
|      | be read in the cycle in which  |          | by the macro (and its K write, |                              |                        |
|      | its own address was written,   |          | SR-3).                         |                              |                        |
|      | which the two-port macro       |          |                                |                              |                        |
|      | leaves undefined, or read data |          |                                |                              |                        |
|      | of the strip two back.         |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-7 | At four lanes the result lands | low      | Six lanes, fixed, without a    | cell count at first          | 24,341 cells including |
|      | at R + 22 with no reserve, and |          | lane-count parameter. Four     | synthesis                    | the 10 macros (24,331  |
|      | five lanes cannot pair the 24  |          | lanes would give 20 Mfits/s,   |                              | standard cells) and    |
|      | products.                      |          | below the 30 Mfits/s target.   |                              | 0.342 mm2 of           |
|      |                                |          |                                |                              | standard-cell area,    |
|      |                                |          |                                |                              | against the planned    |
|      |                                |          |                                |                              | 30,000 (estimate) and  |
|      |                                |          |                                |                              | 0.45 mm2               |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-8 | The ctl_clk domain (about 300  | low      | Chains 1 to 7 are within 5% of | floorplan and scan check     | run 02: chain 0 195    |
|      | flops) fills one chain against |          | one another, and chain 0 keeps | (scripts/check_floorplan.py) | flops, chains 1 to 7   |
|      | about 460 per core chain, so   |          | its natural length.            |                              | 388 to 389, check      |
|      | eight chains within 5% cannot  |          |                                |                              | passes                 |
|      | be had without mixing clocks.  |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| DR-9 | K's clock-to-output was taken  | note     | Figures corrected. Each lane   | sign-off timing at fast and  | run 02: setup missed   |
|      | as 6.56 ns instead of 6.36 ns, |          | registers two partial products | slow corners                 | by 0.777 ns; the       |
|      | and one 16 x 12 multiply is    |          | (coefficient bits [5:0] and    |                              | reported worst paths   |
|      | estimated at 7.5 to 7.8 ns     |          | [11:6]) and adds them into its |                              | are in the CORDIC and  |
|      | against 8.08 ns available.     |          | accumulator in the next cycle, |                              | the clip level, none   |
|      |                                |          | so no cycle holds a whole      |                              | in a lane              |
|      |                                |          | multiply and the latency stays |                              |                        |
|      |                                |          | at 20 cycles.                  |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-1 | ctl_rst_n falls just before    | serious  | Registers read by the other    | +test=reset_ctl,             | reset_ctl passes,      |
|      | the edge that loads a table    |          | domain take a synchronous      | +test=reset_xfer, sign-off   | reset_xfer passes,     |
|      | request. The asynchronous      |          | reset from a separate two-flop | clock-domain crossing check  | crossing check passes  |
|      | clear moves the registers      |          | synchronizer without           |                              | (run 02)               |
|      | inside their setup window, so  |          | asynchronous clear. Its delay  |                              |                        |
|      | core_clk can see the request   |          | is part of the minimum reset   |                              |                        |
|      | with part of the address       |          | length.                        |                              |                        |
|      | cleared and write the wrong    |          |                                |                              |                        |
|      | class. Neither timing nor RTL  |          |                                |                              |                        |
|      | simulation shows it.           |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-2 | A core reset near a core_clk   | serious  | Registers that drive macro     | +test=reset_core, sign-off   | reset_core passes,     |
|      | edge cleared the class         |          | enable and write-enable pins   | clock-domain crossing check  | crossing check passes  |
|      | register and the macro enables |          | reset synchronously from the   |                              | (run 02)               |
|      | asynchronously, inside the     |          | same kind of synchronizer.     |                              |                        |
|      | coefficient macros' setup and  |          | Address, data and mask         |                              |                        |
|      | hold window, which can damage  |          | registers have no reset.       |                              |                        |
|      | stored rows with nothing to    |          |                                |                              |                        |
|      | mark them.                     |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-3 | The class stream stalls after  | serious  | Issue waits for the pixel's K  | +test=random                 | random passes (seeds 1 |
|      | beat 9 while samples arrive    |          | write as well as its S3 write. |                              | and 2)                 |
|      | without gaps. Pixel 10 is      |          | Class beats go only into a     |                              |                        |
|      | issued once its S3 write is    |          | released buffer.               |                              |                        |
|      | done and uses the class and    |          |                                |                              |                        |
|      | defect bit left in K by the    |          |                                |                              |                        |
|      | strip two back.                |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-4 | The DMA runs through a core    | medium   | By specification: a core reset | +test=reset_core             | reset_core passes      |
|      | reset with the sample stream   |          | clears CTRL.ENABLE, the core   |                              |                        |
|      | one beat ahead of the class    |          | ignores a stale ENABLE = 1     |                              |                        |
|      | stream. Afterwards every strip |          | until it has seen ENABLE = 0,  |                              |                        |
|      | is paired with its             |          | and both treadys stay low      |                              |                        |
|      | predecessor's classes, and no  |          | until software re-enables the  |                              |                        |
|      | check can see it.              |          | block with both streams        |                              |                        |
|      |                                |          | restarted at the same strip.   |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-5 | A table read and a write of    | medium   | Idle or SLVERR is decided in   | +test=table                  | table passes           |
|      | ENABLE = 1 arrive together     |          | core_clk at the grant, and     |                              |                        |
|      | while a strip waits. The read  |          | issue is blocked from the      |                              |                        |
|      | passes the idle check and then |          | grant until the access has     |                              |                        |
|      | meets the first pixel's        |          | finished.                      |                              |                        |
|      | coefficient read at the        |          |                                |                              |                        |
|      | single-port macro, so the      |          |                                |                              |                        |
|      | pixel or the host gets wrong   |          |                                |                              |                        |
|      | data with no error.            |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SR-6 | A subframe 3 row ends with     | serious  | Missing pixels of a short row  | +test=malformed              | malformed passes       |
|      | tlast at pixel 199 after some  |          | are marked INVALID and         |                              |                        |
|      | results of the strip have      |          | resolved at once, so every     |                              |                        |
|      | left. The engine either waits  |          | strip gives 256 beats with     |                              |                        |
|      | forever for pixel 200 or sends |          | tlast, and the buffer is       |                              |                        |
|      | 200 beats without tlast.       |          | released.                      |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| PF-1 | Synthesis merges the sample B  | low      | None in the RTL: the other     | Synthesized netlist of run   | run 04: no failing     |
|      | copy of the subframe sequence  |          | seven copies are kept apart,   | 04 (step copies on           | path from valid_tail   |
|      | with the fetch side-band       |          | and the merged copy drives     | valid_tail nets); sign-off   | or the copies; the 9   |
|      | register valid_tail[2:0],      |          | only 16 selects. Watched in    | setup report                 | failing endpoints are  |
|      | which also drives the issue    |          | the timing report.             |                              | in CORDIC stage 1      |
|      | and table-grant logic, so that |          |                                |                              |                        |
|      | copy is not held apart as the  |          |                                |                              |                        |
|      | change states.                 |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| PF-2 | The CORDIC start register adds | note     | Figures of the specification,  | Floorplan check              | floorplan check passes |
|      | 56 flops to the east strip, so |          | sections 8.2 and 8.3, follow   | (check_floorplan.py), strips | in CI                  |
|      | the floorplan script moves the |          | the run 04 floorplan.          | line of the floorplan log    |                        |
|      | C column west by about 6 um    |          |                                |                              |                        |
|      | and widens the east strip from |          |                                |                              |                        |
|      | 206.9 to about 213 um.         |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| PF-3 | The carry-select second        | note     | None: the RTL is kept, since   | Formal equivalence of the    | equivalence proven     |
|      | iteration describes the same   |          | it is proven equal. The        | old and new dice_cordic      | (704 of 704 points);   |
|      | circuit as the old rotate,     |          | specification, section 1.4,    | (Yosys equiv_induct); 200,000| model comparison       |
|      | whose if/else already formed   |          | no longer claims a timing gain | vectors against the model's  | passes                 |
|      | both directions and selected   |          | for it.                        | cordic_vector                |                        |
|      | on y[19]. The 0.36 ns gain of  |          |                                |                              |                        |
|      | the trial is within mapping    |          |                                |                              |                        |
|      | noise.                         |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| PF-4 | The carry-select pair sums     | medium   | The ECO A site is measured on  | Own check                    | see the run record of  |
|      | showed no gain before          |          | every full run by the own      | check_eco_room.tcl on the    | run 05                 |
|      | placement (3.52 to 3.28 ns at  |          | check, and the row stays open  | routed layout                |                        |
|      | cordic_q), because the area    |          | until it reads 2 ns.           |                              |                        |
|      | mapping does not keep the      |          |                                |                              |                        |
|      | select structure. Sum bit 31   |          |                                |                              |                        |
|      | is now 0, unused, so ECO A     |          |                                |                              |                        |
|      | must take the sign from bit 30.|          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| EB-1 | The specification's list of    | note     | Added to the list              | Reading                      | fixed                  |
|      | signals between the clock      |          | (specification, section 6.2),  |                              |                        |
|      | domains lacks                  |          | with ECO B named.              |                              |                        |
|      | cfg_threshold[7:0] of ECO B.   |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| EB-2 | The ECO notes put the flag's   | note     | Corrected in the ECO notes.    | Reading                      | fixed                  |
|      | compare at stage R + 18, where |          |                                |                              |                        |
|      | the packing stage is R + 19.   |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| EB-3 | The 11 new core_clk flops sit  | low      | None in the RTL.               | ECO B stage, leaf of each    | ECO B on run 07: each  |
|      | on 11 clock nets (core_clk,    |          |                                | new flop                     | joined a leaf with a   |
|      | the eight FIFO-entry gated     |          |                                |                              | free slot 6 to 38 um   |
|      | clocks, the skid and output    |          |                                |                              | away                   |
|      | clocks), and each needs a leaf |          |                                |                              |                        |
|      | with a free slot near it.      |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| EB-4 | The patch's comments explain   | note     | Not changed: the patch is an   | Reading                      | open (style)           |
|      | the mechanism and leave out    |          | input of the ECO stages, and   |                              |                        |
|      | why it is written so: the      |          | the reasons stand in the ECO   |                              |                        |
|      | layout keeps its nets          |          | notes, section 2.              |                              |                        |
|      | (rdata_top, amplitude_packed)  |          |                                |                              |                        |
|      | and its FIFO and output word   |          |                                |                              |                        |
|      | widths.                        |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| EB-5 | The provision capped every     | medium   | The provision is restated from | scripts/check_leaf_slots.tcl | run 07: passes; ECO B  |
|      | leaf near the ECO sites at 6   |          | those needs (specification,    | on the routed base; ECO B's  | on run 07 took 19      |
|      | of 8 sinks (DR-5), which the   |          | section 10). Each gated clock  | stage and sign-off           | slots, clock-pin slew  |
|      | tree of runs 05 to 07 misses   |          | has 8 leaves with 8 to 10 free |                              | 135.6 ps against 150   |
|      | on 6 of 32 leaves by dice_regs |          | slots.                         |                              | ps                     |
|      | and 74 of 101 by dice_out. ECO |          |                                |                              |                        |
|      | B needs 8 ctl_clk slots by     |          |                                |                              |                        |
|      | dice_regs, one core_clk slot   |          |                                |                              |                        |
|      | by dice_post and one slot on   |          |                                |                              |                        |
|      | each of the ten gated clocks   |          |                                |                              |                        |
|      | of dice_out.                   |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-1 | No input was found where the   | note     | Section 12.4 now derives the   | scripts/cordic_equiv.sh      | cordic_equiv passes;   |
|      | new CORDIC differs from        |          | range for every 18-bit input:  | (stage proofs,               | bench passes (run 12)  |
|      | release 1.0, on 4.0 million    |          | the magnitude bound gives      | 2,000,400-word comparison),  |                        |
|      | words compared at the ports    |          | 305,271 at most.               | bench runs                   |                        |
|      | and at every stage register,   |          |                                |                              |                        |
|      | and the stage proofs hold for  |          |                                |                              |                        |
|      | stages 1 to 7. The range that  |          |                                |                              |                        |
|      | the proofs assume rested on    |          |                                |                              |                        |
|      | sampled words.                 |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-2 | Synthesis shares the adder of  | medium   | None in this RTL: the step's   | Sign-off setup, CORDIC stage | run 12: setup +0.054   |
|      | z_cw and z_ccw and selects its |          | timing is judged on the routed | endpoints                    | ns at sign-off, worst  |
|      | constant, so the sign of fy    |          | layout. A later change can     |                              | path outside the       |
|      | drives a 20-bit angle adder,   |          | register the second direction  |                              | CORDIC; open as a      |
|      | two carry chains in series.    |          | and add its angle one stage    |                              | weakness               |
|      | Without placement the angle    |          | later.                         |                              |                        |
|      | was the worst endpoint of      |          |                                |                              |                        |
|      | every stage.                   |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-3 | The low-bit carries are carry- | low      | None: the carry enters each    | Sign-off setup               | run 12: setup passes   |
|      | outs of m + 1-bit adders (16   |          | candidate's adder as a carry-  |                              |                        |
|      | bits at stage 7) ahead of the  |          | in, and the stage-7 terms are  |                              |                        |
|      | candidate sums, so the logic   |          | short. Slack is read on the    |                              |                        |
|      | depth grows with the shift.    |          | routed layout.                 |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-4 | The old names                  | medium   | Two flow scripts name CORDIC   | flow/cordic_place.tcl (491   | run 12: 491 locked;    |
|      | u_cordic.stage[...] and        |          | registers:                     | registers locked), ECO B's   | ECO B's RTL check      |
|      | u_cordic.start are gone, and   |          | flow/cordic_place.tcl, which   | RTL check without a retimed  | passes                 |
|      | with an opt_clean -purge the   |          | stops when it finds fewer than | entry                        |                        |
|      | names follow the step module's |          | 400, and the strip sizing of   |                              |                        |
|      | ports instead of stage_x,      |          | flow/floorplan.tcl, which      |                              |                        |
|      | stage_y, stage_z.              |          | takes every register under     |                              |                        |
|      |                                |          | u_cordic. No constraint or ECO |                              |                        |
|      |                                |          | list does. The ORFS synthesis  |                              |                        |
|      |                                |          | keeps stage_x, stage_y,        |                              |                        |
|      |                                |          | stage_z and start_x, start_y,  |                              |                        |
|      |                                |          | start_z; the last stage takes  |                              |                        |
|      |                                |          | the port names magnitude and   |                              |                        |
|      |                                |          | angle. Section 1.4 names the   |                              |                        |
|      |                                |          | start registers.               |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-5 | The step adds about 11.6k um2  | medium   | Measured: 355,118 um2 of       | Floorplan check              | run 12: passes at      |
|      | to the CORDIC, about 0.37      |          | synthesized logic, 48.72%      |                              | 48.72%                 |
|      | points of utilization on the   |          | starting utilization, within   |                              |                        |
|      | fixed core.                    |          | the floorplan check.           |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-6 | Verilator -Wall reports nine   | low      | None: no value changes, and    | Reading                      | open (lint)            |
|      | new warnings (unused           |          | the project runs no warnings-  |                              |                        |
|      | stage_y[7], step_x/_y/_z[0],   |          | as-errors lint.                |                              |                        |
|      | x[19], fy_high[18:0],          |          |                                |                              |                        |
|      | x_cw/x_ccw[19], a second       |          |                                |                              |                        |
|      | module in the file) and slang  |          |                                |                              |                        |
|      | more sign-conversion warnings. |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-7 | Three mutants cannot be caught | low      | Listed as equivalent in        | Mutation check               | run 12: mutants pass   |
|      | at the ports because x[19] is  |          | section 12.3; none survived    |                              | (27 of 30, 17 of 20)   |
|      | always 0: x_pos = x, x_out     |          | the draw of the new RTL.       |                              |                        |
|      | without the forced 0, and a    |          |                                |                              |                        |
|      | logical shift of x.            |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| CR-8 | Section 4.2 gave 305,245 as    | low      | Corrected in sections 1.4,     | Reading                      | fixed                  |
|      | the largest x where the        |          | 4.2, 12.3 and 12.4.            |                              |                        |
|      | comparison read 305,251 at     |          |                                |                              |                        |
|      | -131,072, section 1.4 called   |          |                                |                              |                        |
|      | the change proven equivalent   |          |                                |                              |                        |
|      | without the range, and section |          |                                |                              |                        |
|      | 12.3 quoted coverage of the    |          |                                |                              |                        |
|      | old RTL.                       |          |                                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SP-1 | Spare flops with dont_touch    | serious  | Spare flops carry no           | Clock-tree stage, shift-mode | run 17: the 12 spare   |
|      | stop the clock-tree builder at |          | dont_touch (specification,     | hold in sign-off, scan       | flops clocked and on   |
|      | the flop and make the database |          | section 10.1); gates, diodes   | shift, ECO C stage log       | the chains, scan shift |
|      | refuse every reconnection of   |          | and ties do. The metal-only    |                              | and shift-mode hold    |
|      | their pins, so that neither    |          | stage clears dont_touch on     |                              | pass; ECO C's stage    |
|      | the tree nor the scan chains   |          | each spare that it uses and    |                              | reconnected every pin  |
|      | reach them.                    |          | releases a held net only while |                              |                        |
|      |                                |          | it moves a pin.                |                              |                        |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SP-2 | ECO C's mask select would      | serious  | The patch drives the select    | ECO C stage                  | run 17: 4 spare        |
|      | drive 31 pins against the      |          | through a tree of spare        | (reports/metal_nets.rpt),    | buffers of at most 8   |
|      | kit's fanout of 8, and a       |          | buffers, at most 8 loads each; | ECO C electrical check       | loads, worst slew      |
|      | metal-only change has no       |          | the stage reports fanout, slew |                              | 1.075 ns before        |
|      | repair round to buffer it.     |          | and load of every patch net    |                              | routing; ECO C's       |
|      |                                |          | before routing and stops on a  |                              | electrical check       |
|      |                                |          | net over 8 loads.              |                              | failed only on the     |
|      |                                |          |                                |                              | base's slow macro pin, |
|      |                                |          |                                |                              | mended for run 18      |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| SP-3 | ECO C's rerouted nets lie      | serious  | Each cluster holds one or two  | ECO C antenna check, the     | run 17: no antenna     |
|      | where ECO B needed 9 to 29 new |          | spare diodes; a rerouted net   | sign-off tool's frozen check | violation on the 86    |
|      | antenna diodes per run, and a  |          | with an antenna violation is   | of the base layers           | rerouted nets, no      |
|      | metal-only change cannot add a |          | joined in metal to the nearest |                              | spare diode needed;    |
|      | diode.                         |          | free one and routed again.     |                              | antenna and the frozen |
|      |                                |          |                                |                              | check of the base      |
|      |                                |          |                                |                              | layers pass            |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
| RS-1 | A core reset 150 ps before the | serious  | Only the port registers that   | scripts/reset_race.sh (make  | reset-race fails on    |
|      | edge that ends a table write's |          | must fall at once keep an      | reset-race), the             | the netlist before the |
|      | grant loaded coef_we and       |          | asynchronous clear. Every      | timing-analysis check        | fix and passes after   |
|      | coef_en from a table_start     |          | other register resets from     | scripts/check_resets.tcl     | it, and on the final   |
|      | that the asynchronous clear of |          | rst_n_sync, the logic reads    | (make check-resets)          | netlists of the base,  |
|      | the table state was changing,  |          | internal copies of the port    |                              | ECO A, ECO B and ECO C |
|      | with coef_addr already on the  |          | registers, and both reset      |                              | of run 27 (release     |
|      | K read port's class, and wrote |          | outputs are released at the    |                              | 1.2); check-resets     |
|      | the host's byte into that      |          | same edge (specification,      |                              | fails before (167      |
|      | class. The same structure fed  |          | section 6.3).                  |                              | cleared registers      |
|      | the table acknowledge, the     |          |                                |                              | behind 274 protected   |
|      | request fields and the status  |          |                                |                              | ones) and passes       |
|      | sent across the clocks.        |          |                                |                              | after, on every        |
|      |                                |          |                                |                              | level's final netlist  |
+------+--------------------------------+----------+--------------------------------+------------------------------+------------------------+
