======================================
Run 05 ECOs: ECO A and ECO B on run 05
======================================

1 Setup
=======

`make eco-a` and then `make eco-b`, 8 threads, on run 05's routed base, with the ECO scripts and
patches of commit 8de7735. Each stage ran end to end with nothing done by hand. ECO A was built
with the scripts of commit e6b33be. The later commit changes only the repair round, which ECO
A does not enter (its patched registers met setup and hold after routing), so its stage inputs
were marked current instead of building it again.

Changes against the ECO A of run 04, each from that run's record or from a failure on the way:

- The rounding is written in kit cells (dice_round, 63 cells for each of I and Q). The sign of the
  sum, which settles last, passes through one decision gate, one of three buffers of six loads
  each and the NAND2 and XNOR2 of each bit. Mapped by synthesis, it entered the increment at its
  first carry, and ECO A missed setup by 2.49 ns on run 04. The first build here drove 18 pins
  from one buffer and broke the kit's fanout limit of 8 (sign-off electrical), so the decision now
  has three buffers.
- Registers of the two syntheses are paired through the CORDIC's array words and, where a name is
  unknown, through the net that the register drives. ECO B had stopped on 213 unpaired CORDIC
  registers.
- Antenna diodes of rerouted nets are placed by the script, since repair_antennas ended in a
  segmentation fault on ECO B's layout.
- A repair round on the patch: drive buffers on new nets spanning over 150 um, a delay cell ahead
  of each patched register short of hold, then sizing of the new cells, all with every start cell
  held. repair_design stopped there on the held macro pins (RSZ-3006).

2 Results
=========

The figures below come from the ECO stage's extracted timing and from sign-off (frozen figures,
slack, electrical, antenna).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - ECO B
   * - Cells added, removed, resized, moved
     - 273, 0, 0, 0 (sign-off frozen figures)
     - 333 and 15 diodes added, 37 removed (stage report)
   * - Limit for each
     - 300
     - 300, missed by the added cells
   * - Setup at the patched registers, slow, after routing
     - +0.303 ns (run 04: -2.487 ns)
     - -1.334 ns, then +2.614 ns after the repair round
   * - Hold at the patched registers, fast
     - +0.424 ns
     - -0.194 ns, then 0.000 ns after 4 delay cells
   * - Whole block, setup and hold (flow)
     - +0.124 ns, +0.062 ns
     - +0.095 ns, -0.232 ns at the fast corner
   * - New flops and their leaves
     - none
     - 8 ctl_clk and 11 core_clk, each on a leaf 1.4 to 38.5 um away
   * - Sign-off verdict
     - SIGNOFF FAIL: antenna (1 net), record; open: clocks, electrical
     - fails antenna, electrical, slack and rtl (DRC not finished at landing)

ECO A's sign-off passed design, size, structure, equiv, rtl, frozen (ports, pins, pin order,
outline, clock tree, placement and TopMetal1 unchanged), crossings, placement, grid, routing, DRC,
LVS, IR drop, parasitics, slack (+0.124 ns setup, +0.063 ns hold), corners, bench (the ECO A bench,
12 runs), coverage, mutants and gate-level simulation. Its open items are the base's capacitance
and port skew rows. It failed on one antenna net, rerouted by the detailed router as a neighbour of
the patch and not checked by the stage, whose antenna round looks only at the nets that it
rerouted::

    fail nets: 1 nets break an antenna rule: net15253 on Metal3 at place11414/A (ratio 235.12,
    at most 200.00)

and on record, since runs/signoff.csv had no row for it. Its figures were then recorded with
``--only size,slack,routing,placement,power --record``. The scan shift simulation through all 8
chains, the four-state check and the ECO count (273 of 300) pass.

ECO B's first run on this base stopped in repair_antennas; its second routed with the script's
diodes and missed setup by 1.334 ns on u_post.result_data[49], from u_regs.cfg_threshold[0]::

    u_regs.cfg_threshold[0]/Q  cap 0.21 pF  slew 1.32 ns
    eco_b_cell_289/Y (a221oi_1) cap 0.14 pF slew 2.84 ns  delay 2.31 ns

The threshold flops sit by the register block, and the compare by dice_post, 1 mm away, with
weak new gates driving the wire. The repair round mends setup, with 78 drive buffers, and leaves
the ECO at 348 added cells, over the limit of 300.

ECO B's sign-off passed design, size, structure, frozen, placement, the ECO B bench (12 runs),
crossings, power, routing, grid, macros, coverage, gatesim, constrained, exceptions, sdc, LVS, IR
drop, equiv and mutants; the scan shift through all 8 chains, the four-state check and the feed
points pass. It failed on these:

- rtl: 213 CORDIC registers' next states differ from the RTL. The stage renamed the layout's
  registers to the ECO B netlist's names, in which synthesis grouped the CORDIC array in words of
  four stages, so the names no longer match the RTL's meaning. equiv, which compares the layout
  with that netlist, passes.
- slack: hold -0.232 ns at the fast corner from u_out.entry[205] to the scan input of
  u_out.entry[153], two new flops joined in one chain next to each other.
- electrical: three drive buffers of the repair round drive 10 loads against the fanout limit of
  8.
- antenna: 12 nets, among them net14948 to u_coef3.u_macro/A_WEN (ratio 402) and net14755
  (ratio 352); the stage's own check, run on its rerouted nets only, read none.

3 Not done
==========

ECO B's DRC had not finished at landing. The antenna round of the ECO stage should look at every
net that breaks a rule after routing, including macro pins, whose abstracts carry no antenna
values. ECO B needs fewer drive buffers (the threshold flops and the compare placed next to
dice_post, and buffers only on nets that miss slew, at most 8 loads each) to stay within 300
cells, the layout registers must keep their names where synthesis only regroups an array, and
scan hookups between new flops need hold repair.
