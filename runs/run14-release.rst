=================================================================
Run 14: release 1.1 from clean checkouts of 3cf4369 and cc6dbb1
=================================================================

1 Setup
=======

Release 1.1's ``make signoff`` was started from clean checkouts with empty build folders, at 8
threads each:

- from commit 3cf4369 at 11:19 UTC (first with ``SIGNOFF_ARGS=--record``, stopped after 15 s,
  then again with ``SIGNOFF_ARGS="--record --release"``);
- from commit cc6dbb1 at 12:04 UTC with ``SIGNOFF_ARGS="--record --release"``, once run 13
  showed that ECO B's antenna diodes clashed with ECO A's names.

The two commits differ in the ECO stage alone (flow/eco.tcl, eco/README.rst), so their base
flows are the same: both built the same clock-tree database (equal clock group reports and stage
logs) and the same global-route balance (equal logs). The start from 3cf4369 ran to the final
stage and was then stopped at 13:36 UTC, before ECO A; the start from cc6dbb1 was stopped at
13:27 UTC in its route stage. The base's figures below are those of the start from 3cf4369;
no figure of ECO A or ECO B was read, and the sign-off tool ran only its slack, clocks and
electrical checks on the base, in a folder of its own (``--only slack,clocks,electrical``),
since the flow's own report already showed the setup miss of section 3. Release 1.1 is not made.

.. image:: img/run14-final.png

2 The clock trees
=================

+---------------------+---------------+---------------+---------------+---------------+---------------+
| Sinks (count)       | Tree stage,   | Global route, | Routed,       | Routed,       | Final SPEF    |
|                     | estimate      | before its    | before its    | after its     |               |
|                     |               | balance       | balance       | balance       |               |
+=====================+===============+===============+===============+===============+===============+
| dice_out (556)      | 2.035-2.127   | 2.070-2.165   | see text      | 2.419-2.552   | 2.418-2.547   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| CORDIC, dice_post   | 2.069-2.183   | 2.106-2.321   |               | 2.473-2.570   | 2.471-2.568   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| S capture (128)     | 2.134-2.140   | 2.169-2.180   |               | 2.421-2.450   | 2.422-2.451   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| Lanes (451)         | 2.021-2.129   | 2.052-2.167   |               | 2.458-2.546   | 2.453-2.535   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| dice_fetch, other   | 2.010-2.198   | 2.049-2.358   |               | 2.427-2.607   | 2.424-2.583   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| dice_project (346)  | 2.022-2.199   | 2.054-2.362   |               | 2.452-2.617   | 2.454-2.592   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| dice_ingest (172)   | 2.010-2.208   | 2.049-2.265   |               | 2.435-2.538   | 2.426-2.531   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| SRAM clock pins     | 2.017-2.188   | 2.056-2.336   |               | 2.464-2.533   | 2.458-2.532   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| core_clk, all       | 2.010-2.208   | 2.049-2.362   | 2.241-2.602   | 2.419-2.617   | 2.418-2.592   |
|                     | (0.198)       | (0.314)       | (0.361)       | (0.198)       | (0.175)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| ctl_clk (195)       | 1.964-2.011   | 2.040-2.247   | 2.002-2.157   | 2.305-2.460   | 2.300-2.456   |
|                     | (0.047)       | (0.208)       | (0.155)       | (0.155)       | (0.156)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+

Commit 3cf4369 gave three registers' leaves a buf_16 of their own at the clock-tree stage
(clkbuf_6_46_0_core_clk_regs: 4 registers; two ctl_clk leaves: 1 each). The balance on the global
routes did not converge: its passes added 18, 11 and 13 delay cells and took core_clk's spread
from 0.314 to 0.236, 0.360 and 0.361 ns, the latest sink moving from 2.362 to 2.602 ns. The
rounds on the extracted routes then added 11, 3 and 2 cells (spread 0.361, 0.231, 0.205 ns before
each) and brought ctl_clk from 0.368 to 0.244 ns ahead of core_clk. On the final SPEF::

    CLOCK_CHECK core_clk 2827 sinks, network latency 2.442 (u_out.entry[18]$_DFF_P_/CLK)
      to 2.614 ns (u_project.cordic_i[0]$_DFF_P_/CLK), skew 0.172 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.319 to 2.476 ns, skew 0.156 ns
    CLOCK_CHECK insertion gap between the trees 0.130 ns
    CLOCK_CHECK PASS

The sign-off tool's clocks check passed all 16 items: port-register skew 0.101 ns (core_clk,
u_project.cordic_i[0]) and 0.060 ns (ctl_clk) at the slow corner, against 0.584 ns in run 12;
clock-pin slew 124.18 ps at the typical corner (u_regs.tbl_wstrb[3]), against 212.53 ps.

3 Timing and load
=================

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Clock tree, after its repair        | +0.136 / 0       | +0.091           |
+-------------------------------------+------------------+------------------+
| Global routing, after the balance   | -0.218 / -2.334  | -0.089           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -1.025 / -46.42  | -0.084           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | -0.095 / -0.095  | +0.088           |
+-------------------------------------+------------------+------------------+
| Fix stage, routed                   | -0.090 / -0.090  | +0.061           |
+-------------------------------------+------------------+------------------+
| Final (extracted)                   | -0.090 / -0.090  | +0.068           |
+-------------------------------------+------------------+------------------+

The sign-off tool on the final layout (slack, clocks, electrical)::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 8 pins over; worst _51094_/A1 3.218 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.089517 ns, u_cls.u_macro/B_DOUT[7] to
        u_fetch.coef_addr[7]$_DFF_P_/D; 1 of 6976 endpoints
    PASS  clocks       16 of 16 items passed

Hold passes at every corner in both modes (+0.069 ns at the fast corner).

The setup miss is the class buffer's read path, the same path as run 12's worst (+0.054 ns
there): the macro's B_CLK arrives at 2.836 ns (slow, with derates), behind five delay cells that
the global-route balance put on its branch (clkdly_grt_35, _36, _24, _9 and the clock-tree
stage's clkdly_4), and the capture register u_fetch.coef_addr[7] at 2.540 ns; the launch is 0.30
ns late. The balance takes SRAM clock pins as sinks of the window like any register; at the
clock-tree stage the macro had been hung on the leaf whose arrival matched its capture registers
(2.291 against 2.301 ns).

The slew misses are four read-data gates of dice_regs (o21ai_1 _51093_, _51101_, _51120_,
_51140_ at y 1088 to 1092 um), each driving a mux beside its s_axil_rdata register 280 um north,
up to 3.218 ns. The kit has no larger o21ai; the route stage's last round rerouted them after its
last repair of slew, and the fix stage mends load only.

ECO A site: 1.567 ns before the fix stage, 2.161 ns routed after its 5 site buffers (at least
2 ns). Final: 36,851 cells, 54.4% utilization; no load violation.

4 What it decided
=================

- The S capture gates, the clock layers and the rounds on the extracted routes hold both clock
  bounds and the sign-off tool's clock items on a clean checkout: the clock part of the issue is
  closed in this form.
- The balance on global routes does not converge and costs the SRAM read path 0.30 ns of skew:
  commit 8e34059 (trial run 15) takes it out, leaving the global-route latency as a report only.
- The fix stage mends slew as it mends load (commit 8e34059): the driver of a pin over its limit
  takes the next size, or a buf_4 beside it where the kit has none.
- ECO A and ECO B were not run on this base; release 1.1 needs a further clean-checkout run.
