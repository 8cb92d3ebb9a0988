=======================================
Run 01: trial netlist, global placement
=======================================

1 Setup
=======

The first full-size run: the complete RTL at six lanes, synthesized with ABC_AREA and ABC buffers
removed, the floorplan of ``flow/floorplan.tcl`` at 48% starting utilization, scan flops swapped
in before the power grid, eight chains stitched by location after global placement, and the
macro read-data registers placed at their pins. Timing is read at the slow corner in functional
mode with ideal clocks, placement parasitics and 5% OCV, before any setup repair. Flow at commit
ba73ba8; the same figures were read again by ``make test`` on commit ddcc87a.

The synthesized size decides the lane count. At six lanes the block has 24,371 cells including
the macros, below the planned 30,000 (an estimate), and six is the only lane count that reaches
the 30 Mfits/s target (four lanes give 20 Mfits/s), so LANES stays at 6.

2 Results
=========

The outline and the main figures of the run are given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 24,371 (10 macros, 1,335 ABC buffers, 23,026 other standard cells)
   * - Standard-cell area, synthesized, without ABC buffers
     - 330,426 um2
   * - Macro area
     - 1,156,985 um2
   * - Starting utilization
     - 47.92%
   * - Die
     - 2268.00 x 1417.50 um (1.600:1)
   * - Core
     - 2237.28 x 1387.26 um
   * - Standard-cell area after scan, ties, repair and placement
     - 430,769 um2
   * - core_clk WNS / TNS
     - -0.391 ns / -4.12 ns (30 endpoints)
   * - ctl_clk WNS
     - +2.20 ns
   * - Hold WNS / TNS (fast, ideal clocks, unrepaired)
     - -0.473 ns / -101.2 ns
   * - Global-route overflow
     - 0 (17.9% usage: Metal2 21%, Metal3 28%, Metal4 9%, Metal5 13%)
   * - Scan chains
     - chain 0 with 195 ctl_clk flops, chains 1 to 7 with 385 to 388 core_clk flops

The worst path, from the operand-select counter to a lane coefficient register, loses its time in
undersized buffers that placement inserted (excerpt of ``build/flow/reports/place.rpt``)::

   4    0.242    1.384    1.832    4.108 v _29928_/Y (sg13g2_inv_1)
   ...
   1    0.107    1.598    1.327    6.523 ^ _30262_/Y (sg13g2_o21ai_1)
   1    0.070    0.941    1.331    7.854 v _30266_/Y (sg13g2_nand2_1)
                                  -0.391   slack (VIOLATED)

The other failing endpoints are CORDIC stage 2 to 3 (down to -0.33 ns, 18 endpoints) and the
lane accumulators (down to -0.17 ns), which are logic depth.

3 Diagnosis and next step
=========================

The misses are within the 0.42 ns (5% of the period) allowed before repair. The select counter's
fanout over the 320-bit coefficient word is driven by one inv_1, and the coefficient capture
registers sit at the macro pins, east of the lanes, so the operand multiplexers see long wires.
Setup repair after the clock tree is expected to size these drivers. If the CORDIC stage 2 to 3
path remains after repair, its carry chains are the next RTL change.

The place check first failed on this database: 5,916 supply pins of repair buffers were open,
because the buffers were added after the power grid. ``flow/connect.tcl`` now runs
``global_connect`` after detailed placement.

4 Not run
=========

Clock tree, routing, hold repair, IR drop, DRC, LVS and antennas.
