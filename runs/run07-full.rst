=======================================================================
Run 07: the fix stage on run 06's routed layout (load, setup, ECO room)
=======================================================================

1 Setup
=======

Run 06's routed database (stages up to route: RTL of commit 55a0f7e, flow of commit 52c2b2b,
whose content hashes still matched), then the new fix stage (flow/route_fix.tcl, commit 7e38a8c)
and the final stage, 8 threads, then the sign-off tool and the project's own checks
(``make signoff-base`` with ``--record``, its commands run in a shell script so that no second
make read the stage hashes while the ECO A stage ran).

The fix stage works on the filled, routed database with every other cell locked, on extracted
parasitics at sign-off's capacitance (flow/extract.tcl in a process of its own), and routes
again only the nets whose pins, masters or places changed:

- A driver over its pin's load limit takes the next size of its cell. The repair after routing
  judges load on the Steiner estimate of each net, under which the coefficient capture
  registers' detoured routes round the macro columns stay within the limit; three fixes of the
  net itself had missed (runs 05 and 06).
- On each path that misses setup, a buffer that drives a single input pin within 40 um is taken
  out.
- The ECO A site flops (u_project.cordic_i and cordic_q) take 2 ns more setup uncertainty while
  a buf_4 goes at the driver of each net slower than 0.4 ns on their paths, and cells are sized
  and pins swapped. The resizer's own buffering was tried first and stopped on the routed
  layout (RSZ-0074: no complete global route for the nets that it would split).

2 Results
=========

The stage's log (build/flow/reports/fix.log)::

    Routed, before the fix
    slow       -0.027     -0.027      0.271      0.000
    fast        3.299      0.000      0.074      0.000
    Load: u_fetch.coef_word[219]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    Load: u_fetch.coef_word[223]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    Load: u_fetch.coef_word[256]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    Buffers taken out of failing paths: 2 (place10388 place9912)
    ECO A site setup slack before: 1.199 ns
    Site buffer fix_site_0 on u_project.sum_i[29] (1 loads)
    Site buffer fix_site_1 on net10181 (1 loads)
    Site buffer fix_site_2 on net10230 (1 loads)
    Site buffer fix_site_3 on u_project.sum_i[26] (1 loads)
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    Cells new or resized: 9
    Routing 35 changed nets again
    Routed, after the fix
    slow        0.064      0.000      0.271      0.000
    fast        3.299      0.000      0.074      0.000
    ECO A site setup slack, routed: 2.042 ns
    Load violations left: 0

The two buffers taken out sat on the one failing CORDIC path (stage[0][99] to stage[1][57]): a
buf_1 of 0.174 ns driving 3 fF and a buf_2 of 0.151 ns driving 6 fF. The site's worst path had
ended in an xnor2_1 driving 80 fF of wire to u_project.cordic_i[16] at 1.04 ns slew (0.92 ns of
delay and 0.57 ns of setup time); a buffer at the gate takes that wire.

Sign-off against run 06 is given below (sign-off tool, both modes, every corner, unless the row
names an own check). Setup, hold, load and the clock items were read in the first sign-off run
(commit a33117e's inputs), whose verdict was SIGNOFF FAIL on two stale pending rows alone:
"nothing fails under the pending row dice*:slack:setup/func/slow_1p08V_125C" and the same for
capacitance. The rows had been taken out of signoff/pending while the run was going, after it had
read them. The run was then made again with the list as committed (section 5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup, func, slow
     - -0.027 ns, 1 endpoint
     - +0.064 ns
   * - Hold, fast
     - +0.078 ns
     - +0.078 ns (u_ingest.cls_wr_data[5] to u_cls.u_macro/A_DIN[5])
   * - Capacitance pins over (slow)
     - 3, worst 356.5 fF
     - 0, worst 293.3 fF at u_fetch.coef_word[70]
   * - Clock-pin slew at typical
     - 135.6 ps
     - 135.6 ps
   * - Port skew, core_clk, slow
     - 0.228 ns
     - 0.227 ns
   * - Setup at the ECO A site (own check)
     - 1.199 ns
     - 2.042 ns, met
   * - Free area within 100 um of each patched block (own check)
     - 103,488 um2 or more
     - 103,488 um2 or more
   * - Tree spread, core_clk / ctl_clk (own check, section 3)
     - 0.611 / 0.579 ns, read the old way
     - 0.551 / 0.035 ns
   * - Insertion gap (own check, section 3)
     - 0.141 ns, read the old way
     - 0.377 ns
   * - Standard-cell area
     - 526,910 um2
     - 526,960 um2
   * - Antennas, DRC, routing rules, LVS
     - clean
     - clean
   * - IR drop, VDD and VSS
     - 0.146%, 0.120%
     - 0.146%, 0.120%
   * - Power, workload at typical
     - 34.5 mW
     - 34.5 mW

Equivalence, the RTL check, gate-level simulation, crossings, the bench, coverage, mutants,
DRC, LVS, IR drop and the goals pass. The own checks: scan shift through all 8 chains (195,
then 398 to 408 flops), four-state reset check, floorplan check, place check, feed points and
the ECO room check pass; the clock check fails (section 3). The clock-leaf slot check was
written after this sign-off and passes on the same database (section 4).

3 Clock check corrected
=======================

scripts/check_clocks.tcl had read the spread of each tree from report_clock_latency, whose min
column comes from the early analysis and whose max column holds ctl_clk's 0.5 ns late source
latency (the divider's lag outside the block). It now takes each register and macro clock pin's
late network latency, its arrival less the arrival at the port's input buffer, as its header
defines the bound. On this run::

    CLOCK_CHECK core_clk 2834 sinks, network latency 2.513 (u_fetch.coef_word[139]$_DFF_P_/CLK)
      to 3.064 ns (u_fetch.sample_word[53]$_DFF_P_/CLK), skew 0.551 ns
    CLOCK_CHECK ctl_clk  195 sinks, network latency 2.393 (u_regs.tbl_wdata[21]$_SDFFE_PN0P_/CLK)
      to 2.428 ns (u_regs.s_axil_rdata[31]$_DFFE_PN0P_/CLK), skew 0.035 ns
    CLOCK_CHECK insertion gap between the trees 0.377 ns

Read the old way the same tree gave 0.611, 0.579 and 0.141 ns. ctl_clk's spread is met;
core_clk's spread and the gap are open. The gap is not closed by delaying ctl_clk's tree: the
worst ctl_clk to core_clk setup path has 0.182 ns of slack (u_fetch.tbl_rdata[1]), less than the
0.18 to 0.38 ns that such a delay would take from it.

4 What stays open
=================

core_clk's spread (0.551 ns against 0.30 ns) and the insertion gap (0.377 ns against 0.20 ns)
stay open, with the clock tree of run 06.

The leaf load near dice_regs and dice_out is unchanged from run 06 (7 sinks on 6 of 32 leaves
near dice_regs and 74 of 101 near dice_out, none at 8). The specification's clock-leaf
provision was restated after ECO B had been placed on this run, from what ECO B needs: 8 free
ctl_clk slots by dice_regs, one core_clk slot by dice_post and one slot on each of the ten gated
clocks of dice_out. scripts/check_leaf_slots.tcl, run on this run's final database, passes::

    LEAF_SLOTS port:ctl_clk                              u_regs   32 leaves,  58 free slots, 8 wanted: ok
    LEAF_SLOTS port:core_clk                             u_post   27 leaves,  70 free slots, 1 wanted: ok
    LEAF_SLOTS inst:u_out.g_entry[0].u_gate.u_cell/GCLK  u_out     8 leaves,  10 free slots, 1 wanted: ok
    LEAF_SLOTS inst:u_out.u_skid_gate.u_cell/GCLK        u_out     8 leaves,   8 free slots, 1 wanted: ok
    LEAF_SLOTS PASS

The other seven FIFO-entry clocks and the output clock have 8 to 10 free slots each.

5 Sign-off with the committed list
==================================

The sign-off tool was run again on the same layout with signoff/pending as committed at
a33117e (the two own rows only), without ``--record``::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off tool passes for level dice in both modes at the three corners. A
third run with ``--release`` (the release bars, under which nothing may be open) read the same::

    SIGNOFF PASS dice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is still not signed off in full, since the project's clock check fails (section 3).

6 Views
=======

``make views-base`` (with VIEWS_BASE_RESULTS naming the flow's results by their full path, so
that it read no stage hash while the ECO stages ran) wrote every view of the base in 146 s of
sessions: GDS, abstract LEF, Liberty at the slow, typical and fast corners (each in a session
of its own, from constraints without set_driving_cell), the netlists with and without physical
cells, SPEF at each corner and SDC for each mode. Both SDC files stand alone (check-views-sdc).
