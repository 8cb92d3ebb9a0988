# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 02](runs/img/run02-final.png)

The picture shows run 02 after routing: the four sample buffers stand as facing pairs in the west,
the class buffer and the five coefficient macros in the centre-east, and the lanes, CORDIC and
output logic between and east of them. The dense horizontal bands are the wiring along the macro
channels.

## Targets and results

The table below compares the specification's targets with the latest measurements. Layout and
timing figures come from run 02 (the first full pass to GDS, flow inputs of commit cd5a4b6, bench
of commit 950ec4c), read by the sign-off tool unless the source says otherwise. The block is one
flat level, so its timing is the flat timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 20 cycles | bench, `+test=workload` |
| Setup, func, slow corner | 0 ns slack | -0.777 ns, 22 endpoints, -7.12 ns in all (missed) | run 02, sign-off |
| Hold, every mode and corner | 0 ns slack | met | run 02, sign-off |
| Slew and capacitance | Liberty limits | 117 pins over slew at the slow corner, 2 over capacitance (missed) | run 02, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 643 ps, 26 pins over (missed) | run 02, sign-off |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.190 ns | run 02, `scripts/check_clocks.tcl` |
| Spread within each clock tree | at most 0.30 ns | core_clk 1.101 ns, ctl_clk 0.791 ns (missed) | run 02, `scripts/check_clocks.tcl` |
| Starting utilization | 48% | 47.95% | run 02, floorplan check |
| Die outline | 1.6:1 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | run 02 |
| Cells | about 30,000 (estimate), at most 60,000 | 23,020 after synthesis, 34,773 standard cells at the end | run 02 |
| Global-route overflow | 0 | 0 | run 02 |
| Static IR drop | at most 3% per rail | VDD 0.127%, VSS 0.139% | run 02, sign-off |
| Power, workload at the typical corner | none | 33.4 mW | run 02, sign-off |
| LVS | clean | clean | run 02, sign-off |
| Routing rules, antennas | clean | 9,701 Min_Area and 1 NS_Metal, 2 antenna nets (missed) | run 02, sign-off |
| DRC | clean | 27,240 errors: 27,238 minimum-area on Metal2 to Metal4, 2 Metal2 width (missed) | run 02, sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 388 to 389; every chain shifts clean | run 02, scan shift simulation |
| Line and branch coverage | 90% | 99.2% lines, 97.7% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | sign-off mutants |

## Status

RTL freeze is declared at commit 1d4e7be. From then on an RTL change needs a reason from a report,
a review finding or a failing test. The outline is fixed at 2268.00 x 1417.50 um (die area
3,214,890 um2), as derived in the specification's floorplan section.

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers, frozen
- the self-checking testbench (twelve runs), passing the sign-off tool's design, bench, coverage
  and mutant checks, in CI
- constraints for the func and shift modes; the flow from synthesis to GDS with scan, clock tree,
  routing, antenna repair and fill; `make signoff` run end to end (run 02)
- the four-state reset check, the scan shift simulation, the floorplan, place and feed-point
  checks on the final layout

Open (each listed with its figure in signoff/pending; the verdict of run 02 is SIGNOFF FAIL):
- setup at the slow corner (-0.777 ns) on CORDIC stages 0 to 2 and the clip-level path
- slew and capacitance on macro inputs, left by the post-route repair, which sized new nets
  without parasitics; a scan input port without a buffer
- clock-pin slew at the typical corner, on registers that the tree builder hung on branch nets
- the router's Min_Area patches, lost to the extraction inside the routing session, which the
  routing check and DRC count (27,238 minimum-area errors), one Metal2 width error, two antenna
  nets
- runs/signoff.csv is not recorded yet, so the sign-off tool's record check cannot pass
- the spread within each clock tree (project check, 1.101 ns against 0.30 ns)
- the hand-off views (`make views`) are written by the Makefile but were not produced from run 02
- both ECOs

The flow at commit 819e970 addresses the patches, the parasitics of new nets, the antenna rounds
and the registers on branch nets. No run from that commit has been recorded yet, so the figures
above stay those of run 02.

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through global placement, the place check, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one flow stage; each is redone only when the content of its inputs changes |
| `make all`, `make signoff` | the flow to GDS; then the scan shift simulation, the four-state check, the floorplan, place, clock and feed-point checks, and every check of the sign-off tool |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface and design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the four-state check bench |
| model/ | reference model, vector generator and its checks |
| tests/cases/ | generated test vectors |
| constraints/ | SDC for the func and shift modes |
| flow/ | flow settings and Tcl hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | runs table and run records |
