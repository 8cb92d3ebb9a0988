==========================================================
Run 08: clock balance on run 07's routed layout (a trial)
==========================================================

1 Setup
=======

Run 07's routed database (stages up to route unchanged), then the fix stage of commit 0ca24bb,
8 threads. That commit adds flow/clock_balance.tcl to the fix stage, ahead of its repair at the
ECO A site. The stage was not followed by the final stage, the sign-off tool or the ECO stages,
and commit 78c577c takes the balance out of the flow again (section 4). Run 07 stands.

The clock check now reads the slow corner's parasitics (capacitance at 1.12 times, as sign-off
reads that corner) where it read the nominal file, commit 5e7f074. On run 07's final database it
reads::

    CLOCK_CHECK core_clk 2834 sinks, network latency 2.551 (g_lane[5].u_lane.acc[18]$_DFF_P_/CLK)
      to 3.242 ns (u_fetch.sample_word[53]$_DFF_P_/CLK), skew 0.691 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.416 (u_regs.tbl_wdata[21]$_SDFFE_PN0P_/CLK)
      to 2.455 ns (u_regs.s_axil_rdata[31]$_DFFE_PN0P_/CLK), skew 0.039 ns
    CLOCK_CHECK insertion gap between the trees 0.461 ns

The nominal file had given 0.551, 0.035 and 0.377 ns.

2 Causes read from run 07's tree
================================

The arrivals of run 07 were read per tree cell on sign-off's slow-corner parasitics. Three
causes account for most of core_clk's spread:

- The S capture gate (u_fetch.u_capture_gate) sits 470 um south of the root buffer of its own
  tree, and its slgcp_1 drives that wire in 0.92 ns. The 128 sample_word registers behind it
  are the latest sinks (3.04 to 3.24 ns).
- clkbuf_6_38_0_core_clk_regs drives four loads 300 to 400 um south of it (three leaves of
  u_project.coef_operand and the u_coef0 clock buffer), which arrive 0.3 ns after its output.
  Their registers are the latest of the ungated tree (3.10 ns).
- The branches of the ungated tree end between 2.55 and 2.92 ns. The tree builder's delay
  chains (seven buf_16 at the root of the register tree) did not survive the moves after the
  tree and routing, and level-6 buffers lie up to 900 um from their leaves (clkbuf_6_61_0 at
  x = 1210 um, its leaves at x = 2100 um).

3 What the stage did
====================

A buf_16 goes beside each clock gate whose output reaches more than 100 um, and a buffer of its
own, fed from the branch's input net, at the centre of a branch buffer's late loads more than
200 um away. Branches that end below a 0.26 ns window under the latest sink then get buf_16
delays at their input, a whole branch where its own spread fits and its children otherwise.
Last, ctl_clk's root gets buf_2 delays until the gap is under 0.15 ns. Nets whose pins changed
take the placement estimate, the others keep their extracted values. The stage's log::

    Clocks as routed: core_clk 2.657 to 3.383 ns (spread 0.725), ctl_clk 2.515 to 2.556 ns (spread 0.041), gap 0.484 ns
    Gate output buffer clkbuf_gate_0 at u_fetch.u_capture_gate.u_cell, which reached 472 um
    After the gate buffers: core_clk 2.317 to 3.232 ns (spread 0.916), ...
    Far loads of clkbuf_6_38_0_core_clk_regs (4) on clkbuf_far_0 at their centre
    After the far-load buffers: core_clk 2.317 to 3.047 ns (spread 0.731), ...
    Delay buffers on early branches: 39
    ctl_clk root buffers added: 3
    Balanced: core_clk 2.788 to 3.047 ns (spread 0.260), ctl_clk 2.776 to 2.817 ns (spread 0.041), gap 0.121 ns
    ECO A site setup slack after repair (estimate for changed nets): 2.045 ns
    Routing 109 changed nets again
    Routed, after the fix
    slow       -0.227     -0.787      0.195      0.000
    fast        3.292      0.000      0.020      0.000
    ECO A site setup slack, routed: 2.016 ns

The same figures from the stage's routed database and its extraction, with the clock check::

    CLOCK_CHECK core_clk 2834 sinks, network latency 2.686 (u_cordic.stage[3][104]$_DFF_P_/CLK)
      to 3.115 ns (u_fetch.sample_word[53]$_DFF_P_/CLK), skew 0.429 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.726 (u_regs.tbl_wdata[21]$_SDFFE_PN0P_/CLK)
      to 2.765 ns (u_regs.s_axil_rdata[31]$_DFFE_PN0P_/CLK), skew 0.039 ns
    CLOCK_CHECK insertion gap between the trees 0.155 ns

The flow's figures are compared in this table (flow extraction at sign-off's capacitance; the
clock rows from the clock check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08 (fix stage only)
   * - Spread, core_clk
     - 0.691 ns
     - 0.429 ns
   * - Insertion gap
     - 0.461 ns
     - 0.155 ns, met
   * - Setup, slow
     - +0.064 ns
     - -0.227 ns, 5 endpoints
   * - Hold, fast
     - +0.074 ns
     - +0.020 ns
   * - ECO A site setup
     - 2.042 ns
     - 2.016 ns
   * - Cells added to the tree
     - 0
     - 1 gate buffer, 1 far-load buffer, 39 delay buffers, 3 ctl_clk root buffers

The picture (runs/img/run08-fix.png) is of the fix stage's database.

4 Why it was taken out
======================

The setup misses are CORDIC stage-1 registers (u_cordic.stage[1][55] to [59]). Their launch
register, u_cordic.stage[0][99], sits under clkbuf_4_13_0_core_clk_regs, which took two delay
buffers (0.21 ns), while the capture leaves under clkbuf_6_62_0 were the late end and took none.
Run 07 met these paths with that skew in hand. The balance does not look at the slack of the
paths that a delayed branch launches.

The spread read 0.260 ns at the end of the balance and 0.429 ns routed. The branch nets whose
loads changed were timed on the placement estimate, which reads a clock net's delay differently
from the extraction, and the capture gate's tree came out late again (sample_word at 3.115 ns).

In run 07 (sign-off's slow-corner parasitics) that launch register is clocked at 2.667 ns and the
capture registers stage[1][55] to [59] at 2.824 to 2.920 ns, so these paths carry 0.16 to 0.25 ns
of skew in their favour. A window of 0.30 ns can keep that only with the CORDIC stage-0 leaves at
its bottom and the stage-1 leaves at its top; otherwise the paths need that margin elsewhere.

A next attempt needs the slack of every path launched under a branch as a bound on its delay,
and an extraction between the balance rounds (a detailed route of the changed clock nets takes
about 4 minutes). It also needs the ECO A and ECO B stages and their sign-off again on the new
base, which did not fit in the time left after this run, so run 08 was not carried further.
