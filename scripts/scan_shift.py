#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chains flushed through a netlist in shift mode
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "dice"
CHAINS = 8
EXTRA_CYCLES = 64
HALF_PERIOD_NS = 20
PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
LIBERTY = PLATFORM + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"

# Ports held in shift mode; the rest of the inputs stay low.
HELD = {"scan_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "ctl_rst_n": "1'b1"}
CLOCKS = ["core_clk", "ctl_clk"]

# read_liberty leaves the clock gate out, so it is modelled here: a latch,
# open while the clock is low, ANDed with the clock.
CLOCK_GATE = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in shift mode")
    parser.add_argument("--netlist", required=True, help="gate-level netlist (6_final.v)")
    parser.add_argument("--chains", required=True, help="the flow's chain report ('Scan chain N: ..., M flops')")
    parser.add_argument("--work", required=True, help="folder for the models, bench and build")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    return parser.parse_args()


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]} did not finish: {error}")
    if result.returncode:
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^Scan chain (\d+): \S+, (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[index] for index in range(CHAINS)]


def read_ports(netlist):
    ports = []
    cells = {}
    inside = False
    with open(netlist) as source:
        for line in source:
            if re.match(rf"^module {TOP}\s*\(", line):
                inside = True
            elif line.startswith("endmodule"):
                inside = False
            if not inside:
                continue
            match = re.match(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, width, name))
            match = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s", line)
            if match:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    names = [name for _, _, name in ports]
    for needed in CLOCKS + list(HELD) + ["scan_in", "scan_out"]:
        if needed not in names:
            fail(f"{netlist} has no port {needed}")
    return ports, cells


# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------
def build_models(work, cells):
    # The SRAMs become empty modules: their outputs play no part in shift.
    models = os.path.join(work, "cells.v")
    boxes = os.path.join(work, "srams.v")
    macros = sorted(cell for cell in cells if cell.startswith("RM_"))
    script = f"read_liberty -ignore_miss_func {LIBERTY}; "
    for macro in macros:
        script += f"read_liberty -lib {os.path.expandvars(SRAM_LIBERTY.format(macro))}; "
    script += f"write_verilog -noattr {models}; write_verilog -noattr -blackboxes {boxes}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 600)
    defined = set()
    for path in [models, boxes]:
        with open(path) as text:
            defined |= set(re.findall(r"^module (\w+)", text.read(), re.M))
    defined.add("sg13g2_slgcp_1")
    missing = sorted(cell for cell in cells if cell not in defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    gate = os.path.join(work, "clock_gate.v")
    with open(gate, "w") as out:
        out.write(CLOCK_GATE)
    return [models, boxes, gate]


def write_bench(work, ports, lengths):
    cycles = max(lengths) + EXTRA_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
        "  logic clock = 1'b0;",
        f"  always #{HALF_PERIOD_NS} clock = ~clock;",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in HELD:
            connections.append(f".{name}({HELD[name]})")
        elif direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {TOP} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // One pseudo-random stream a chain, shifted in at each falling edge.",
        "  // After LENGTH rising edges a bit stands at scan_out.",
        "  bit pattern [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int wrong [CHAINS];",
        "  int failed;",
        "  logic [31:0] state;",
        "",
        "  initial begin",
        "    state = 32'h1d872b41;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        pattern[chain][cycle] = state[0];",
        "      end",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) wrong[chain]++;",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d bits checked, %0d wrong\", chain, LENGTH[chain],",
        "               checked[chain], wrong[chain]);",
        "      if (wrong[chain] != 0 || checked[chain] == 0) failed++;",
        "    end",
        "    if (failed != 0) $display(\"SCAN SHIFT FAIL\");",
        "    else $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write("\n".join(lines) + "\n")
    return bench


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    for tool in ["yosys", "verilator"]:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    for path in [arguments.netlist, arguments.chains, LIBERTY]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    lengths = read_lengths(arguments.chains)
    ports, cells = read_ports(arguments.netlist)
    flops = sum(count for cell, count in cells.items() if cell.startswith("sg13g2_sdf"))
    if flops != sum(lengths):
        fail(f"{arguments.netlist} has {flops} scan flops, the chains {sum(lengths)}")
    models = build_models(work, cells)
    bench = write_bench(work, ports, lengths)
    print("scan shift: chains " + ", ".join(f"{index}: {length}" for index, length in enumerate(lengths)))

    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", str(arguments.jobs), "-Mdir", build,
               "-o", "scan_shift", bench, os.path.abspath(arguments.netlist)] + models
    run(command, os.path.join(work, "verilator.log"), 3600)

    log = os.path.join(work, "run.log")
    try:
        result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True,
                                timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulation did not finish: {error}")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(f"scan shift: {line}")
    if result.returncode or "SCAN SHIFT PASS" not in lines or len([l for l in lines if l.startswith("chain ")]) != CHAINS:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
