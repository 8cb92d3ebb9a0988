# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 12](runs/img/run12-final.png)

The picture shows run 12 after routing: the four sample buffers stand as facing pairs in the west,
the class buffer and the five coefficient macros in the centre-east, the lanes and dice_project
between the columns, and the CORDIC, dice_post and dice_out in the east strip. The dense
horizontal bands are the wiring along the macro channels. The unit map of the same layout
(runs/img/run12-units.png, `make unit-map`) colours the cells by unit.

## Targets and results

The table below compares the specification's targets with the measurements of run 12, the run
of commit b38bb74 (release 1.1's RTL and flow) from a clean checkout with `make signoff`, read by
the sign-off tool unless the source says otherwise. The block is one flat level, so its timing is
the flat timing. Run 12 is not signed off: the sign-off tool fails its clock checks on the S
capture tree, the project's clock check fails core_clk's spread, and ECO B misses setup on its
flag path. Release 1.0 (commit d560013, run 07 and its ECOs, all three levels SIGNOFF PASS with
the clock check open) stays the released design; its figures stand in runs/README.rst and the
run 07 records.

| Target | Limit | Measured (run 12) | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, every mode and corner | 0 ns slack | +0.054 ns (func, slow) | sign-off |
| Hold, every mode and corner | 0 ns slack | +0.092 ns (fast) | sign-off |
| Flow against sign-off, worst setup | agree | +0.054 ns in both | final stage, sign-off |
| Slew, capacitance, fanout | Liberty limits | clean; worst load 46.88 fF against 64 fF (a macro pin) | sign-off |
| Buffer at every switching port | every port | every port | sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 212.53 ps on 12 of 3007 pins, all on the S capture tree (missed) | sign-off |
| Port-register clock skew | at most 0.5 ns | 0.584 ns on u_fetch.sample_word[96] (missed); ctl_clk 0.056 ns | sign-off |
| Spread within each clock tree, slow corner, no derates | at most 0.30 ns | core_clk 0.989 ns (missed), ctl_clk 0.155 ns; 0.207 and 0.050 ns at the clock-tree stage | `scripts/check_clocks.tcl` of commit f23b2cc |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.076 ns; 0.136 ns at the clock-tree stage | `scripts/check_clocks.tcl` of commit f23b2cc |
| Setup at the ECO A site (R + 8), slow corner | at least 2 ns | 2.089 ns | `scripts/check_eco_room.tcl` |
| Free area within 100 um of the patched blocks | at least 10,000 um2 | 105,090 um2 or more | `scripts/check_eco_room.tcl` |
| Clock-leaf slots for the ECO B flops | 8 on ctl_clk by dice_regs, 1 on core_clk by dice_post, 1 on each of the ten gated clocks of dice_out (specification, section 10) | 57, 55, and 8 to 10 on each gated clock | `scripts/check_leaf_slots.tcl` |
| Starting utilization | 48% | 48.72% | floorplan check |
| Die outline | 3,214,890 um2 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | sign-off goals |
| Cells | about 30,000 (estimate), at most 60,000 | 25,819 | sign-off structure check |
| Global-route overflow | 0 | 0 | global routing |
| Static IR drop | at most 3% per rail | 0.240% (VDD), 0.192% (VSS) | sign-off |
| Power, workload at the typical corner | none | 36.0 mW | sign-off |
| DRC, routing rules, LVS | clean | clean | sign-off |
| Antennas | clean | clean | sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 401 to 402; every chain shifts clean | scan shift simulation |
| Line and branch coverage, mutants | as the sign-off tool's limits | 97.1% and 92.5%; 27 of 30 and 17 of 20 mutants caught | sign-off |
| ECO A, cells added, removed, resized or moved | at most 300 | 251 added (18 of them the repair round's drive buffers, named eco_a_), none removed, resized or moved; frozen ports, pins, outline, clock tree, placement and TopMetal1 pass | ECO A on run 12, sign-off frozen figures |
| ECO A, sign-off | SIGNOFF PASS | SIGNOFF FAIL on the base's clock failures alone (29 passed); setup +0.054 ns, hold +0.092 ns; rounded registers +0.519 ns setup, +0.403 ns hold | ECO A on run 12, sign-off and stage report |
| ECO B, cells added, removed, resized or moved | at most 300 | 232 added (81 drive buffers and 9 hold delay cells of the repair round among them, named eco_b_), 1 removed, none resized or moved: 233 in all; ECO A's cells untouched; frozen ports, pins, outline, clock tree and TopMetal1 pass | ECO B on run 12, sign-off frozen figures |
| ECO B, sign-off | SIGNOFF PASS | SIGNOFF FAIL (27 passed; failed: slack, clocks, electrical): setup -2.572 ns on the flag path u_regs.cfg_threshold[3] to u_post.result_data[49], hold -0.237 ns from result_data[49] to the scan input of u_out.entry[32], 2 pins over the load limit (cfg_threshold[3] and [7], 333.8 fF) and 7 over the slew limit; the RTL check passes with no retimed entry | ECO B on run 12, sign-off and stage report |

## Status

RTL freeze is declared at commit 1d4e7be. Five changes followed it (specification, section 1.4):
a copy of the subframe sequence for each lane, the CORDIC's iteration 0 in a stage of its own
(latency 21 cycles), carry-select forms of the CORDIC's second iterations and of the I and Q pair
sums, and the CORDIC's one-adder steps of commit 11d13ca, each proven equal to the RTL before it
(the last stage by stage over the range that the stages hold, with the whole CORDIC compared in
simulation). The outline is fixed at 2268.00 x 1417.50 um (die area 3,214,890 um2).

Release 1.0 is commit d560013 and remains the released design. Release 1.1 is not made: commit
b38bb74 holds its RTL and flow, and its `make signoff` from a clean checkout (run 12, record
runs/run12-release.rst) read SIGNOFF FAIL for dice (28 passed; failed: clocks), dice_eco_a (29 passed; failed: clocks) and dice_eco_b (27 passed; failed: slack, clocks, electrical), with the ECO counts 251 and 233 of 300, and every own check passing except the clock check, which stopped (exit 2) on the port net's two loads; the corrected check fails on the spread (0.989 ns). The make took 3 h 32 min at 8 threads. The figures above come from that run; later commits change
documents, records and the clock check's reading of the port (commit f23b2cc) only.

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers; the CORDIC's
  two-iteration steps with one adder between registers (worst step 6.822 ns of data path with
  ideal clocks after the clock tree's repair, against 7.380 ns in run 07), proven stage by stage
  against release 1.0 and compared on 2,000,400 words (`make cordic-equiv`, in CI); stage
  registers named stage_x, stage_y, stage_z in every synthesis, so that ECO B needs no retimed
  entry; design review CR-1 to CR-8
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks on the new RTL, in CI
- one flow: the CORDIC's registers held in the east strip (flow/cordic_place.tcl), an east-strip
  branch of core_clk made before the tree (flow/clock_east.tcl) and the delay-cell balance of the
  clock-tree stage (flow/clock_skew.tcl); the trial switches CTS_BALANCE and CLOCK_BALANCE are
  gone, and run 09's clock balance with them
- in run 12's base: setup and hold in both modes at every corner (sign-off slack check), slew, load and
  fanout, DRC, LVS, antennas, IR drop, crossings, equivalence, the RTL check and the bench pass;
  of the own checks, the scan shift simulation through all 8 chains, the four-state reset check,
  the floorplan (48.72% starting utilization), place and feed-point checks, the ECO room check
  (2.089 ns at the ECO A site) and the clock-leaf slot check pass
- ECO B's repair round names its cells eco_b_ and holds ECO A's cells
- hand-off views of the base and ECO B written from run 12 (`make views`)

Runs 13 and 14 (records runs/run13-clock-trial.rst and runs/run14-release.rst) tried release
1.1's second form: the S capture gate cloned for each channel (commit 0f834a2), the clock nets
above the leaves on Metal4/Metal5 with their layers' parasitics in every estimate and the trees
evened on the routed, extracted database (2abc697), registers far from their leaf on a leaf of
their own (3cf4369), and ECO B's comparison anchored at its register with feed buffers (c134ea9,
cc6dbb1). Closed by them, on run 14's clean checkout of commit 3cf4369 (the same base flow as
cc6dbb1), read to the final stage:
- the project's clock check: core_clk spread 0.172 ns, ctl_clk 0.156 ns, insertion gap
  0.130 ns (PASS; run 12: 0.989, 0.155 and 0.076 ns)
- the sign-off tool's clocks check, 16 of 16 items: port-register skew 0.101 ns (run 12:
  0.584 ns), clock-pin slew 124.18 ps at the typical corner (run 12: 212.53 ps)
- the ECO A site at 2.161 ns (at least 2 ns)

Run 14's base missed setup by 0.0895 ns (the class buffer's read path, whose macro clock the
balance on global routes put 0.30 ns behind its capture register) and the slow corner's slew
limit on 8 pins (read-data gates of dice_regs). Commit 8e34059 takes the global-route balance
out and has the fix stage mend slew, and commit ebd4fa9 reads slew with a sixth in hand there.
Run 15 (record runs/run15-route-balance.rst) ran that flow from run 14's clock-tree database:
on its final layout the sign-off tool's slack (setup +0.0535 ns, hold +0.0873 ns), electrical
and clocks checks pass, and the clock check reads 0.201 ns, 0.147 ns and 0.158 ns (PASS).

Open:
- release 1.1 is not made: it needs a clean-checkout `make signoff SIGNOFF_ARGS="--record
  --release"` of a commit that holds these fixes, reading SIGNOFF PASS on all three levels with
  every own check passing (about 3.5 hours at 8 threads); signoff/pending is empty for it
- ECO A and ECO B in full on the new base: on run 15's first final layout (before commit
  ebd4fa9's fix stage) ECO A routed with +0.231 ns setup and +0.409 ns hold at its rounded
  registers, and ECO B with +1.026 ns and +0.063 ns at its patched registers; the sign-off
  tool's frozen, slack and clocks checks passed on ECO B (232 added, 1 removed: 233 of 300;
  setup +0.0600 ns, hold +0.0871 ns), its electrical check failed only on the base's two slew
  pins that commit ebd4fa9 mends, and the same four checks on ECO A read the same (251 of
  300; setup +0.0561 ns, hold +0.0873 ns); the ECOs' other checks were not run
- run 15's base, read by every check of the sign-off tool, failed only electrical (those two
  pins) and record (power 35.1 against run 12's recorded 36.0 mW, 816 against 810 excepted
  endpoints; a release run with `--record` writes the file anew); every own check passed
- the figures of the table above are still run 12's, the last run that went through every check
  of the sign-off tool on all three levels; doc/integration.rst and the hand-off views are run
  12's too

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the CORDIC equivalence check (`make cordic-equiv`), the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through global placement, the place check, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make fix`, `make final` | one flow stage; each is redone only when the content of its inputs changes (`route` evens the clock trees in rounds on the routed and extracted database before its repair; `fix` mends the last load, slew and setup misses and the ECO A site on the routed database); the clock latency by sink group is written at the tree, global routing, routing and final stages (build/flow/reports/*.clock_groups.rpt) |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the floorplan, place, clock, ECO-room, leaf-slot and feed-point checks, and every check of the sign-off tool, for the base (`make signoff-base`), ECO A and ECO B (`make signoff-eco-a`, `make signoff-eco-b`); `make signoff` builds the base and ECO A, then runs the base's and ECO A's sign-offs beside ECO B's stage and sign-off |
| `make eco-a`, `make eco-b` | the ECO stages on the routed base (eco/) |
| `make check-eco-room` | setup slack at the ECO A site and free area near the patched blocks, on the final layout |
| `make check-leaf-slots` | free clock-leaf slots for the ECO B flops, on the final layout |
| `make unit-map` | the final layout's cells coloured by unit, in build/flow/reports/units.png |
| `make views` | the hand-off views of the base and ECO B in build/views: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without physical cells, SPEF at each corner and SDC for each mode |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review and chip integration notes |
| eco/ | ECO A and ECO B patches and the script that applies them |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the four-state check bench |
| model/ | reference model, vector generator and its checks |
| tests/cases/ | generated test vectors |
| constraints/ | SDC for the func and shift modes |
| flow/ | flow settings and Tcl hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | runs table and run records |
