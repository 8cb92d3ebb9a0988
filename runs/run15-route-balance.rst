==========================================================
Run 15: the trees evened on extracted routes alone
==========================================================

1 Setup
=======

Run 15 tried commit 8e34059 (no balance on global routes; the fix stage mends slew) from run
14's clock-tree database, which both of run 14's clean checkouts had built alike: its build
folder's synthesis, floorplan, placement and clock-tree results were copied, and the route,
fix and final stages ran at 8 threads in a worktree. Then the base's own checks and full
sign-off (4 jobs) ran beside ECO A and ECO B (8 threads), and a second form of the fix stage
(section 4) ran on a copy of the routed database (6 threads).

2 The clock trees
=================

+---------------------+---------------+---------------+---------------+---------------+---------------+
| Sinks (count)       | Tree stage,   | Global route  | Routed,       | Routed,       | Final SPEF    |
|                     | estimate      |               | before its    | after its     |               |
|                     |               |               | balance       | balance       |               |
+=====================+===============+===============+===============+===============+===============+
| CORDIC, dice_post   | 2.069-2.183   | 2.106-2.321   | 2.092-2.413   | 2.250-2.403   | 2.261-2.391   |
| (577)               |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| dice_fetch, other   | 2.010-2.198   | 2.049-2.358   | 1.994-2.471   | 2.240-2.433   | 2.231-2.431   |
| (575)               |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| dice_project (346)  | 2.022-2.199   | 2.054-2.362   | 2.049-2.486   | 2.240-2.431   | 2.242-2.431   |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| SRAM clock pins     | 2.017-2.188   | 2.056-2.336   | 1.994-2.424   | 2.279-2.425   | 2.274-2.430   |
| (15)                |               |               |               |               |               |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| core_clk, all       | 2.010-2.208   | 2.049-2.362   | 1.974-2.486   | 2.238-2.433   | 2.231-2.431   |
| (2827)              | (0.198)       | (0.314)       | (0.512)       | (0.194)       | (0.200)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+
| ctl_clk (195)       | 1.964-2.011   | 2.040-2.247   | 2.002-2.155   | 2.100-2.248   | 2.103-2.262   |
|                     | (0.047)       | (0.208)       | (0.154)       | (0.148)       | (0.159)       |
+---------------------+---------------+---------------+---------------+---------------+---------------+

The other groups (the report files of the stage) stay inside these ranges. From the tree stage
to the global routes and on to the routed wires, the latest core_clk sink moved up by 0.154 ns
and then 0.124 ns (the latest sinks of the groups above by 0.09 to 0.16 ns at each step), and the
earliest by +0.039 ns and then -0.075 ns. (This sentence first read "the latest sink of the
groups above moved up by 0.12 to 0.16 ns at each step, the earliest by less than 0.05 ns"; the
table's figures give the ones now written.) The rounds on the extracted
routes added 35 delay cells, then 3, then none (spread 0.512, 0.214, 0.194 ns before each), with
ctl_clk 0.175, 0.261 and 0.161 ns ahead of core_clk. On the final SPEF::

    CLOCK_CHECK core_clk 2827 sinks, network latency 2.252 (u_ingest.smp_beat[2]$_DFF_PN0_/CLK)
      to 2.452 ns (u_fetch.strobe[4]$_SDFF_PN0_/CLK), skew 0.200 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.121 to 2.281 ns, skew 0.160 ns
    CLOCK_CHECK insertion gap between the trees 0.151 ns
    CLOCK_CHECK PASS

3 Timing and load
=================

+-------------------------------------+------------------+------------------+
| Stage (flow, slow setup, fast hold) | Setup WNS / TNS  | Hold WNS         |
+=====================================+==================+==================+
| Global routing (no balance)         | -0.150 / -0.506  | +0.115           |
+-------------------------------------+------------------+------------------+
| Routed, before the clock rounds     | -0.769 / -17.26  | +0.003           |
+-------------------------------------+------------------+------------------+
| After clock round 2                 | -0.742 / -19.71  | +0.022           |
+-------------------------------------+------------------+------------------+
| Routed, after the repair            | +0.071 / 0       | +0.085           |
+-------------------------------------+------------------+------------------+
| Fix stage, routed                   | +0.056 / 0       | +0.068           |
+-------------------------------------+------------------+------------------+
| Final (extracted)                   | +0.056 / 0       | +0.088           |
+-------------------------------------+------------------+------------------+

The fix stage sized 13 drivers for load, and for slew sized 4 drivers up and put a buf_4 behind
three o21ai_1 read-data gates of dice_regs (_51093_, _51101_, _51140_); the ECO A site went from
1.522 ns to 2.194 ns routed. Its own reading after routing left 2 pins over the slew limit. The
sign-off tool's slack and electrical checks on the final layout::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst _51122_/A1 2.539 ns (at most 2.507),
        _51120_/Y 2.534 ns (and the same in shift mode)
    PASS  slack        39 of 39 items passed   (setup +0.0561 ns, hold +0.0873 ns)

The class buffer's read path, which run 14 missed by 0.0895 ns, meets setup. The fourth
read-data gate, _51120_, read under the limit when the fix stage judged it and over it after
the stage's own rerouting.

4 The fix stage with slew in hand
=================================

Commit ebd4fa9 has the fix stage read slew against 2.1 ns while it mends it (the kit's limit at
the slow corner is 2.507 ns). Its fix and final stages ran again on a copy of run 15's routed
database: 13 drivers sized for load; for slew, 5 read-data gates of dice_regs without a larger
size (o21ai_1 _51093_, _51101_, _51140_; a22oi_1 _51120_, _51185_) got a buf_4 beside them,
which the same loop then sized to buf_8 as the drivers of slow pins; the ECO A site read 2.211 ns
routed, and no load or slew violation was left. Final: setup +0.054 ns, hold +0.087 ns (flow).
The clock check read 0.201 ns, 0.147 ns and 0.158 ns (PASS). The sign-off tool's slack,
electrical and clocks checks on that final layout::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
      dice*:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  electrical   19 of 20 items passed
      fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row
      dice*:electrical:slew/*/slow_1p08V_125C: remove the row
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.053524 hold_slack_ns=0.087281

The only failures are run 14's two pending rows, under which nothing fails any more; they were
taken out of signoff/pending.

5 Sign-off of the first final layout
====================================

The base's own checks and every check of the sign-off tool (4 jobs) ran on run 15's first final
layout (the fix stage of commit 8e34059)::

    SCAN SHIFT PASS
    XCHECK PASS
    floorplan check: PASS
    PLACE_CHECK PASS 10 macros, 147270 instances
    CLOCK_CHECK PASS  (core_clk 0.200 ns, ctl_clk 0.160 ns, gap 0.151 ns)
    ECO_ROOM site slack 2.194 ns at u_project.cordic_i[17]$_DFF_P_/D (at least 2.0 ns)
    ECO_ROOM PASS
    LEAF_SLOTS PASS
    FAIL  electrical   17 of 19 items passed   (the 2 slew pins of section 3)
    FAIL  record       17 of 19 items passed
      fail excepted_endpoints: 816, recorded as 810 (within 0.02)
      fail power_mw: 35.147, recorded as 36.001 (within 0.72)
    SIGNOFF FAIL dice (not signed off): 28 passed; failed: electrical, record

Every other check passes, among them DRC, LVS, antennas, IR drop (0.193%), power (35.1 mW),
equivalence (with the cloned S capture gate), the RTL check, gate-level simulation, the bench,
coverage and mutants. The record check compares with run 12's figures in runs/signoff.csv, which
a release run with ``--record`` writes anew.

6 ECO A and ECO B on run 15
===========================

ECO A on the first final layout: 233 cells copied, 36 nets reused, 32 layout gates shared, 18
drive buffers in the repair round, no hold cell; the rounded registers read +0.333 ns setup and
+0.417 ns hold routed, and +0.231 ns and +0.409 ns after the repair round. The sign-off tool's
frozen, slack, electrical and clocks checks on ECO A's layout (4 jobs)::

    PASS  frozen       7 of 7 items passed   (cells added 251, removed, resized, moved 0)
    FAIL  electrical   17 of 19 items passed (the base's 2 slew pins: 2.61 ns at _51122_/A1)
    PASS  slack        39 of 39 items passed (setup +0.0561 ns, hold +0.0873 ns)
    PASS  clocks       16 of 16 items passed

ECO B on ECO A's layout: the flag register and 32 gates anchored at result_data[29], 16 entering
nets buffered; after routing the patched registers read +1.142 ns setup and -0.053 ns hold, and
after the repair round (38 drive buffers, 9 hold delay cells) +1.026 ns and +0.063 ns. The
sign-off tool's frozen, slack, electrical and clocks checks on ECO B's layout (3 jobs)::

    PASS  frozen       7 of 7 items passed   (cells added 232, removed 1, resized 0, moved 0)
    FAIL  electrical   17 of 19 items passed (the base's 2 slew pins: 2.551 ns at _51122_/A1)
    PASS  slack        39 of 39 items passed (setup +0.0600 ns, hold +0.0871 ns)
    PASS  clocks       16 of 16 items passed

ECO B is 233 of 300 by the frozen figures, and run 12's flag-path miss (-2.572 ns) is gone. The
other checks of ECO A's and ECO B's sign-offs were not run.

7 What it decided
=================

- Without the global-route balance, the rounds on the extracted routes bring core_clk's spread
  from 0.512 ns to 0.194 ns, and the class buffer's read path meets setup (+0.0535 ns at
  sign-off against -0.0895 ns in run 14).
- With commit ebd4fa9's fix stage, the base's slack, electrical and clocks checks pass on run
  15's routed database.
- ECO B anchored at its register meets setup by 1.026 ns and hold at its patched registers on
  the new base, within 233 of 300 cells.
- The next step is release 1.1's clean-checkout run of a commit that holds both, with ECO A, ECO B
  and every check of the sign-off tool on all three levels.
