# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 04](runs/img/run04-final.png)

The picture shows run 04 after routing: the four sample buffers stand as facing pairs in the west,
the class buffer and the five coefficient macros in the centre-east, and the lanes, CORDIC and
output logic between and east of them. The dense horizontal bands are the wiring along the macro
channels.

## Targets and results

The table below compares the specification's targets with the latest measurements. Base figures
come from run 04 (RTL of commit 7ebffb3, flow inputs of commit 3e1ff80, built from an empty build
folder), read by the sign-off tool unless the source says otherwise. The block is one flat level,
so its timing is the flat timing. The block is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, func, slow corner | 0 ns slack | -0.617 ns, 9 endpoints, -3.37 ns in all (missed) | run 04, sign-off |
| Hold, every mode and corner | 0 ns slack | -0.009 ns at the fast corner, 2 SRAM data pins (missed) | run 04, sign-off |
| Flow against sign-off, worst setup | agree | -0.617 ns in both | run 04 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout clean; 5 capture-register pins over capacitance, worst 352 fF against 300 fF (missed) | run 04, sign-off |
| Buffer at every switching port | every port | every port | run 04, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 185.7 ps, 14 pins over (missed) | run 04, sign-off |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.075 ns | run 04, `scripts/check_clocks.tcl` |
| Spread within each clock tree, slow corner, no derates | at most 0.30 ns | core_clk 0.733 ns, ctl_clk 0.593 ns (missed) | run 04, `scripts/check_clocks.tcl` |
| Setup at the ECO A site (R + 8), slow corner | at least 2 ns | 1.676 ns (missed) | run 04, flow timing on the extracted layout |
| Clock-leaf load near the ECO sites | at most 6 sinks | no leaf at 8; 7 on 6 of 32 leaves near dice_regs and 78 of 101 near dice_out (missed) | run 04, `flow/clock_leaves.tcl` |
| Starting utilization | 48% | 48.09% | run 04, floorplan check |
| Die outline | 3,214,890 um2 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | run 04, sign-off goals |
| Cells | about 30,000 (estimate), at most 60,000 | 24,470 after synthesis, 34,596 standard cells at the end | run 04 |
| Global-route overflow | 0 | 0 | run 04 |
| Static IR drop | at most 3% per rail | VDD 0.16%, VSS 0.17% | run 04, sign-off |
| Power, workload at the typical corner | none | 34.5 mW | run 04, sign-off |
| DRC, routing rules, LVS | clean | clean | run 04, sign-off |
| Antennas | clean | 1 net at ratio 317 against 200 (missed) | run 04, sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 402 to 403; every chain shifts clean | run 04, scan shift simulation |
| Line and branch coverage, mutants | as the sign-off tool's limits | pass | run 04, sign-off |
| ECO A, cells added, removed, resized or moved | at most 300 | 278 added, none removed, resized or moved | ECO A on run 04, sign-off frozen figures |
| ECO A, equivalence with the patched RTL | proved | equiv and rtl pass, frozen passes | ECO A on run 04, sign-off |
| ECO A, setup at the rounded registers | 0 ns slack | -2.49 ns at cordic_q (missed) | ECO A on run 04, flow timing |

## Status

RTL freeze is declared at commit 1d4e7be. Two changes followed it, each for a setup miss in run
03's sign-off report (specification, section 1.4): a copy of the subframe sequence for each lane,
and the CORDIC's iteration 0 in a stage of its own, which raised the latency to 21 cycles. The
outline is fixed at 2268.00 x 1417.50 um (die area 3,214,890 um2).

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks, in CI
- the flow from synthesis to GDS, which now repairs with sign-off's corner capacitance, so that its
  worst setup slack equals sign-off's (-0.617 ns in run 04)
- in run 04: DRC, routing rules, LVS, IR drop, crossings, equivalence, gate-level simulation, port
  buffers, slew and fanout pass; the four-state reset check, the scan shift simulation and the
  floorplan, place and feed-point checks pass
- hand-off views (`make views`) for the base and ECO B, and the chip integration notes
- ECO A patches, vectors and bench; its layout on run 04 passes equivalence, rtl and frozen with
  278 cells

Open, each with its figure in signoff/pending:
- setup at the slow corner (-0.617 ns) in CORDIC stage 1; a carry-select form of the second
  iteration of each stage gained 0.36 ns at global route in a trial and is not yet in a full run
- hold at the fast corner (-0.009 ns) on two SRAM data pins
- 5 capacitance pins on the coefficient capture registers; 14 clock pins over 150 ps at the
  typical corner; one antenna net from the scan_in[1] buffer
- the spread within each clock tree; clock leaves near dice_regs and dice_out with 7 sinks; 1.676
  ns at the ECO A site against 2 ns
- ECO A misses setup at its rounded registers (-2.49 ns), and its full sign-off has not been read;
  ECO B stops at its logic patch, so neither ECO is signed off and release 1.0 is not made

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through global placement, the place check, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one flow stage; each is redone only when the content of its inputs changes |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the floorplan, place, clock and feed-point checks, and every check of the sign-off tool, for the base, ECO A and ECO B |
| `make eco-a`, `make eco-b` | the ECO stages on the routed base (eco/) |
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
