#!/usr/bin/env python3
# ============================================================================
# eco_netlist_names.py
# ECO netlist with its registers named after the layout
# ============================================================================
# The ECO stage keeps the names of the start layout's registers and writes
# register_names.map: one line for each register of the ECO's synthesis
# whose layout register has another name, "NETLIST_NAME LAYOUT_NAME", as the
# database spells them (brackets escaped). This script renames those
# registers in the synthesized Verilog, and the nets that their outputs drive
# where a net bears the register's name, so that the netlist that the
# equivalence check reads pairs register by register with the layout.
# Renaming changes no connection. The result starts with a comment naming
# this script and its input.

import argparse
import re
import sys

IDENTIFIER = re.compile(r"\\(\S+)(?=\s)")
KIND = re.compile(r"\$_[A-Z0-9_]*_$")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"eco_netlist_names: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Rename an ECO netlist's registers after the layout")
    parser.add_argument("netlist", help="synthesized Verilog of the ECO")
    parser.add_argument("map", help="register_names.map of the ECO stage")
    parser.add_argument("output", help="renamed Verilog")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def read_map(path):
    pairs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: expected two names, got: {line}")
        source, target = plain(fields[0]), plain(fields[1])
        if source in pairs:
            fail(f"{path}:{number}: {source} is named twice")
        pairs[source] = target
    if len(set(pairs.values())) != len(pairs):
        fail(f"{path}: two registers take one name")
    return pairs


def main():
    arguments = parse_arguments()
    pairs = read_map(arguments.map)
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    # Names are escaped (\u_regs.state[0]$_DFF_P_ ) or, for cells that
    # synthesis numbered itself, simple (_58291_).
    declared_cells = set(re.findall(r"^\s*\w+\s+\\(\S+)\s+\(", text, re.M))
    declared_cells |= set(re.findall(r"^\s*\w+\s+([A-Za-z_][A-Za-z0-9_$]*)\s+\(", text, re.M))
    declared_nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s+)?\\(\S+)\s*;", text, re.M))
    declared_nets |= set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.M))
    missing = [name for name in pairs if name not in declared_cells]
    if missing:
        fail(f"{len(missing)} mapped registers are not cells of {arguments.netlist}, first {missing[0]}")

    # A register's output net bears its name without the flop kind. Those
    # nets are renamed with their registers, as one permutation.
    renames = dict(pairs)
    for source, target in pairs.items():
        net, new_net = KIND.sub("", source), KIND.sub("", target)
        if net != source and net in declared_nets and net != new_net:
            renames[net] = new_net
    nets_after = {renames.get(net, net) for net in declared_nets}
    if len(nets_after) != len(declared_nets):
        fail("renamed nets collide with nets of the netlist")
    # A target that names another cell of the netlist, one that keeps its
    # name, is free only if that cell is no register: numbered gates of the
    # ECO's synthesis can bear a numbered layout register's name (ECO C of
    # run 26: the buffer _58291_). Such a gate takes a name of its own.
    masters = dict((name, master) for master, name in
                   re.findall(r"^\s*(\w+)\s+\\?(\S+)\s+\(", text, re.M))
    for target in sorted(set(renames.values())):
        if target in declared_cells and target not in renames:
            if re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", masters.get(target, "")):
                fail(f"renamed register {target} would take the name of a register of the netlist")
            fresh = target + "gate"
            while fresh in declared_cells or fresh in declared_nets:
                fresh += "_"
            renames[target] = fresh
    cells_after = {renames.get(cell, cell) for cell in declared_cells}
    if len(cells_after) != len(declared_cells):
        fail("renamed registers collide with cells of the netlist")

    count = 0

    def rename(match):
        nonlocal count
        name = match.group(1)
        if name in renames:
            count += 1
            return "\\" + renames[name]
        return match.group(0)

    renamed = IDENTIFIER.sub(rename, text)

    # Simple names are replaced where they stand as whole identifiers
    simple = [name for name in renames if SIMPLE.match(name)]
    if simple:
        pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(name) for name in simple) + r")(?![\w$])")

        def rename_simple(match):
            nonlocal count
            count += 1
            target = renames[match.group(1)]
            return target if SIMPLE.match(target) else "\\" + target + " "

        renamed = pattern.sub(rename_simple, renamed)
    with open(arguments.output, "w") as sink:
        sink.write(f"// Generated by scripts/eco_netlist_names.py from {arguments.netlist}:\n"
                   f"// {len(pairs)} registers named after the layout ({arguments.map}).\n")
        sink.write(renamed)
    print(f"eco_netlist_names: {len(pairs)} registers and {len(renames) - len(pairs)} nets and gates renamed, "
          f"{count} references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
