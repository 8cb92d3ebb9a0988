==============================================================================
Run 33: the fix stage of commit f8b462e on run 30's routes, with sign-off
==============================================================================

1 Setup
=======

Run 33 is ``make signoff SIGNOFF_ARGS="--record" NUM_CORES=8`` in a fresh clone of commit
f8b462e, started at 18:40 UTC, with run 30's build folder (commit ffc47fb) copied in beside it.
The inputs of synthesis, floorplan, placement, clock tree and routing are the same files with
the same content in both commits, so the make redid none of those stages ("fix inputs changed"
was its first line) and the route stage's database is run 30's, which a clean run of commit
f8b462e would make again at 8 threads (runs 29 and 30 read alike). The fix stage, the final
stage, the ECOs and the sign-offs ran at commit f8b462e. ``--release`` was left out, so that the
sign-offs would end sooner. The fix stage ended at 19:29 and the final stage at 19:32. Commits
df0f398, which moves the pins of a split tie net to another tie, and cd12877, which keeps the fill
in the split rounds, came after the fix stage had run; run 33 includes neither.

Run 33's final layout:

.. image:: img/run33-final.png

2 The fix stage
===============

::

    Site round 1: ECO A site setup slack, routed: 2.105 ns
    Crossing round 1: ctl_clk to core_clk setup slack, routed: 0.067 ns
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    Crossing round 1: estimate for changed nets 0.499 ns
    Crossing round 2: ctl_clk to core_clk setup slack, routed: 0.404 ns
    Split round 1: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    Split round 2: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    Split round 3: nets that the extraction reads in pieces: 1 (spare_48_low_3)
    Nets that the extraction reads in pieces: 1 (spare_48_low_3)
    [WARNING FLW-1136] Split nets left after the split rounds: spare_48_low_3

One crossing round took the worst ctl_clk to core_clk path from 0.067 to 0.404 ns (u_regs.
tbl_word[1] to u_fetch.tbl_rdata[13] on the final layout). Each split round routed
spare_48_low_3 again, and the router laid a wire that the extraction again read in two pieces,
so routing again alone does not mend this net: commit df0f398 moves the pins of the part apart
from the tie cell to another tie of the cluster from the second round on (run 30's record,
section 5, where one such round left no split net).

3 The final layout
==================

The flow's final report::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        0.068      0.000      0.258      0.000
    fast        3.106      0.000      0.049      0.000

The worst setup path is now u_cls.u_macro/B_DOUT[3] to u_fetch.coef_addr[3] (+0.068 ns, a read
path of the class macro inside core_clk), and the worst crossing path reads +0.404 ns.
scripts/spef_split_nets.py on the final extraction still names spare_48_low_3 (7 pins in 2
parts).

4 Sign-off
==========

The make's own sign-offs start after ECO A's stage; they had not ended when this record was
written, so their verdicts are not given here. The base's sign-off was therefore also run alone
(``signoff run signoff/dice.toml -j 4``, without ``--record``) in a scratch clone of commit
f8b462e with a copy of run 33's final results, from 20:00 UTC. Its parasitics check failed on
the split net, as expected from section 2::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 37296 loaded nets have no or partial parasitics (unrouted or
        open?): spare_48_low_3

and its DRC check failed on two rules::

    FAIL  drc          3 of 5 items passed
        fail rule/NW.b: 3472 of '5.1.NW.b : Min. NWell space or notch (same net) ...'
        fail rule/pSD.b: 111 of 'Min. pSD space or notch ...'

because run 33's fix-stage database holds no fill: each split round called remove_fillers, and
the fill placement that follows its routing placed no filler in rounds 1 and 3
(``DPL-0001 Placed 0 filler instances``), with no legalization between them; commit cd12877
leaves the fill in place in those rounds, which move no cell. Slack (39 of 39), electrical (19
of 19), LVS (12 of 12), routing, antenna, corners, crossings, equivalence, grid, placement,
structure, bench, clocks, constrained, exceptions, sdc, power, coverage, macros and gatesim
passed. Mutants had not ended when this record was written.

5 ECO A
=======

ECO A's stage added its patch and repair as in run 29 (patched endpoints +0.677 ns setup and
+0.412 ns hold after its repair). The worst crossing path on its repaired and extracted layout
(a scratch OpenROAD session, slow corner, 1.12 times capacitance, constraints/func.sdc) reads
+0.344 ns (u_regs.tbl_word[1] to u_fetch.tbl_rdata[15]), 0.060 ns below the base's, against the
0.18 ns that ECO A's routing took from these paths in run 29; the worst path inside core_clk
reads +0.063 ns (u_cls.u_macro/B_DOUT[3] to u_fetch.coef_addr[3]). The stage's split rounds then
routed spare_48_low_3 again, which the ECO stages do without moving ties. ECO B, ECO C and the
ECO sign-offs had not ended when this record was written.
