=================================================================
Run 10: core_clk narrowed at the clock-tree stage (a trial)
=================================================================

1 Setup
=======

Run 07's placed database (stages up to place unchanged), then the clock-tree stage with
flow/clock_skew.tcl and the CTS_BALANCE=1 branch of flow/post_cts.tcl, then the route stage, all at
8 threads. The flow of the release leaves the balance out: it runs only with ``make cts
CTS_BALANCE=1``, so run 07 stands: without the switch, the clock-tree stage of commit 2ad25d5
rebuilt run 07's clock-tree database from its placement with a DEF identical to run 07's. The
trial was judged at the clock tree and at global routing and stopped after the route stage
(section 4).

The clock figures are the late network latency at register and macro clock pins, slow corner, no
derates. The stage reads them on the flow's placement estimate at sign-off's slow-corner
capacitance; scripts/check_clocks.tcl, run on a database without a SPEF file, reads them on the
kit's own wire estimate, which differs by up to 0.06 ns.

2 What the stage does
=====================

Runs 08 and 09 balanced the routed trees, where every change moved other leaves through their
rerouted branch nets. Here the balance comes before the repair after the tree and before any
routing, so every later repair sees the balanced tree:

- After the tree builder and the existing leaf and macro hook-up, each sink's latency is read,
  and the tree is walked from the port down. A tree cell takes a chain of buf_16 delay cells at
  its input when every sink under it needs that much to lie within 0.20 ns of the latest sink;
  what a node cannot take without pushing one of its sinks past the latest is left to its
  children. Three passes, each on a new estimate.
- The CORDIC stage-0 and start registers are held in the lower part of the window (0.08 to 0.20
  ns below the latest sink) and stage 1 in the upper part (the top 0.12 ns), since stage 0 to 1
  holds the least slack once the tree is balanced.
- ctl_clk takes buf_2 cells at its root until its insertion delay is 0.20 ns ahead of core_clk's
  (the mean of the register arrivals 0.25 ns ahead before), so that the gap bound holds.
- After the repair and legalisation the window is read again and filled where a sink fell out.

3 What it gave
==============

The stage's log::

    Tree core_clk: 2834 sinks, latency 2.606 to 3.254 ns, spread 0.648 ns, window top 3.254 ns
    Delay cells added to core_clk in pass 1: 66
    Tree core_clk: 2834 sinks, latency 2.981 to 3.254 ns, spread 0.273 ns, window top 3.254 ns
    Delay cells added to core_clk in pass 2: 35
    Tree core_clk: 2834 sinks, latency 3.054 to 3.254 ns, spread 0.199 ns, window top 3.254 ns
    ctl_clk root delayed by 22 buffers: ctl_clk 2.996 ns against core_clk 3.154 ns
        final |  ... | WNS -0.067 | ... | u_cordic.stage\[1\]\[59\]$_DFF_P_/D     (setup repair)
    Tree core_clk: 2834 sinks, latency 3.052 to 3.255 ns, spread 0.203 ns, window top 3.255 ns
    Insertion delays after repair: core_clk 3.154 ns, ctl_clk 3.164 ns

The clock check on the stage's database (kit wire estimate, no SPEF)::

    CLOCK_CHECK core_clk 2834 sinks, network latency 2.959 (u_fetch.sample_word[35]$_DFF_P_/CLK)
      to 3.222 ns (u_cordic.stage[0][66]$_DFF_P_/CLK), skew 0.263 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 3.143 to 3.167 ns, skew 0.024 ns
    CLOCK_CHECK insertion gap between the trees 0.064 ns
    CLOCK_CHECK PASS

The table below compares the stages with run 07, whose tree and placement this run shares up to
the balance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 10
   * - Spread, core_clk, clock-tree stage (flow estimate)
     - 0.648 ns
     - 0.203 ns
   * - Spread and gap, clock-tree stage (clock check, kit estimate)
     - 0.626 and 0.468 ns
     - 0.263 and 0.064 ns
   * - Setup after the repair of the clock-tree stage (flow)
     - +0.052 ns
     - -0.067 ns (5 CORDIC stage-1 and stage-2 endpoints below 0)
   * - Hold after that repair (flow, fast)
     - met (repair margin 0.12 ns, 1,031 hold buffers)
     - met (repair margin 0.12 ns, 501 hold buffers)
   * - Setup after the repair at global routing (flow)
     - -0.856 ns, TNS -81.5 ns
     - -1.424 ns, TNS -96.0 ns
   * - Delay cells in the tree
     - 0
     - 101 buf_16 in core_clk, 22 buf_2 at ctl_clk's root (15 in run 07)
   * - Setup after detailed routing, before its repair (flow, extracted)
     - -0.002 ns, TNS -0.014 ns
     - -0.533 ns, TNS -9.210 ns
   * - Hold after detailed routing, before its repair (flow, fast, extracted)
     - +0.003 ns
     - -0.022 ns
   * - Setup after the route stage's repair (flow, extracted)
     - -0.042 ns
     - -0.610 ns, TNS -3.513 ns (hold +0.080 ns)
   * - Setup and hold at the end of the route stage (flow, extracted)
     - -0.027 ns, hold +0.078 ns
     - -0.508 ns, TNS -2.323 ns, hold +0.065 ns

The picture (runs/img/run10-cts.png) is of the clock-tree stage's database.

An earlier start of the stage without the CORDIC bands (stage 0 and 1 anywhere in the window)
gave the same spread (0.198 ns) and -0.192 ns after the repair of the clock-tree stage; the bands
took 0.125 ns of that back.

4 Why the balance costs setup
=============================

The worst path at global routing runs from u_cordic.stage[0][104] (leaf clkbuf_leaf_121) to
stage[1][57] (leaf clkbuf_leaf_143). Read on both global-routing databases with the same
script, it differs only in the launch clock::

                          run 07     run 10
    launch clock at CLK    3.108      3.529 ns   (late, derated)
    data path              8.756      8.795 ns
    capture clock at CLK  11.211     11.214 ns   (early, derated)
    slack                 -1.044     -1.500 ns

- The CORDIC lies in two places. Stage 0 and the start registers sit by dice_project in the
  centre (median x 1165 um), stages 1 to 3 in the east strip (x 1920 to 2180 um), so most
  stage-0 to stage-1 paths cross about 1,000 um and the coefficient column. Run 07's tree gives
  those paths 0.4 to 0.5 ns of useful skew by accident: the centre leaves arrive with the bulk of
  the tree (2.6 ns) and the east leaves late (3.0 to 3.2 ns).
- The east leaves are late because the tree builder keeps its branch points in the channels
  between the macros, so the leaves of the east strip hang on wires of 0.9 to 1.0 mm from their
  branch buffers (0.4 to 0.65 ns). The latest of them (stage 0 and 1 under
  clkbuf_6_61_0_core_clk_regs) set the top of the window, so a 0.20 ns window puts every other
  sink, clkbuf_leaf_121 among them, within 0.2 ns of them, and the useful skew is gone.
- The delay cells are on the launch side of those paths, and with 5% OCV each 0.1 ns of
  latency added there costs another 0.005 ns.
- The repair after the tree read the CORDIC paths back to -0.067 ns on the placement estimate,
  but at global routing the data path reads as in run 07: its gains did not survive the routed
  wires.

Four probes (not flow runs, their code not committed) bound the other remedies:

- A buf_16 halfway on each 1 mm leaf net makes those leaves 0.07 to 0.10 ns earlier, not enough
  to bring the window's top down to the bulk.
- Synthesis with the speed script of ABC (ABC_AREA = 0) left the CORDIC stage-1 paths 0.427 ns of
  slack before placement against 1.823 ns with the area script, for 7.2% more cell area.
- A placement region holding the CORDIC (6,718 cells, 92,433 um2 of cells in the east strip's
  222,273 um2) stopped global placement twice: with timing-driven placement on a repair
  error (``[CRITICAL RSZ-2008] buffering pin _39873_/Y: wire step options empty``), without it
  on divergence (``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``).
- The 115 registers named u_cordic.stage[0] were placed on a grid in the east strip and locked
  during global placement (a separate build with the flow's make, 8 threads), so that the CORDIC
  sits in one place. Setup at placement (ideal clocks) improved from run 07's -0.265 ns to -0.074
  ns. With this run's balance the clock-tree stage's repair then ended at -0.197 ns, on
  u_cordic.stage[0][43] to u_cordic.stage[0][119], two registers of the same grid: that path
  holds 7.87 ns of logic and wire at the slow corner against about 7.8 ns that the period leaves
  after uncertainty and setup, so the CORDIC's two-iteration steps need useful skew wherever
  they are placed.

5 What was not run
==================

- The fix and final stages, the clock check on an extraction, the sign-off tool, ECO A and ECO B:
  the trial was stopped after the route stage, since setup at its end was 0.48 ns worse than run
  07's (-0.508 against -0.027 ns), whose fix stage came to +0.064 ns from there.
- Hand-off views were not made from this layout.

6 Next step
===========

The spread bound and the CORDIC's timing meet only if the CORDIC's register-to-register steps no
longer need useful skew: about 0.3 ns less logic on each two-iteration step, from the RTL (faster
adders in the steps, or a further register, of which the latency bound leaves one cycle), and
then the balance of this run with the CORDIC kept in one place (section 4).
