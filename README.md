# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 06](runs/img/run06-final.png)

The picture shows run 06 after routing: the four sample buffers stand as facing pairs in the west,
the class buffer and the five coefficient macros in the centre-east, and the lanes, CORDIC and
output logic between and east of them. The dense horizontal bands are the wiring along the macro
channels.

## Targets and results

The table below compares the specification's targets with the latest measurements. Base figures
come from run 06 (RTL of commit 55a0f7e, flow of commit 52c2b2b, built from an empty build
folder), read by the sign-off tool unless the source says otherwise. The block is one
flat level, so its timing is the flat timing. The block is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, every mode and corner | 0 ns slack | -0.027 ns (func, slow), 1 CORDIC endpoint (missed; run 05: +0.125 ns) | run 06, sign-off |
| Hold, every mode and corner | 0 ns slack | +0.078 ns (fast) | run 06, sign-off |
| Flow against sign-off, worst setup | agree | -0.027 ns in both | run 06 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout clean; 3 capture-register pins over capacitance, worst 356.5 fF against 300 fF (missed) | run 06, sign-off |
| Buffer at every switching port | every port | every port | run 06, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 135.6 ps | run 06, sign-off |
| Port-register clock skew | at most 0.5 ns | 0.228 ns | run 06, sign-off |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.141 ns | run 06, `scripts/check_clocks.tcl` |
| Spread within each clock tree, slow corner, no derates | at most 0.30 ns | core_clk 0.611 ns, ctl_clk 0.579 ns (missed) | run 06, `scripts/check_clocks.tcl` |
| Setup at the ECO A site (R + 8), slow corner | at least 2 ns | 1.199 ns (missed) | run 06, `scripts/check_eco_room.tcl` |
| Free area within 100 um of the patched blocks | at least 10,000 um2 | 103,488 um2 or more | run 06, `scripts/check_eco_room.tcl` |
| Clock-leaf load near the ECO sites | at most 6 sinks | no leaf at 8; 7 on 6 of 32 leaves near dice_regs and 74 of 101 near dice_out (missed) | run 06, `flow/clock_leaves.tcl` |
| Starting utilization | 48% | 48.16% | run 06, floorplan check |
| Die outline | 3,214,890 um2 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | run 06, sign-off goals |
| Cells | about 30,000 (estimate), at most 60,000 | 24,554 after synthesis, 35,483 placed cells at the end | run 06, sign-off and flow report |
| Global-route overflow | 0 | 0 | run 06 |
| Static IR drop | at most 3% per rail | 0.146% | run 06, sign-off |
| Power, workload at the typical corner | none | 34.5 mW | run 06, sign-off |
| DRC, routing rules, LVS | clean | clean | run 06, sign-off |
| Antennas | clean | clean | run 06, sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 398 to 408; every chain shifts clean | run 06, scan shift simulation |
| Line and branch coverage, mutants | as the sign-off tool's limits | pass | run 06, sign-off |
| ECO A, cells added, removed, resized or moved | at most 300 each | 273 added, none removed; frozen placement, clock tree, pins and TopMetal1 pass | ECO A on run 06, stage report and sign-off frozen |
| ECO A, equivalence with the patched RTL | proved | equiv and rtl pass | ECO A on run 06, sign-off |
| ECO A, setup and hold | 0 ns slack | -0.027 ns (the base's CORDIC endpoint, open), hold met; rounded registers +0.330 ns, +0.423 ns | ECO A on run 06, sign-off and flow |
| ECO A, antennas | clean | clean (run 05: 1 net) | ECO A on run 06, sign-off |
| ECO B, cells added or removed | at most 300 each | 348 added with 15 diodes (missed), 37 removed on run 05; on run 06 the stage copied 232 cells and removed 40 before routing | ECO B on run 05 and run 06, stage report |
| ECO B, setup and hold | 0 ns slack | +0.095 ns, -0.232 ns at the fast corner on a scan hookup (missed) | ECO B on run 05, flow and sign-off |
| ECO B, sign-off | SIGNOFF PASS | fails antenna (12 nets), fanout (3 drive buffers), hold and rtl (213 CORDIC register names) | ECO B on run 05, sign-off |

## Status

RTL freeze is declared at commit 1d4e7be. Four changes followed it (specification, section 1.4):
a copy of the subframe sequence for each lane, the CORDIC's iteration 0 in a stage of its own
(latency 21 cycles), and carry-select forms of the CORDIC's second iterations and of the I and Q
pair sums, both proven equivalent to the RTL before them. The outline is fixed at 2268.00 x
1417.50 um (die area 3,214,890 um2). Release 1.0 is not made.

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks, in CI
- the flow from synthesis to GDS at sign-off's corner capacitance, with the repair after routing
  in a process of its own; its worst setup slack equals sign-off's (-0.027 ns in run 06)
- in run 06: hold in both modes at every corner, slew, fanout, clock-pin slew, port-register
  skew, antennas, DRC, routing rules, LVS, IR drop, crossings, equivalence, the RTL check,
  gate-level simulation and port buffers pass; the four-state reset check, the scan shift
  simulation through all 8 chains and the floorplan, place and feed-point checks pass
- hand-off views (`make views-base`) were written for the run 05 base in an earlier session;
  they were not made again for run 06, and those of ECO B are not made
- ECO A on run 06: 273 cells added and none removed, rounded registers +0.330 ns setup and
  +0.423 ns hold; its sign-off passes equiv, rtl, frozen, antennas, LVS, IR drop, gate-level
  simulation, bench, coverage and mutants, with the base's setup and capacitance rows open
  (runs/run06-eco.rst gives the state of its DRC and record checks)
- ECO B's logic patch runs on ECO A's layout of run 06 with the regrouped CORDIC registers
  renamed (runs/run06-eco.rst)

Open, each with its figure in signoff/pending (ECO B's items not yet):
- setup on one CORDIC stage endpoint, -0.027 ns (run 05 met it at +0.125 ns); the full
  sign-off of run 06 read SIGNOFF FAIL with run 05's pending list, and a later partial run of
  slack, electrical and clocks with run 06's list read these items open and clocks passing
- 3 capacitance pins on the coefficient capture registers (worst 356.5 fF against 300 fF), after
  three fixes that missed (runs/run06-full.rst)
- the spread within each clock tree (0.611 and 0.579 ns against 0.30 ns), clock leaves near
  dice_regs and dice_out with 7 sinks, and 1.199 ns at the ECO A site against 2 ns
- ECO B: its sign-off has not been run on run 06 (run 05: 348 cells against 300, hold, antennas,
  fanout and the rtl check); neither revision is signed off and release 1.0 is not made

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through global placement, the place check, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one flow stage; each is redone only when the content of its inputs changes |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the floorplan, place, clock, ECO-room and feed-point checks, and every check of the sign-off tool, for the base, ECO A and ECO B |
| `make eco-a`, `make eco-b` | the ECO stages on the routed base (eco/) |
| `make check-eco-room` | setup slack at the ECO A site and free area near the patched blocks, on the final layout |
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
