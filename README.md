# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 16](runs/img/run16-final.png)

The picture shows run 16, the release run of release 1.1, after routing: the four sample buffers
stand as facing pairs in the west, the class buffer and the five coefficient macros in the
centre-east, the lanes and dice_project between the columns, and the CORDIC, dice_post and
dice_out in the east strip. The dense horizontal bands are the wiring along the macro channels.
The unit map of the same layout (runs/img/run16-units.png, `make unit-map`) colours the cells by
unit.

## Targets and results

The table below compares the specification's targets with the measurements of run 16, the
release run of release 1.1: `make signoff SIGNOFF_ARGS="--record --release"` of commit 964aabb
from a clean checkout, with the sign-off runs of commit 160fd7e (record runs/run16-release.rst),
read by the sign-off tool unless the source says otherwise. The block is one flat level, so its timing is the flat timing.

| Target | Limit | Measured (run 16) | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, every mode and corner | 0 ns slack | +0.0535 ns (func, slow; u_cls.u_macro/B_DOUT[7] to u_fetch.coef_addr[7]) | sign-off |
| Hold, every mode and corner | 0 ns slack | +0.0873 ns (fast) | sign-off |
| Flow against sign-off, worst setup | agree | +0.054 ns in both | final stage, sign-off |
| Slew, capacitance, fanout | Liberty limits | clean; worst load 299.9 fF against 300 fF (u_fetch.coef_word[206]), worst slew at the slow corner 0.538 ns against 0.595 ns (a macro pin) | sign-off |
| Buffer at every switching port | every port | every port | sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 121.85 ps (u_regs.tbl_wstrb[3]), 0 of 3007 pins over | sign-off |
| Port-register clock skew | at most 0.5 ns | core_clk 0.079 ns, ctl_clk 0.056 ns (func, slow) | sign-off |
| Spread within each clock tree, slow corner, no derates | at most 0.30 ns | core_clk 0.201 ns, ctl_clk 0.147 ns | `scripts/check_clocks.tcl` |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.158 ns | `scripts/check_clocks.tcl` |
| Setup at the ECO A site (R + 8), slow corner | at least 2 ns | 2.211 ns | `scripts/check_eco_room.tcl` |
| Free area within 100 um of the patched blocks | at least 10,000 um2 | 105,491 um2 or more | `scripts/check_eco_room.tcl` |
| Clock-leaf slots for the ECO B flops | 8 on ctl_clk by dice_regs, 1 on core_clk by dice_post, 1 on each of the ten gated clocks of dice_out (specification, section 10) | 74, 55, and 8 to 10 on each gated clock | `scripts/check_leaf_slots.tcl` |
| Starting utilization | 48% | 48.72% | floorplan check |
| Die outline | 3,214,890 um2 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | sign-off goals |
| Cells | about 30,000 (estimate), at most 60,000 | 25,566 (buffers and ties aside); 36,864 placed without physical cells | sign-off size check |
| Global-route overflow | 0 | 0 | global routing |
| Static IR drop | at most 3% per rail | 0.182% (VDD), 0.193% (VSS) | sign-off |
| Power, workload at the typical corner | none | 35.1 mW | sign-off |
| DRC, routing rules, LVS | clean | clean (862 rules) | sign-off |
| Antennas | clean | clean | sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 401 to 402; every chain shifts clean | scan shift simulation |
| Line and branch coverage, mutants | as the sign-off tool's limits | 97.1% and 92.5%; 27 of 30 and 17 of 20 mutants caught | sign-off |
| ECO A, cells added, removed, resized or moved | at most 300 | 250 added (17 of them the repair round's drive buffers, named eco_a_), none removed, resized or moved; frozen ports, pins, outline, clock tree, placement and TopMetal1 pass | ECO A, sign-off frozen figures |
| ECO A, sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) and, with `--release`, SIGNOFF PASS (31 passed); setup +0.0536 ns, hold +0.0873 ns; rounded registers +0.422 ns setup, +0.405 ns hold | ECO A, sign-off and stage report |
| ECO B, cells added, removed, resized or moved | at most 300 | 230 added (the repair round's 37 drive buffers and 8 hold delay cells among them, named eco_b_), 1 removed, none resized or moved: 231 in all; ECO A's cells untouched; frozen ports, pins, outline, clock tree and TopMetal1 pass | ECO B, sign-off frozen figures |
| ECO B, sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) and, with `--release`, SIGNOFF PASS (31 passed); setup +0.0536 ns, hold +0.0870 ns; patched registers +0.993 ns setup, +0.087 ns hold | ECO B, sign-off and stage report |

## Status

Release 1.1 is commit 160fd7e. Its flow, RTL, constraint and ECO inputs are those of commit
964aabb, whose `make signoff SIGNOFF_ARGS="--record --release"` ran from a clean checkout with an
empty build folder (run 16, record runs/run16-release.rst): synthesis to GDS took 1 h 31 min and
ECO A and ECO B ended 2 h 18 min after the start, at 8 threads. The sign-off tool writes its
record only in a run of its own, so that command stopped at the sign-off step; commit 160fd7e
runs each level's sign-off first with `--record` and then with `--release`, and those runs on
run 16's databases read SIGNOFF PASS for dice, dice_eco_a and dice_eco_b, with 29, 30 and 30 checks passed with `--record` and 30, 31 and 31 with `--release`. Every own
check passed. Release 1.0 (commit d560013, run 07 and its ECOs) is
the release before it; its figures stand in runs/README.rst and the run 07 records. The figures
of the targets table come from run 16. The commits since then add release 1.2's spare cells,
ECO C and flow fixes, and no release run of them has passed yet.

Release 1.1's RTL carries the reset race of design review finding RS-1: a core reset at the grant
edge of a table write could write one of the host's bytes into another class (chip integration
notes, section 11). The RTL of HEAD mends it (specification, sections 5.3 and 6.3, commits
cdfb964 and 7605a7a): every register that drives a macro pin or that the other clock domain
reads resets from the synchronized reset alone, which the reset-path check (`make check-resets`)
and the gate-level reset race (`make reset-race`) show on the synthesized and final netlists.
The mend is in no signed-off release yet.

Release 1.2 (spare cells in the base, ECO A and ECO B on the new base, and ECO C as a change in
metal only on ECO B's layout, now with the reset mend) is not released: no level of HEAD is
signed off. Its whole runs so far, each a `make signoff SIGNOFF_ARGS="--record --release"` from a
clean checkout recorded in runs/, were trials:

- run 22 (commit 7b99f6a, before the mend): SIGNOFF FAIL on all four levels on the electrical
  check alone;
- run 24 (commit 7605a7a): ECO A's stage stopped on two numbered register names, and the clock
  check (core_clk spread 1.001 ns) and the ECO room (1.765 ns) missed;
- run 25 (commits 228768a and 272861f): the base passed every check of the sign-off tool but
  one, a macro output's load of 64.59 fF against 64 fF (setup +0.2808 ns, hold +0.0934 ns,
  crossings, clocks, equivalence, LVS, DRC, gate-level simulation, bench, coverage and mutants
  passed); every own check of the base passed but the clock check (insertion gap 0.296 ns
  against 0.20 ns) and the ECO room (1.601 ns against 2 ns); ECO A missed setup by 0.486 ns,
  and ECO B's stage stopped on two numbered state-machine flops.

Commit 6379e35 answers run 25's four misses (a buffer at each heavy macro output in the fix
stage, a last ctl_clk root round in the route stage, ECO register groups, the pairing of
numbered registers). Run 26 (record runs/run26-trial.rst) ran it from global routing on, with
run 25's earlier stages taken over: the base, ECO A and ECO B read SIGNOFF PASS with
`--record`, and the base and ECO A with `--release` too (base setup +0.1958 ns, hold
+0.0944 ns; ECO A +0.185 ns on its patched registers with 283 cells; ECO B +1.592 ns), and the
clock check passed (spreads 0.200 and 0.081 ns, gap 0.174 ns). ECO C's stage stopped on a
register name that its own synthesis gives to a buffer (commit d2cbbe5 pairs its numbered flops
anew). Run 26 is a trial and no release: its route stage read a stale spare pass of run 25's
fix stage, so its spare clusters are not those of a clean run and the spare check failed
(commit b24afe4 mends the passes). The ECO room of the base is open: the fix stage's four site
rounds held it at 1.6 ns in runs 25 and 26, and no change that raises it is known yet (run 25
record, section 3); ECO A meets setup without it. signoff/pending is empty. The next whole run
of HEAD, from a clean checkout, is release 1.2's candidate.

RTL freeze is declared at commit 1d4e7be. Six changes followed it (specification, section 1.4):
a copy of the subframe sequence for each lane, the CORDIC's iteration 0 in a stage of its own
(latency 21 cycles), carry-select forms of the CORDIC's second iterations and of the I and Q pair
sums, and the CORDIC's one-adder steps of commit 11d13ca, each proven equal to the RTL before it
(the last stage by stage over the range that the stages hold, with the whole CORDIC compared in
simulation), and the reset mend above, which changes no result bit and passes the bench. The outline is fixed at 2268.00 x 1417.50 um (die area 3,214,890 um2).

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
  netlist; both run in `make test` and in CI, and passed on run 25's final netlist
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks, in CI; the surviving mutants are listed in the specification, section 12.3
- the flow (flow/): the CORDIC's registers held in the east strip, an east-strip branch of
  core_clk made before the tree, the S capture clock gate cloned for each channel at the centre
  of its registers, registers far from their leaf on a leaf of their own, the clock-tree stage's
  delay-cell balance, the clock nets above the leaves on Metal4 and Metal5 with those layers'
  parasitics in every estimate, the trees evened again in rounds on the routed and extracted
  database, and the fix stage's last load, slew and ECO A site repairs
- release 1.1 (run 16): on the base, setup and hold in both modes at every corner, slew, load and
  fanout, port buffers, the clocks check (clock-pin slew 121.85 ps, port skew 0.079 ns), DRC,
  LVS, antennas, IR drop, power, crossings, equivalence, the RTL check, gate-level simulation, the
  bench, coverage and mutants, the record and the release bars pass; of the own checks, the scan
  shift simulation through all 8 chains, the four-state reset check, the floorplan (48.72%
  starting utilization), place and feed-point checks, the clock check (0.201 ns, 0.147 ns and
  0.158 ns) and the ECO room (2.211 ns) and clock-leaf slot checks pass
- ECO A and ECO B (eco/) on the release run's base: ECO A 250 of 300 cells, rounded registers
  +0.422 ns setup; ECO B anchored at its register, 231 of 300 cells, patched registers +0.993 ns
  setup and +0.087 ns hold; each SIGNOFF PASS with its own checks passing
- hand-off views of the base and ECO B written from run 16's databases (`make views`), and the
  chip integration notes (doc/integration.rst) from the same run
- spare cells in the base (specification, section 10.1): flow/spares.tcl plans clusters after
  global placement, after the scan chains, on the legal placement, after the clock tree, after
  the repair of global routing and, since commit ecb30ab, in the fix stage; they are held from
  placement on and reported by type and unit; scripts/check_spares.tcl measures count, reach,
  ties and hold, passes on the placed database in CI and fails on it with a cluster removed. In
  run 22, 157 clusters held 1,822 gates (23,876 um2 with their ties, 0.77 points of the core) and
  ECO A and ECO B used, sized or moved no spare
- ECO C (eco/c, specification, section 10.2): the RTL, model and bench patches and the vectors
  of tests/cases/eco_c; the bench passes on ECO C's RTL and fails on ECO B's (run 17 record,
  section 6); the metal-only stage (`make eco-c`), which in run 22 put the 31-gate mask and 4
  select buffers on spares and rerouted 85 nets with no cell added, removed, resized or moved;
  its sign-off there passed equivalence, the frozen check with the base layers, antenna,
  routing, LVS, DRC and slack, and failed only on ECO B's electrical items
- the chip integration notes' account of the spare cells: contents, names, map and the steps of
  a change in metal only (section 9)

Open:
- release 1.2 and the reset mend: no release holds them. Run 26 passed the sign-off of the base
  and ECO A with the fixes of commit 6379e35, on a build that had taken over run 25's earlier
  stages and a stale spare pass; a whole run of HEAD from a clean checkout has not been made
- the ECO room: setup at the ECO A site read 1.608 ns against 2 ns in run 26, 1.601 ns in run
  25 and 1.765 ns in run 24; the fix stage's site rounds do not converge on it. ECO A met setup
  there (+0.185 ns in run 26) only with its gates gathered at the registers
- the spare count, 1,822 gates in run 22, is above the plan's first estimate of about 500 (2% of
  the cells), for the reasons given in the specification, section 10.1
- the load margin: the fix stage's own routing raised loads on nets that it had not changed by up
  to 45 fF (run 22's database, coef_word[84] from 241.5 to 286.7 fF), and ECO B's routing raised
  coef_word[295] by 25 fF; the rounds on the new routes hold the base to five sixths of each
  limit, but what an ECO's routing adds is not bounded by anything in the flow
- the clock latencies' correlation across stages: the aim that a sink group's latency moves by
  at most 0.10 ns from the clock-tree stage to global routing and on to the routed wires is
  missed. In run 16 the latest core_clk sink moved up by 0.154 ns from the tree's estimate to the
  global routes and by 0.124 ns from the global routes to the routed wires, the earliest by
  +0.039 and -0.075 ns, and ctl_clk's latest sink by +0.236 and -0.092 ns. Likely causes, read
  from the reports and the DEF and not tried: the leaf
  nets route on every signal layer and are estimated with the averaged signal wire, and the 85
  root-level nets carry the tree builder's double-spacing rule (CTS_NDR_*), which no estimate
  reads. The balance on the routed and extracted database makes up for it (final spread
  0.201 ns against 0.30 ns); it is not worked on in release 1.1
- the sign-off tool's own notes on what its checks leave out (equivalence with scan held off,
  51 of 12,054 compare points of the RTL check on random cycles, DRC without the kit's extra
  rules and density, the SRAMs as black boxes): the chip integration notes, section 11
- the surviving mutants (4 of 30 and 2 of 20 at commit 7605a7a), listed in the specification,
  section 12.3; one of them is visible at the ports and no bench test reaches it

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the CORDIC equivalence check (`make cordic-equiv`), the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the reset-path check on the synthesized netlist (`make check-resets`) and its bad and good cases (`make check-resets-bad`), the gate-level reset race (`make reset-race`), the flow through placement, the place check, `signoff run --early` on the placed database, the floorplan check, the spare-cell check on the placed database (`make check-spares`) and its bad-input case (`make check-spares-bad`: the layout without the cluster that alone reaches most cells must fail) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make fix`, `make final` | one flow stage; each is redone only when the content of its inputs changes (`route` evens the clock trees in rounds on the routed and extracted database before its repair; `fix` mends the last load, slew and setup misses and the ECO A site on the routed database); the clock latency by sink group is written at the tree, global routing, routing and final stages (build/flow/reports/*.clock_groups.rpt) |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the reset-path check on the final netlist, the gate-level reset race, the floorplan, place, clock, ECO-room, leaf-slot, feed-point and spare-cell checks, and every check of the sign-off tool, for the base (`make signoff-base`), ECO A and ECO B (`make signoff-eco-a`, `make signoff-eco-b`, each with the spare check against its start layout) and ECO C (`make signoff-eco-c`: scan shift, four-state, reset-path and feed-point checks, every check of the sign-off tool, and no cell changed); `make signoff` builds the base and ECO A, then runs the base's and ECO A's sign-offs beside ECO B's stage, after which ECO B's sign-off runs beside ECO C's stage and sign-off; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, and with `SIGNOFF_ARGS="--record --release"` (the release run) each level's sign-off runs first with `--record`, then with `--release`, since the sign-off tool writes the record only in a run of its own |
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
