# Vegreville-DICE

Vegreville-DICE is the harmonic-cancelling correlation engine of an iToF depth processor. It takes
four subframes of two-tap samples for each pixel of a 256-pixel strip, fits fundamental I, Q and
ambient with a per-class least-squares projection whose rows null the third and fifth harmonics,
converts I and Q to phase and amplitude with a CORDIC, applies the class's phase offset and flags,
and streams one 64-bit result per pixel. It is one flat block (`dice`) in IHP SG13G2 with ten SRAM
macros, clocked at 120 MHz (core_clk) and 60 MHz (ctl_clk, AXI4-Lite registers and coefficient
table).

![Placed layout, run 01](runs/img/run01-place.png)

The picture shows run 01 after global placement: the four sample buffers stand as facing pairs in
the west, the class buffer and the five coefficient macros in the centre-east, and the lanes,
CORDIC and output logic between and east of them.

## Targets and results

The table below compares the specification's targets with the latest measurements. Layout figures
come from run 01 (global placement, commit given in the runs table), function figures from the
sign-off tool's bench run on the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fit rate | at least 30.0 Mfits/s | 30.001 Mfits/s | bench, `+test=workload` |
| Latency, sample read to result beat | at most 22 cycles | 20 cycles | bench, `+test=workload` |
| core_clk setup at the slow corner | 0 ns slack at sign-off | -0.391 ns WNS, -4.12 ns TNS after placement, before repair | run 01 |
| ctl_clk setup at the slow corner | 0 ns slack at sign-off | +2.20 ns after placement | run 01 |
| Hold at the fast corner | 0 ns slack at sign-off | not measured (no clock tree yet) | |
| Starting utilization | 48% | 47.92% | run 01 |
| Die outline | 1.6:1 | 2268.00 x 1417.50 um (1.600) | run 01 |
| Cells | about 30,000 (estimate), at most 60,000 | 24,371 including 10 macros, 23,026 standard cells without ABC buffers | synthesis |
| Global-route overflow | 0 | 0 | run 01 |
| Static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |
| Line and branch coverage | 90% | 99.2% lines, 96.9% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | sign-off mutants |

## Status

Closed:
- specification, interface and design review (doc/), bit-exact reference model (model/) and its
  generated vectors (tests/cases/)
- the RTL of every unit, at six lanes, with the ten SRAM macros behind wrappers
- the self-checking testbench (eleven runs), passing the sign-off tool's design, bench, coverage
  and mutant checks
- constraints for the func and shift modes, and the flow through global placement with scan flops,
  clock gates and eight stitched chains
- the four-state reset check on the synthesized netlist

Open:
- the first full pass to GDS: the clock-tree, routing, final, scan-shift and signoff targets of the
  Makefile are written (`make all`, `make signoff`), but no run from a committed state has reached
  GDS yet, so the design is not signed off
- hold, IR drop, DRC, LVS and antennas, which need the routed database
- the coefficient macros' read-data pins each drive a second load (the table read path), which
  breaks their 60 fF limit after placement and misses setup at global route
- the clock-tree check (`scripts/check_clocks.tcl`) on a routed database, the free clock-leaf slots
  near the ECO sites on the routed base, and both ECOs
- RTL freeze is not declared yet

The block is one flat level, so its timing is the flat timing.

## Tools

The project needs the installed `signoff` command (the sign-off checks: only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through global placement, the place check, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one flow stage; each is redone only when the content of its inputs changes |
| `make all`, `make signoff` | the flow to GDS; then the project's own checks on the final layout and every check of the sign-off tool |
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
