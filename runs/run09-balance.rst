==============================================================
Run 09: clock balance planned from path slack (a trial)
==============================================================

1 Setup
=======

Run 07's routed database (stages up to route unchanged), then the fix stage of commit 7a3862a,
8 threads, then the final stage. That commit adds flow/clock_balance.tcl and flow/clock_plan.py
to the fix stage, ahead of its load, setup and ECO A site repairs, and a hold repair after them.
The ECO stages were not carried through on this layout (section 5). The flow of the release
leaves the balance out: since commit 300bc66 it runs only with ``make fix CLOCK_BALANCE=1``, so
run 07 stands.

The clock figures below are the late network latency at register and macro clock pins, slow
corner, no derates, as scripts/check_clocks.tcl reads them; the balance reads them on the fix
stage's own extraction at sign-off's slow-corner capacitance.

2 What the stage does
=====================

Round 0 mends the causes of late sinks that runs 07 and 08 showed:

- A clock gate whose output loads' centre lies more than 100 um away moves there. Only the S
  capture gate qualifies: it moved 470 um to the root buffer of its own tree. Its enable keeps
  5.3 ns of setup slack in run 07.
- A tree buffer whose loads more than 200 um away carry sinks in the latest twentieth gets a
  buffer of its own for them at their centre, fed from the branch's input net. Only
  clkbuf_6_38_0_core_clk_regs qualifies (four loads: three coefficient operand leaves and the
  u_coef0 clock).

Every later round reads each sink's latency and every path with less than 0.8 ns of setup slack
(slow corner) or 0.5 ns of hold slack (fast corner), and flow/clock_plan.py finds whole delay
steps of 0.05 ns per leaf: all core_clk sinks in one window (0.29 ns first, wider in steps of
0.01 ns until a plan exists), ctl_clk's midpoint within 0.12 ns of the window's, every setup path
with 0.01 ns of slack left, every hold path within 0.10 ns of its slack (repaired after). The
constraints are differences of whole steps, so Bellman-Ford solves them exactly. One step makes
the leaf buffer buf_4 (or takes that back), two steps put a buf_16 before it, steps that every
leaf under a clock gate takes go behind the gate, and ctl_clk takes buf_16 cells at its root.
Each round is legalised, routed and extracted before the next reads it.

3 What it gave
==============

The stage's log, rounds on the stage's extraction (core_clk and ctl_clk latency without derates,
then the flow's slack table)::

    Clocks as routed: core_clk 2.657 to 3.383 ns (spread 0.725), ctl_clk 2.515 to 2.556 ns, gap 0.484 ns
      (these first figures with the flow's derates; all later ones without)
    Clock gate u_fetch.u_capture_gate.u_cell moved 470 um to the centre of its 1 loads
    Far loads of clkbuf_6_38_0_core_clk_regs (4) on clkbuf_far_0 at their centre
    After round 0: core_clk 2.125 to 2.904 ns (spread 0.779), ctl_clk 2.396 to 2.435 ns, gap 0.099 ns
      slow -0.031 / -0.252   fast hold +0.031
    PLAN width 0.290 top 2.905 spread 0.289 steps 651 leaves 250 of 559 ctl_clk 5
    Behind clock gate u_out.u_output_gate.u_cell: 2 steps
    Behind clock gate u_fetch.u_capture_gate.u_cell: 6 steps
    After round 1: core_clk 2.537 to 2.940 ns (spread 0.403), gap 0.027 ns
      slow -0.077 / -0.077   fast hold -0.018
    PLAN width 0.310 top 2.955 spread 0.306 steps 220 leaves 182 of 559 ctl_clk 0
    After round 2: core_clk 2.577 to 2.959 ns (spread 0.382), gap 0.057 ns
      slow +0.009            fast hold -0.014
    PLAN width 0.320 top 2.995 spread 0.317 steps 213 leaves 204 of 559 ctl_clk 1
    After round 3: core_clk 2.609 to 2.982 ns (spread 0.373), gap 0.012 ns
      slow -0.029 / -0.029   fast hold -0.059
    PLAN width 0.310 top 2.985 spread 0.307 steps 53 leaves 51 of 559 ctl_clk 0
    After round 4: core_clk 2.630 to 2.983 ns (spread 0.353), gap 0.001 ns
      slow +0.043            fast hold -0.059
    PLAN width 0.310 top 2.985 spread 0.308 steps 25 leaves 25 of 559 ctl_clk 0
    After round 5: core_clk 2.670 to 2.988 ns (spread 0.318), ctl_clk 2.790 to 2.826 ns, gap 0.021 ns
      slow +0.043            fast hold -0.057
    Balance: 339 delay buffers, 502 leaf resizes, 4 ctl_clk root buffers
    ECO A site setup slack after repair (estimate for changed nets): 2.080 ns
    Routed, after the fix
    slow       -0.018     -0.028      0.112      0.000
    fast        3.272      0.000     -0.003     -0.003
    ECO A site setup slack, routed: 2.026 ns

The final database, with the own checks of ``make signoff-base``::

    CLOCK_CHECK core_clk 2834 sinks, network latency 2.694 (u_post.result_data[38]$_SDFF_PP0_/CLK)
      to 3.014 ns (u_cordic.stage[1][58]$_DFF_P_/CLK), skew 0.321 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.812 to 2.849 ns, skew 0.037 ns
    CLOCK_CHECK insertion gap between the trees 0.023 ns
    CLOCK_CHECK FAIL
    ECO_ROOM site slack 2.026 ns at u_project.cordic_i[16]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    SCAN SHIFT PASS, XCHECK PASS, floorplan check PASS, PLACE_CHECK PASS, LEAF_SLOTS pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08 (fix stage only)
     - Run 09
   * - Spread, core_clk (clock check)
     - 0.691 ns
     - 0.429 ns
     - 0.321 ns (bound 0.30 ns)
   * - Insertion gap (clock check)
     - 0.461 ns
     - 0.155 ns
     - 0.023 ns, met
   * - Setup, slow (flow, after the fix stage)
     - +0.064 ns
     - -0.227 ns
     - -0.018 ns, 2 endpoints
   * - Hold, fast (flow, after the fix stage)
     - +0.074 ns
     - +0.020 ns
     - -0.003 ns, 1 endpoint
   * - ECO A site setup
     - 2.042 ns
     - 2.016 ns
     - 2.026 ns
   * - Cells added to the tree
     - 0
     - 44
     - 344 (339 delay buffers behind leaves and gates, 1 far-load buffer, 4 ctl_clk root
       buffers), and 502 leaf resizes over the rounds
   * - Fix stage, 8 threads
     - not recorded
     - 19 min
     - 120 min (six rounds, each routed and extracted)

The picture (runs/img/run09-final.png) is of the final database.

The flow's slack after the fix stage misses by a little on both sides. The last setup repair of
the stage timed the clock nets that the balance had changed on the placement estimate together
with the extraction made before the balance (route_fix_before), not the balance's last one; the
paths that the routed extraction shows at -0.018 ns (CORDIC stage 1) were repaired against that
mixed reading. The hold repair after the balance, timed the same way, read +0.032 ns and the
routed extraction -0.003 ns.

4 Why the window stays above 0.30 ns
====================================

Two causes hold the spread above the bound, read from the rounds' own files:

- The CORDIC stage-0 to stage-1 paths need their skew. In round 5 the launch leaf
  clkbuf_leaf_121_core_clk_regs (u_cordic.stage[0][99] to [104]) stood at 2.680 ns and the
  capture leaves clkbuf_leaf_143 and clkbuf_leaf_148 (stage[1]) at 2.983 and 2.947 ns, with
  0.058 and 0.050 ns of setup slack left on their worst paths. A window of 0.30 ns then has no
  plan at any of the ten grid offsets: read with the planner's own constraints, each offset fails
  on one cycle of three, the leaf 143 (or 148) at the top, the setup path from 121 to it, and 121
  at the bottom. In every round from 2 on, the narrowest window with a plan was 0.31 or 0.32 ns
  (round 1: 0.29 ns). The adders on this path are single-size NAND3, XNOR2 and O21AI cells, so
  sizing cannot buy the skew back.
- Each round moves leaves that it does not change. A leaf that takes a delay buffer or a new
  size changes its branch net, which is routed again, and its siblings' latencies move with it:
  in round 1, leaves planned to stay moved by -0.105 to +0.144 ns (median 0.000), and a buf_4
  step gave +0.025 ns at the median, not 0.05 ns. The rounds' realisation error lay within
  -0.03 to +0.03 ns for nine leaves in ten, and the outliers set the spread.

Five earlier starts of the stage, each stopped before its end, gave causes that the committed
stage mends:

- Path reports name registers without the backslashes of the database, so paths were first
  read as ending at no leaf, and no plan existed up to 0.45 ns.
- Plan lines were read as Tcl lists, which drop those backslashes (the stage stopped on a leaf
  it could not find).
- The window was first set in latencies with the flow's 5% derate, about 0.015 ns narrower than
  the clock check reads it, which the CORDIC paths above could not meet.
- The late-sink bound of round 0 was read without derates and compared with derated arrivals,
  which gave twelve far-load buffers where one was meant.
- A round that took delay buffers out again stopped the detailed router with a segmentation
  fault in its pin access, so delay buffers now stay once placed and only a leaf's size can be
  taken back.

5 What was not run
==================

- ECO A and ECO B: the ECO A stage was started on this layout and stopped, since the base
  misses the clock check and the flow's setup and hold; neither ECO was run to its end.
- The sign-off tool on this final database (``signoff run signoff/dice.toml -j 5``, run 07's
  pending rows) ran to the end of its other checks and failed on three::

    FAIL  antenna  clknet_5_22__leaf_u_fetch.capture_clk on Metal2 at
                   u_fetch.sample_word[63]$_DFF_P_/CLK (ratio 222.35, at most 200.00)
    FAIL  slack    setup/func/slow_1p08V_125C: -0.018074 ns, u_cordic.stage[0][104]$_DFF_P_/Q to
                   u_cordic.stage[1][59]$_DFF_P_/D; 2 of 6989 endpoints miss
                   hold/func/fast_1p32V_m40C: -0.003405 ns, u_fetch.tbl_rdata[18]$_SDFFE_PN0P_/Q
                   to u_regs.s_axil_rdata[18]$_DFFE_PN0P_/D; 1 endpoint (shift mode the same)
    FAIL  clocks   slew/func/typ_1p20V_25C: 150.44 ps (at most 150),
                   u_fetch.sample_word[10]$_DFF_P_/CLK; 2 of 3014 pins over

  Its verdict: ``SIGNOFF FAIL dice (not signed off): 26 passed; failed: antenna, slack, clocks,
  record`` (the record check compares with runs/signoff.csv, recorded from run 07, and was not
  renewed from this trial). The antenna and clock-pin slew misses are on the S capture tree, whose gate the stage moved
  and whose root took three delay buffers. Lock, design, size, structure, equiv, placement, grid,
  crossings, coverage, routing, power, parasitics, electrical, corners, bench, LVS, constrained,
  exceptions, SDC, IR, macros, gate-level simulation, RTL and mutants passed. DRC passed.
- Hand-off views were not made from this layout.

6 Next step
===========

A window of 0.30 ns needs margin on the CORDIC stage-0 to stage-1 paths (about 0.05 ns), from the
RTL or the mapping of those adders, and delay steps that do not move their siblings: a delay
cell at the leaf's own input that keeps the branch net's pins, or the balance built into the tree
before routing. The repairs after the balance must read the balance's last extraction, not the
one made before it (section 3).
