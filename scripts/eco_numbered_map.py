#!/usr/bin/env python3
# ============================================================================
# eco_numbered_map.py
# Register map of a metal-only ECO's netlist, numbered registers paired anew
# ============================================================================
# ECO C reads ECO B's register_names.map, written for ECO B's synthesis. The
# registers that synthesis numbers itself (the flops of dice_regs' recoded
# state machine, _58291_) take other numbers in ECO C's synthesis, so ECO
# B's lines for them name the wrong cells there. This script keeps ECO B's
# other lines and pairs the numbered registers of the ECO's netlist that the
# layout netlist does not hold by name with the numbered registers of the
# layout netlist that no netlist register holds, in the order of their
# numbers, as the ECO stage does (flow/eco.tcl). It stops when the counts
# differ. The sign-off tool's equivalence check proves the pairing. The
# result starts with no comment, since the map is read line by line.

import argparse
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(_(\d+)_)\s*\(", re.M)


def fail(message):
    print(f"eco_numbered_map: {message}", file=sys.stderr)
    sys.exit(1)


def numbered_registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for master, name, number in CELL.findall(text):
        if REGISTER.match(master):
            found[name] = int(number)
    return found


def main():
    parser = argparse.ArgumentParser(description="Pair a metal-only ECO's numbered registers with the layout's")
    parser.add_argument("--netlist", required=True, help="the ECO's synthesized Verilog")
    parser.add_argument("--layout", required=True, help="Verilog of the start layout")
    parser.add_argument("--map", required=True, help="register_names.map of the ECO before it")
    parser.add_argument("--out", required=True, help="register_names.map for this ECO")
    arguments = parser.parse_args()

    try:
        lines = [line for line in open(arguments.map).read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {arguments.map}: {error}")
    kept = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{arguments.map}:{number}: expected two names, got: {line}")
        if not re.fullmatch(r"_\d+_", fields[0]):
            kept.append(line)

    netlist = numbered_registers(arguments.netlist)
    layout = numbered_registers(arguments.layout)
    unmatched = sorted((number, name) for name, number in netlist.items() if name not in layout)
    unclaimed = sorted((number, name) for name, number in layout.items() if name not in netlist)
    if len(unmatched) != len(unclaimed):
        fail(f"{len(unmatched)} numbered netlist registers without a layout register "
             f"({' '.join(name for _, name in unmatched)}) against {len(unclaimed)} unclaimed numbered "
             f"layout registers ({' '.join(name for _, name in unclaimed)})")
    pairs = [f"{source} {target}" for (_, source), (_, target) in zip(unmatched, unclaimed)]
    with open(arguments.out, "w") as sink:
        sink.write("\n".join(kept + pairs) + "\n")
    for pair in pairs:
        print(f"eco_numbered_map: numbered register {pair.split()[0]} paired with {pair.split()[1]}")
    print(f"eco_numbered_map: {len(kept)} lines kept, {len(pairs)} numbered registers paired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
