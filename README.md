# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 27](runs/img/run27-final.png)

The picture shows run 27, the release run of release 1.2, after routing: the four sample buffers
stand as facing pairs in the west, the class buffer and the five coefficient macros in the
centre-east, the lanes and dice_project between the columns, and the CORDIC, dice_post and
dice_out in the east strip. The dense horizontal bands are the wiring along the macro channels.
The unit map of the same layout (runs/img/run27-units.png, `make unit-map`) colours the cells by
unit.

## Targets and results

The table below compares the specification's targets with the measurements of run 27, the
release run of release 1.2: `make signoff SIGNOFF_ARGS="--record --release"` of commit 022b6bd
from a clean checkout with an empty build folder (record runs/run27-clean-run.rst), read by the
sign-off tool unless the source says otherwise. The block is one flat level, so its timing is
the flat timing.

| Target | Limit | Measured (run 27) | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, every mode and corner | 0 ns slack | +0.1958 ns (func, slow; u_regs.cfg_clip_level[7] to u_fetch.info_tail[0][0]) | sign-off |
| Hold, every mode and corner | 0 ns slack | +0.0944 ns (fast) | sign-off |
| Flow against sign-off, worst setup | agree | +0.196 ns in both | final stage, sign-off |
| Slew, capacitance, fanout | Liberty limits | clean; heaviest macro output load 42.01 fF against 64 fF (u_cls.u_macro/B_DOUT[2]), worst slew at the slow corner 0.5442 ns against 0.5952 ns (u_smp0.u_macro/B_ADDR[0]) | sign-off |
| Buffer at every switching port | every port | every port | sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 41.36 ps (u_fetch.coef_word[273]), 0 of 3006 pins over | sign-off |
| Port-register clock skew | at most 0.5 ns | core_clk 0.084 ns, ctl_clk 0.050 ns (func, slow) | sign-off |
| Spread within each clock tree, slow corner, no derates | at most 0.30 ns | core_clk 0.200 ns, ctl_clk 0.081 ns | `scripts/check_clocks.tcl` |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.174 ns | `scripts/check_clocks.tcl` |
| Setup at the ECO A site (R + 8), slow corner | at least 2 ns | **missed**: 1.608 ns (u_project.cordic_q[17]) | `scripts/check_eco_room.tcl` |
| Free area within 100 um of the patched blocks | at least 10,000 um2 | 135,943 um2 or more | `scripts/check_eco_room.tcl` |
| Clock-leaf slots for the ECO B flops | 8 on ctl_clk by dice_regs, 1 on core_clk by dice_post, 1 on each of the ten gated clocks of dice_out (specification, section 10) | 121, 73, and 10 to 55 on each gated clock | `scripts/check_leaf_slots.tcl` |
| Starting utilization | 48% | 48.77% | floorplan check |
| Die outline | 3,214,890 um2 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | sign-off goals |
| Cells | about 30,000 (estimate), at most 60,000 | 25,858 (buffers and ties aside); 40,599 placed without physical cells | sign-off size check |
| Global-route overflow | 0 | 0 | global routing |
| Static IR drop | at most 3% per rail | 0.184% (VDD), 0.137% (VSS) | sign-off |
| Power, workload at the typical corner | none | 36.24 mW | sign-off |
| DRC, routing rules, LVS | clean | clean (862 rules) | sign-off |
| Antennas | clean | clean | sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 205, then 399 to 401; every chain shifts clean | scan shift simulation |
| Line and branch coverage, mutants | as the sign-off tool's limits | 97.19% and 92.75%; 26 of 30 and 18 of 20 mutants caught | sign-off |
| ECO A, cells added, removed, resized or moved | at most 300 | 283 added, none removed, resized or moved; frozen ports, pins, outline, clock tree, placement and TopMetal1 pass | ECO A, sign-off frozen figures |
| ECO A, sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) and, with `--release`, SIGNOFF PASS (31 passed); setup +0.1142 ns, hold +0.1025 ns; rounded registers +0.185 ns setup, +0.430 ns hold | ECO A, sign-off and stage report |
| ECO B, cells added, removed, resized or moved | at most 300 | 211 added, 1 removed, none resized or moved: 212 in all; frozen ports, pins, outline, clock tree and TopMetal1 pass | ECO B, sign-off frozen figures |
| ECO B, sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) and, with `--release`, SIGNOFF PASS (31 passed); setup +0.0990 ns, hold +0.1024 ns; patched registers +1.592 ns setup, +0.150 ns hold | ECO B, sign-off and stage report |
| ECO C, cells added, removed, resized or moved | none (metal only) | none; 31 patch gates and 4 select buffers on spares, 88 nets rerouted; frozen ports, pins, outline, clock tree, placement, base layers and TopMetal1 pass | ECO C, sign-off frozen figures and stage report |
| ECO C, sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) and, with `--release`, SIGNOFF PASS (31 passed); setup +0.0997 ns, hold +0.1023 ns; masked registers +4.624 ns setup, +0.270 ns hold | ECO C, sign-off and stage report |

## Status

**The block is not signed off.** Release 1.2 (commit 022b6bd, run 27, record
runs/run27-clean-run.rst) is the release, and its databases are the ones handed off. The
sign-off tool reads SIGNOFF PASS for its base (dice), ECO A (dice_eco_a), ECO B (dice_eco_b)
and ECO C (dice_eco_c), with `--record` and with `--release`, and every own check passes but the
setup room at the ECO A site, 1.608 ns against the specification's 2 ns (section 10). The
targets table, runs/signoff.csv, the chip integration notes and the hand-off views (`make views`
in a clean checkout of commit 022b6bd) are release 1.2's.

The flow at HEAD meets the ECO room, but none of its whole runs is signed off. Run 34 (record
runs/run34-release.rst) is `make signoff SIGNOFF_ARGS="--record --release"` of commit 2013eb1
from a clean checkout with an empty build folder, at 8 threads, where synthesis to GDS took
2 h 45 min. The sign-off tool reads SIGNOFF PASS for its base and ECO A with `--record` (29 and
30 checks passed) and with `--release` (30 and 31), and for ECO B with `--record` (30), with
setup +0.0682, +0.0633 and +0.0633 ns and hold +0.0493, +0.0474 and +0.0519 ns. ECO B's
`--release` pass and ECO C's sign-off had not ended at this commit. Every own check of the base passes,
the ECO room among them (2.105 ns), but one: the spare check fails on the base, ECO A and ECO B,
because the fix stage's tie move put 9 inputs on the tie net spare_48_low_2 against the spare
plan's 8. Commit 4687b1e mends that, and no whole run of it has been made. The misses of run 34
stand in signoff/pending with their figures and causes.

The fix stage routes again any net that its own extraction reads in pieces, and from the second
round on moves the pins of a split spare tie net that lie apart from its tie cell to the nearest
other tie of the same cluster (flow/split_nets.tcl). ECO A, ECO B and ECO C do the same on their
own extractions, and the fix and ECO stages stop when their layout holds no filler cell
(flow/fill_check.tcl). The fix stage also sizes the paths from ctl_clk to core_clk until they
have 0.30 ns of slack at the constraints' uncertainty, which leaves room for the ECOs' routing
(specification, section 6.2), and holds the ECO A site's setup room, which is also a constraint
from global placement to detailed routing (flow/site_room.tcl).

Every register that drives a macro pin or that the other clock domain reads resets from the
synchronized reset alone (specification, sections 5.3 and 6.3, design review finding RS-1). The
reset-path check and the gate-level reset race run on every level's final netlist. The base
holds spare cells (specification, section 10.1), and ECO C is made in metal only on ECO B's
layout (section 10.2).

RTL freeze is declared at commit 1d4e7be. Six changes followed it (specification, section 1.4):
a copy of the subframe sequence for each lane, the CORDIC's iteration 0 in a stage of its own
(latency 21 cycles), carry-select forms of the CORDIC's second iterations and of the I and Q pair
sums, and the CORDIC's one-adder steps of commit 11d13ca, each proven equal to the RTL before it
(the last stage by stage over the range that the stages hold, with the whole CORDIC compared in
simulation), and the reset mend above, which changes no result bit and passes the bench. The
outline is fixed at 2268.00 x 1417.50 um (die area 3,214,890 um2).

Release 1.1 (commit 160fd7e, run 16 and its ECOs) and release 1.0 (commit d560013, run 07) came
before release 1.2. Their figures stand in runs/README.rst and in their run records. Release 1.1's RTL
carries the reset race of finding RS-1, so a chip built from it reloads the coefficient table
after a core reset during table writes. A release is rebuilt by `make signoff
SIGNOFF_ARGS="--record --release"` in a clean checkout of its commit, and its views by `make
views` there. The ECO patches and ECO C's hookup in eco/ name registers of the RTL, not cells of
one layout, so no ECO or metal-change script is tied to an earlier layout.

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers; the CORDIC's
  two-iteration steps with one adder between registers, proven stage by stage against release
  1.0 and compared on 2,000,400 words (`make cordic-equiv`, in CI); design review CR-1 to CR-8
- the reset mend (specification, section 6.3) and its checks: the reset-path check, which fails
  when an asynchronously cleared register reaches a macro pin's register or a register that the
  other domain reads (tests/cases/resets holds its bad and good cases), and the gate-level reset
  race of design review finding RS-1, which writes nothing into another class on the mended
  netlists; both run in `make test` and in CI on the synthesized netlist, and in every level's
  sign-off target on its final netlist
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks, in CI; the surviving mutants are listed in the specification, section 12.3
- the flow (flow/): the CORDIC's registers held in the east strip, an east-strip branch of
  core_clk made before the tree, the S capture clock gate cloned for each channel at the centre
  of its registers, registers far from their leaf on a leaf of their own, the clock-tree stage's
  delay-cell balance, the clock nets above the leaves on Metal4 and Metal5 with those layers'
  parasitics in every estimate, the trees evened again in rounds on the routed and extracted
  database, the ECO A site's room held from global placement on, and the fix stage's load,
  slew, ECO A site, crossing-path and split-net rounds
- the fix and ECO stages' split-net rounds and fill check, with their cases in `make test`
  (`make split-nets-cases`, `make split-retie-case`), each seen to fail on a bad input
- release 1.2 (run 27), apart from the ECO room: on the base, setup and hold in both modes at
  every corner, slew, load and fanout, port buffers, the clocks check, DRC, LVS, antennas, IR
  drop, power, crossings, equivalence, the RTL check, gate-level simulation, the bench, coverage
  and mutants, the record and the release bars pass; of the own checks, the scan shift
  simulation through all 8 chains, the four-state reset check, the reset-path check and the
  reset race, the floorplan (48.77% starting utilization), place and feed-point checks, the
  clock check (0.200 ns, 0.081 ns and 0.174 ns), the clock-leaf slot and spare checks pass
- ECO A, ECO B and ECO C (eco/) on release 1.2's base: ECO A 283 of 300 cells, rounded
  registers +0.185 ns setup; ECO B 212 of 300 cells, patched registers +1.592 ns setup and
  +0.150 ns hold; ECO C in metal only, 31 patch gates and 4 buffers on spares, masked registers
  +4.624 ns setup and +0.270 ns hold; each SIGNOFF PASS with `--record` and `--release` and its
  own checks passing
- the chip integration notes (doc/integration.rst) and the hand-off views of the base, the ECO
  revision and the ECO C revision (`make views`), both of release 1.2 (run 27)
- spare cells in the base (specification, section 10.1): flow/spares.tcl plans clusters after
  global placement, after the scan chains, on the legal placement, after the clock tree, after
  the repair of global routing and in the fix stage; they are held from placement on and
  reported by type and unit; scripts/check_spares.tcl measures count, reach, ties and hold,
  passes on the placed database in CI and fails on it with a cluster removed. In run 27, 174
  clusters held 2,008 gates, 241 diodes and 12 flops, and in run 34, 176 clusters held 2,052
  gates, 249 diodes and 12 flops

Open:
- a whole run of HEAD with SIGNOFF PASS on the base, ECO A, ECO B and ECO C and every own check
  passing, and runs/signoff.csv recorded from it: not made. Run 34 misses only the spare check among the levels whose checks ended, and
commit 4687b1e mends that; the rows stand in signoff/pending
- the ECO room of release 1.2: 1.608 ns against 2 ns at the ECO A site (run 27). The flow at
  HEAD holds it (2.105 ns in run 34)
- the split net's cause: the extraction read the wire of the spare tie net spare_48_low_3 in
  two pieces where its two branches meet end to end over a diode's pin, while the routing check
  found no open and LVS passed. Why the extractor reads that wire so is not located. The fix
  stage's tie move gives the net other wires, and run 34's sign-off read every net whole, but
  there the move overloaded another tie net (commit 4687b1e mends that, not yet in a whole run).
  The ECO stages' tie move has run only on the six-cell case, since no ECO's routing in run 34
  left a net in pieces
- the spare count, 2,052 gates in run 34 (2,008 in release 1.2), is above the plan's first estimate of about 500 (2%
  of the cells), for the reasons given in the specification, section 10.1
- the load margin: the fix stage's own routing raised loads on nets that it had not changed by up
  to 45 fF (run 22's database, coef_word[84] from 241.5 to 286.7 fF), and ECO B's routing raised
  coef_word[295] by 25 fF (run 27). The rounds on the new routes hold the base to five sixths of
  each limit, but what an ECO's routing adds is not bounded by anything in the flow
- the clock latencies' correlation across stages: the aim that a sink group's latency moves by
  at most 0.10 ns from the clock-tree stage to global routing and on to the routed wires is
  missed. In run 34 the latest core_clk sink moved up by 0.350 ns from the tree's estimate to the
  global routes and by 0.102 ns from the global routes to the routed wires, the earliest by
  +0.038 and -0.033 ns, and ctl_clk's latest sink by +0.091 and -0.051 ns
  (build/flow/reports/*.clock_groups.rpt). Likely causes, read from the reports and the DEF of
  earlier runs and not tried: the leaf nets route on every signal layer and are estimated with
  the averaged signal wire, and the root-level nets carry the tree builder's double-spacing rule
  (CTS_NDR_*), which no estimate reads. The balance on the routed and extracted database makes
  up for it (final spread 0.189 ns against 0.30 ns, run 34)
- the reset race's failure has been seen on the synthesized netlist before the mend, not on a
  final netlist before it, since no such netlist is kept
- the sign-off tool's own notes on what its checks leave out (equivalence with scan held off,
  DRC without the kit's extra rules and density, the SRAMs as black boxes): the chip integration
  notes, section 11
- the surviving mutants (4 of 30 and 2 of 20 at commit 7605a7a), listed in the specification,
  section 12.3; one of them is visible at the ports and no bench test reaches it

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the CORDIC equivalence check (`make cordic-equiv`), the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the reset-path check on the synthesized netlist (`make check-resets`) and its bad and good cases (`make check-resets-bad`), the gate-level reset race (`make reset-race`), the flow through placement, the place check, `signoff run --early` on the placed database, the floorplan check, the spare-cell check on the placed database (`make check-spares`) and its bad-input case (`make check-spares-bad`: the layout without the cluster that alone reaches most cells must fail), the fix and ECO stages' split-net reader on its test cases (`make split-nets-cases`), and their tie move and fill check on a six-cell layout (`make split-retie-case`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make fix`, `make final` | one flow stage; each is redone only when the content of its inputs changes (`route` evens the clock trees in rounds on the routed and extracted database before its repair; `fix` mends the last load, slew and setup misses and the ECO A site on the routed database); the clock latency by sink group is written at the tree, global routing, routing and final stages (build/flow/reports/*.clock_groups.rpt) |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the reset-path check and the gate-level reset race on the final netlist, the floorplan, place, clock, ECO-room, leaf-slot, feed-point and spare-cell checks, and every check of the sign-off tool, for the base (`make signoff-base`), ECO A and ECO B (`make signoff-eco-a`, `make signoff-eco-b`, each with the reset race on its final netlist and the spare check against its start layout) and ECO C (`make signoff-eco-c`: scan shift, four-state, reset-path, reset race and feed-point checks, every check of the sign-off tool, and no cell changed); `make signoff` builds the base and ECO A, then runs the base's and ECO A's sign-offs beside ECO B's stage, after which ECO B's sign-off runs beside ECO C's stage and sign-off; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, and with `SIGNOFF_ARGS="--record --release"` (the release run) each level's sign-off runs first with `--record`, then with `--release`, since the sign-off tool writes the record only in a run of its own |
| `make eco-a`, `make eco-b` | the ECO stages on the routed base (eco/) |
| `make eco-c` | ECO C in metal only on ECO B's layout: the patch mapped onto the spare gate types, placed on free spares, its select buffered by spare buffers, the changed nets routed again; reports in build/eco_c/reports (eco.rpt, metal_nets.rpt, masked_slow.log and masked_fast.log) |
| `make check-spares-final` | the spare-cell check (count by type, reach, ties, hold) on the final layout |
| `make report-spares-added` | after `make check-spares-final`: the cells added after the spare pass on the global routes, each with its distance to the nearest cluster, in build/flow/reports/spares_added.rpt |
| `make check-eco-room` | setup slack at the ECO A site and free area near the patched blocks, on the final layout |
| `make check-leaf-slots` | free clock-leaf slots for the ECO B flops, on the final layout |
| `make unit-map` | the final layout's cells coloured by unit, in build/flow/reports/units.png |
| `make views` | the hand-off views of the base, ECO B and ECO C in build/views: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without physical cells, SPEF at each corner and SDC for each mode |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review and chip integration notes |
| eco/ | ECO A, ECO B and ECO C patches, ECO C's hookup, and the script that applies them |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the four-state check bench and the gate-level reset race bench |
| model/ | reference model, vector generator and its checks |
| tests/cases/ | generated test vectors |
| constraints/ | SDC for the func and shift modes |
| flow/ | flow settings and Tcl hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | runs table and run records |
