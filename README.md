# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Final layout, run 03](runs/img/run03-final.png)

The picture shows run 03 after routing: the four sample buffers stand as facing pairs in the west,
the class buffer and the five coefficient macros in the centre-east, and the lanes, CORDIC and
output logic between and east of them. The dense horizontal bands are the wiring along the macro
channels.

## Targets and results

The table below compares the specification's targets with the latest measurements. Layout and
timing figures come from run 03 (flow inputs of commit 819e970, bench of commit 38bd321), read by
the sign-off tool unless the source says otherwise. The block is one flat level, so its timing is
the flat timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 21 cycles | bench, `+test=workload` |
| Setup, func, slow corner | 0 ns slack | -0.707 ns, 17 endpoints, -4.18 ns in all (missed) | run 03, sign-off |
| Hold, every mode and corner | 0 ns slack | +0.021 ns | run 03, sign-off |
| Slew and capacitance | Liberty limits | 3 pins over slew at the slow corner, 2 over capacitance (missed) | run 03, sign-off |
| Buffer at every switching port | every port | scan_in[2] unbuffered (missed) | run 03, sign-off |
| Clock-pin slew, typical corner | at most 150 ps | 396 ps, 20 pins over (missed) | run 03, sign-off |
| Insertion gap between core_clk and ctl_clk | at most 0.20 ns | 0.194 ns | run 03, `scripts/check_clocks.tcl` |
| Spread within each clock tree | at most 0.30 ns | core_clk 0.998 ns, ctl_clk 0.797 ns (missed) | run 03, `scripts/check_clocks.tcl` |
| Starting utilization | 48% | 47.95% | run 03, floorplan check |
| Die outline | 1.6:1 | 2268.00 x 1417.50 um (1.600), 3,214,890 um2 | run 03 |
| Cells | about 30,000 (estimate), at most 60,000 | 24,335 after synthesis, 34,626 standard cells at the end | run 03 |
| Global-route overflow | 0 | 0 | run 03 |
| Static IR drop | at most 3% per rail | VDD 0.133%, VSS 0.176% | run 03, sign-off |
| Power, workload at the typical corner | none | 33.4 mW | run 03, sign-off |
| DRC, routing rules, LVS | clean | clean | run 03, sign-off |
| Antennas | clean | 1 net at ratio 212.8 against 200 (missed) | run 03, sign-off |
| Scan chains | 8, chains 1 to 7 within 5% | 195, then 388 to 389; every chain shifts clean | run 03, scan shift simulation |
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
  routing, antenna repair and fill; `make signoff` run end to end (runs 02 and 03), with DRC,
  routing rules, LVS, IR drop, crossings, equivalence and gate-level simulation passing in run 03
- the four-state reset check, the scan shift simulation, the floorplan, place and feed-point
  checks on the final layout; the hand-off views (`make views`) written from run 03

Open, each listed with its figure in signoff/pending. The sign-off tool's verdict for run 03 was
SIGNOFF FAIL because it still read run 02's rows for routing, DRC and the record, which no longer
fail; the checks that failed (slack, electrical, clocks, antenna) were all covered by rows and
reported as open:
- setup at the slow corner (-0.707 ns) on the lane operand select and CORDIC stages 0 to 1
- 3 slew and 2 capacitance pins, from a macro clock pin and a register that joined distant clock
  leaves and two unbuffered capture registers; scan_in[2] without a buffer
- 20 clock pins over 150 ps at the typical corner
- one antenna net, from scan_in[1] to its first scan flop
- the spread within each clock tree (project check, 0.998 ns against 0.30 ns)
- clock leaves near the ECO sites with more than 6 sinks (65 of 100 near dice_out hold 7), though
  every leaf near dice_regs, dice_post and dice_out keeps at least one free slot
- both ECOs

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
