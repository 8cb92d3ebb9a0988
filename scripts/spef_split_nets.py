#!/usr/bin/env python3
# ============================================================================
# spef_split_nets.py
# Nets whose extracted RC network leaves some of their pins apart
# ============================================================================
# Usage: python3 scripts/spef_split_nets.py [--parts] FILE.spef
#
# For every *D_NET with more than one *CONN pin, the *RES resistors are taken
# as edges; the net is split when its pins do not all lie in one connected
# part. The sign-off tool's parasitics check fails such a net as "no or
# partial parasitics". Exit 0 with no split net, 1 with any, 2 when the file
# cannot be read or holds no net. With --parts, each split net's parts follow
# it, one line each: "SPEF PART NET K: INST/PIN ...", in the order of the
# *CONN section's first pin of each part.

import re
import sys


def fail(message, code=2):
    print(f"SPEF SPLIT {message}")
    sys.exit(code)


def pin_name(names, pin):
    """INST/PIN of a *CONN pin such as *12:B1; a port stays as it is."""
    inst, colon, term = pin.rpartition(":")
    if not colon:
        return names.get(pin, pin)
    return f"{names.get(inst, inst)}/{term}"


def split_nets(path):
    names = {}
    split = []
    count = 0
    net = None
    section = None
    pins = []
    edges = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    fail(f"unparsed line: {line.strip()}")
                net, section, pins, edges = fields[1], None, [], []
                count += 1
                continue
            if net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if section == "map" and match:
                    names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for a, b in edges:
                    parent[root(a)] = root(b)
                parts = {}
                for pin in pins:
                    parts.setdefault(root(pin), []).append(pin)
                if len(pins) > 1 and len(parts) > 1:
                    named = [[pin_name(names, pin) for pin in part] for part in parts.values()]
                    split.append((names.get(net, net), len(pins), len(parts), named))
                net = None
            else:
                fields = line.split()
                if section == "conn" and fields and fields[0] in ("*I", "*P"):
                    pins.append(fields[1])
                elif section == "res" and fields:
                    if len(fields) < 4:
                        fail(f"unparsed resistor line: {line.strip()}")
                    edges.append((fields[1], fields[2]))
    if net is not None:
        fail("file ends inside a net")
    return count, split


def main():
    args = sys.argv[1:]
    show_parts = args[:1] == ["--parts"]
    if show_parts:
        args = args[1:]
    if len(args) != 1:
        fail("usage: spef_split_nets.py [--parts] FILE.spef")
    try:
        count, split = split_nets(args[0])
    except OSError as error:
        fail(f"cannot read {args[0]}: {error}")
    if count == 0:
        fail(f"no net in {args[0]}")
    for name, pins, parts, named in split:
        print(f"SPEF SPLIT {name}: {pins} pins in {parts} parts")
        if show_parts:
            for index, part in enumerate(named):
                print(f"SPEF PART {name} {index}: {' '.join(part)}")
    print(f"SPEF SPLIT {'FAIL' if split else 'PASS'}: {len(split)} of {count} nets split")
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    main()
