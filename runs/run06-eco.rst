======================================
Run 06 ECOs: ECO A and ECO B on run 06
======================================

1 Setup
=======

`make eco-a` and then `make eco-b`, 8 and 4 threads, on run 06's routed base, with the ECO
scripts of commit ab5b8ae and later (the two fixes of section 1). The changes against the ECO stage of run 05 follow that run's
record:

- Antennas are checked on every net after routing, not only on the rerouted ones, and again after
  the repair round, with a diode placed by the script at each violating pin.
- The repair round is also entered where a new net has an edge slower than 0.8 ns on the
  extracted routes or a new flop pin is short of hold. Drive buffers go only on such slow nets,
  one for every 8 loads, in place of one on every new net spanning over 150 um. New flop pins
  short of hold get a delay cell, as the patched registers did.
- Layout registers of an array that the ECO's synthesis groups in other words take the netlist's
  names.

The first two builds of ECO A stopped after routing in the new slow-net lookup (a report line
that names a port, then a name clash in the same procedure). Each was fixed and the stage run
again from the start.

2 Results
=========

ECO A added the same 273 cells as on run 05 (the kit-cell rounding of I and Q, with its decision
buffers) and removed none. Its patched registers met setup by 0.330 ns and hold by 0.423 ns at
once, no new net had a slow edge and no new flop pin was short of hold, so no repair round ran,
and the antenna check found no net to repair::

    ECO a: 36 changed registers, 0 new, 0 renumbered, 0 in array words of another width, ports {}
    Copied 273 cells, reused 36 nets, removed 0 cells
    Antenna violations after the diodes: 0
    Patched endpoints: setup 0.330 ns, hold 0.423 ns
    New nets with slow edges: 0, new flop pins short of hold: 0

ECO A's sign-off passed lock, design, size, structure, frozen (ports, pins, pin order, outline,
clock tree, placement and TopMetal1 unchanged), placement, antenna, parasitics, corners, grid,
crossings, equiv, power, routing, coverage, bench, constrained, exceptions, clocks, sdc, macros,
LVS, IR drop, gate-level simulation, rtl and mutants. Slack and electrical read open under the
base's rows (-0.027 ns on the CORDIC endpoint, 3 capacitance pins). DRC passed. The
ECO count is 273 of 300 (cells_added 273, cells_removed, cells_resized and cells_moved 0). The
run read SIGNOFF FAIL on record only, since runs/signoff.csv held ECO A's figures of run 05 and
none of its bench and exception figures. They were then recorded with ``--only bench,exceptions,
constrained,size,slack,routing,placement,power --record`` on this layout. The scan shift through
all 8 chains, the four-state check and the feed points pass.

ECO B's stage paired the registers of its netlist with the layout's and renamed the regrouped
ones::

    ECO b: 8 changed registers, 19 new, 361 renumbered, 333 in array words of another width,
      ports {m_axis_res_tdata[49]}
    Copied 232 cells, reused 0 nets, removed 40 cells
    Renamed 713 registers

Routing then took 2729 changed nets. The patched registers missed setup by 1.070 ns (hold
+0.143 ns), and 45 new nets had edges slower than 0.8 ns, so the repair round ran::

    Patched endpoints: setup -1.070 ns, hold 0.143 ns
    New nets with slow edges: 45, new flop pins short of hold: 0
    Drive buffers on slow new nets: 45
    Repair: routing 133 changed nets

At 277 cells (232 copied and 45 drive buffers) before diodes, ECO B was within 300 where run 05's
stage had 348. The antenna rounds after the repair then placed 29 diodes, which takes the count
to about 306, over the limit. The stage was still running when this record was written: its
repaired slack and its sign-off are not known.

3 Not done
==========

ECO B's stage did not finish before this record was written, and neither its sign-off, its
views nor the base's views of run 06 were made. ECO A's full sign-off was not run again after its
figures were recorded.
