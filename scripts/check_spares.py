#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare clusters judged for mix, reach and hold
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

# The plan's own membership rule is imported, and no byte code is left in
# flow/ by the import.
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.dont_write_bytecode = True
try:
    import numpy
    import spare_plan
except ImportError as error:
    print(f"SPARES cannot run: {error}")
    print("SPARES FAIL")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
MASTERS = {
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "diode": "sg13g2_antennanp",
    "tie": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
    "flop": "sg13g2_sdfrbpq_1",
}
GATES = ("inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "mux2", "a21oi", "o21ai")
MIXES = {
    "general": dict(inv=1, buf=1, nand2=1, nor2=1, and2=1, or2=1, xor2=1, mux2=1,
                    a21oi=1, o21ai=1, diode=1),
    "east": dict(inv=1, buf=2, nand2=1, nor2=1, and2=4, or2=1, xor2=1, mux2=1,
                 a21oi=1, o21ai=1, diode=2),
}
TIE_LOADS = 8
FLOPS = {"core_clk": 8, "ctl_clk": 4}

# Scan and clock nets of a spare flop belong to the chain and the tree, which
# are rebuilt by later stages, so a reference is held only to D and RESET_B.
FLOP_FIXED_PINS = ("D", "RESET_B")

SHOWN = 10
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COLUMNS = ("name", "master", "x", "y", "orientation", "status", "dont_touch", "x_centre",
           "y_centre", "pin", "direction", "net", "driver", "clock")


class Unreadable(Exception):
    pass


def say(text):
    print(f"SPARES {text}")


class Item:
    """Faults of one item, the first few of them printed."""

    def __init__(self, name):
        self.name = name
        self.faults = 0

    def fault(self, text):
        self.faults += 1
        if self.faults <= SHOWN:
            say(f"{self.name} {text}")
        elif self.faults == SHOWN + 1:
            say(f"{self.name} (further faults not shown)")

    def close(self, summary):
        verdict = "ok" if self.faults == 0 else f"{self.faults} faults"
        say(f"{self.name} {summary}: {verdict}")
        return self.faults


# ----------------------------------------------------------------------------
# Dumps
# ----------------------------------------------------------------------------
def read_spares(path):
    spares = {}
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise Unreadable(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if None in row.values() or None in row:
                raise Unreadable(f"{path} line {line} does not parse")
            name = row["name"]
            if name not in spares:
                spares[name] = {key: row[key] for key in COLUMNS[:9]}
                spares[name]["pins"] = {}
            pin = {key: row[key] for key in ("direction", "net", "driver", "clock")}
            spares[name]["pins"][row["pin"]] = pin
    if not spares:
        raise Unreadable(f"{path} holds no spare instance")
    return spares


def read_nets(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        columns = ("net", "driver", "inputs", "diodes", "others", "other_example")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise Unreadable(f"{path} lacks the columns {', '.join(columns)}")
        nets = {}
        for row in reader:
            try:
                nets[row["net"]] = dict(row, inputs=int(row["inputs"]), diodes=int(row["diodes"]),
                                        others=int(row["others"]))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line for net {row['net']} does not parse")
    return nets


def by_cluster(spares, item):
    """Cluster index, type and number of every spare, faults for odd names."""
    parsed = {}
    for name, spare in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in MASTERS:
            item.fault(f"{name} ({spare['master']}) is no spare of a known type")
            continue
        parsed[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
    return parsed


# ----------------------------------------------------------------------------
# Count and mix
# ----------------------------------------------------------------------------
def check_count(spares, parsed, reference_clusters):
    item = Item("count")
    contents = defaultdict(Counter)
    totals = Counter()
    for name, (cluster, cell_type, _) in parsed.items():
        contents[cluster][cell_type] += 1
        totals[cell_type] += 1
        if spares[name]["master"] != MASTERS[cell_type]:
            item.fault(f"{name} is {spares[name]['master']}, not {MASTERS[cell_type]}")

    say("count " + ", ".join(f"{cell_type} {totals[cell_type]}" for cell_type in MASTERS))

    # Without a reference a missing last cluster leaves no gap in the numbers
    if reference_clusters is not None:
        wanted = sorted(reference_clusters)
    else:
        wanted = list(range(max(contents) + 1)) if contents else []
    for cluster in wanted:
        if cluster not in contents:
            item.fault(f"cluster {cluster} is missing")

    kinds = Counter()
    for cluster in sorted(contents):
        held = Counter({cell_type: number for cell_type, number in contents[cluster].items()
                        if cell_type in MIXES["general"]})
        matched = [mix for mix, wanted_mix in MIXES.items() if held == Counter(wanted_mix)]
        if matched:
            kinds[matched[0]] += 1
            continue
        def difference(mix):
            wanted_mix = Counter(MIXES[mix])
            return sum(((held - wanted_mix) + (wanted_mix - held)).values())

        nearest = min(MIXES, key=difference)
        lacks = Counter(MIXES[nearest]) - held
        extra = held - Counter(MIXES[nearest])
        text = f"cluster {cluster} holds neither mix, against {nearest} it lacks "
        text += ", ".join(f"{cell_type} {number}" for cell_type, number in sorted(lacks.items())) or "nothing"
        if extra:
            text += " and has extra "
            text += ", ".join(f"{cell_type} {number}" for cell_type, number in sorted(extra.items()))
        item.fault(text)
        kinds["neither"] += 1

    for cluster in sorted(contents):
        flops, highs = contents[cluster]["flop"], contents[cluster]["tiehi"]
        if flops > 1 or highs != flops:
            item.fault(f"cluster {cluster} holds {flops} flops and {highs} tie-high cells")
        if contents[cluster]["tie"] == 0:
            item.fault(f"cluster {cluster} holds no tie-low cell")

    summary = f"{len(contents)} clusters, {kinds['general']} general, {kinds['east']} east"
    if kinds["neither"]:
        summary += f", {kinds['neither']} neither"
    return item.close(summary)


def check_flops(spares, parsed):
    item = Item("flops")
    clocks = Counter()
    for name, (_, cell_type, _) in sorted(parsed.items()):
        if cell_type != "flop":
            continue
        clock_pin = spares[name]["pins"].get("CLK")
        if clock_pin is None or clock_pin["net"] == "":
            item.fault(f"{name} has no clock net")
            continue
        if clock_pin["clock"] not in FLOPS:
            root = clock_pin["clock"] or "no clock port"
            item.fault(f"{name} CLK on {clock_pin['net']} traces to {root}")
            continue
        clocks[clock_pin["clock"]] += 1
    for clock, wanted in FLOPS.items():
        if clocks[clock] != wanted:
            item.fault(f"{clocks[clock]} spare flops on {clock}, {wanted} wanted")
    summary = ", ".join(f"{clock} {clocks[clock]} ({wanted} wanted)" for clock, wanted in FLOPS.items())
    return item.close(summary)


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def check_reach(spares, parsed, work, judged=True):
    item = Item("reach" if judged else "reach (reported, not judged)")
    names, _, labels, points = spare_plan.read_cells(os.path.join(work, "cells.csv"),
                                                     os.path.join(work, "edges.csv"))
    if len(names) == 0:
        raise Unreadable("cells.csv holds no cell")

    gates = defaultdict(list)
    for name, (cluster, cell_type, _) in parsed.items():
        if cell_type in GATES:
            gates[cluster].append((float(spares[name]["x_centre"]), float(spares[name]["y_centre"])))
    clusters = sorted(gates)
    if not clusters:
        item.fault("no cluster holds a gate")
        return item.close("no cluster centre")
    centres = numpy.array([numpy.mean(gates[cluster], axis=0) for cluster in clusters])

    labels = numpy.array(labels)
    bounds = numpy.array([spare_plan.REACH.get(label, spare_plan.FAR_REACH) for label in labels])
    distance = numpy.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    nearest = distance.argmin(axis=1)
    reach = distance[numpy.arange(len(names)), nearest]
    within = distance <= bounds[:, None]

    width = max(len(label) for label in labels)
    for label in sorted(set(labels)):
        members = numpy.flatnonzero(labels == label)
        worst = members[reach[members].argmax()]
        say(f"reach {label:<{width}} {len(members):6d} cells, worst {reach[worst]:6.1f} um "
            f"(bound {bounds[worst]:.0f} um) at {names[worst]}, cluster {clusters[nearest[worst]]}")
    margin = bounds - reach
    worst = int(margin.argmin())
    say(f"reach worst overall {names[worst]} ({labels[worst]}) {reach[worst]:.1f} um from cluster "
        f"{clusters[nearest[worst]]}, bound {bounds[worst]:.0f} um, margin {margin[worst]:.1f} um")

    misses = numpy.flatnonzero(margin < 0)
    misses = misses[numpy.argsort(margin[misses])]
    with open(os.path.join(work, "misses.csv"), "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["name", "unit", "distance", "bound", "x", "y", "cluster"])
        for cell in misses:
            item.fault(f"miss {names[cell]} ({labels[cell]}) {reach[cell]:.1f} um > {bounds[cell]:.0f} um "
                       f"at ({points[cell][0]:.1f}, {points[cell][1]:.1f}), "
                       f"nearest cluster {clusters[nearest[cell]]}")
            writer.writerow([names[cell], labels[cell], f"{reach[cell]:.1f}", f"{bounds[cell]:.0f}",
                             f"{points[cell][0]:.3f}", f"{points[cell][1]:.3f}", clusters[nearest[cell]]])

    # Cells that only one cluster reaches. check_spares_bad.sh removes the
    # cluster with the most of them.
    alone = within & (within.sum(axis=1) == 1)[:, None]
    with open(os.path.join(work, "reach.csv"), "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["cluster", "x", "y", "cells", "alone"])
        for index, cluster in enumerate(clusters):
            writer.writerow([cluster, f"{centres[index][0]:.3f}", f"{centres[index][1]:.3f}",
                             int(within[:, index].sum()), int(alone[:, index].sum())])

    if len(misses):
        faults = item.close(f"{len(misses)} of {len(names)} cells beyond their bound")
    else:
        faults = item.close(f"{len(names)} cells within their bound of {len(clusters)} clusters")
    return faults if judged else 0


# ----------------------------------------------------------------------------
# Unused and held
# ----------------------------------------------------------------------------
def on_own_tie(pin, cluster):
    match = re.match(rf"^spare_{cluster}_low_(\d+)$", pin["net"])
    return bool(match) and pin["driver"] == f"spare_{cluster}_tie_{match.group(1)}/L_LO"


def check_unused(spares, parsed, nets):
    item = Item("unused")
    inputs = outputs = held = flops = 0
    for name, (cluster, cell_type, number) in sorted(parsed.items()):
        spare = spares[name]
        pins = spare["pins"]
        if cell_type in GATES or cell_type == "diode":
            for pin_name, pin in sorted(pins.items()):
                if pin["direction"] == "INPUT":
                    inputs += 1
                    if not on_own_tie(pin, cluster):
                        item.fault(f"{name}/{pin_name} on net '{pin['net']}' (driver '{pin['driver']}'), "
                                   f"no tie-low of cluster {cluster}")
                else:
                    outputs += 1
                    if pin["net"]:
                        item.fault(f"{name}/{pin_name} drives net {pin['net']}")
        elif cell_type in ("tie", "tiehi"):
            side = "low" if cell_type == "tie" else "high"
            wanted = f"spare_{cluster}_{side}_{number}"
            if [pin["net"] for pin in pins.values() if pin["direction"] == "OUTPUT"] != [wanted]:
                item.fault(f"{name} does not drive {wanted}")
        elif cell_type == "flop":
            flops += 1
            if "D" not in pins or not on_own_tie(pins["D"], cluster):
                data_net = pins.get("D", {}).get("net", "")
                item.fault(f"{name}/D on net '{data_net}', no tie-low of cluster {cluster}")
            high = pins.get("RESET_B", {})
            if (high.get("net") != f"spare_{cluster}_high_0"
                    or high.get("driver") != f"spare_{cluster}_tiehi_0/L_HI"):
                item.fault(f"{name}/RESET_B on net '{high.get('net', '')}' "
                           f"(driver '{high.get('driver', '')}'), not on spare_{cluster}_high_0")
            for pin_name in ("SCD", "SCE", "Q"):
                if not pins.get(pin_name, {}).get("net"):
                    item.fault(f"{name}/{pin_name} is open, so the flop is on no scan chain")

        if cell_type == "flop":
            if spare["dont_touch"] != "0" or spare["status"] == "FIRM":
                item.fault(f"{name} has dont_touch {spare['dont_touch']} and status {spare['status']}, "
                           f"wanted neither")
        else:
            held += 1
            if spare["dont_touch"] != "1" or spare["status"] != "FIRM":
                item.fault(f"{name} has dont_touch {spare['dont_touch']} and status {spare['status']}, "
                           f"wanted 1 and FIRM")

    ties = 0
    worst = 0
    for net_name, net in sorted(nets.items()):
        if not re.match(r"^spare_\d+_(low|high)_\d+$", net_name):
            continue
        ties += 1
        worst = max(worst, net["inputs"])
        if net["inputs"] > TIE_LOADS:
            item.fault(f"tie net {net_name} holds {net['inputs']} inputs, at most {TIE_LOADS}")
        if net["others"]:
            item.fault(f"tie net {net_name} also feeds {net['others']} other pins ({net['other_example']})")
    return item.close(f"{inputs} gate and diode inputs on ties, {outputs} gate outputs, {ties} tie nets "
                      f"of at most {worst} inputs, {held} held cells, {flops} flops")


# ----------------------------------------------------------------------------
# Reference layout
# ----------------------------------------------------------------------------
def check_reference(spares, reference, reference_path):
    item = Item("reference")
    rebuilt = 0
    for name, old in sorted(reference.items()):
        new = spares.get(name)
        if new is None:
            item.fault(f"{name} ({old['master']}) is missing")
            continue
        for key in ("master", "x", "y", "orientation"):
            if new[key] != old[key]:
                item.fault(f"{name} {key} {new[key]}, was {old[key]}")
        flop = SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "flop"
        for pin_name, old_pin in sorted(old["pins"].items()):
            new_pin = new["pins"].get(pin_name)
            if new_pin is None:
                item.fault(f"{name}/{pin_name} is missing")
                continue
            if flop and pin_name == "CLK":
                if new_pin["clock"] != old_pin["clock"]:
                    item.fault(f"{name}/CLK on {new_pin['clock'] or 'no clock'}, was {old_pin['clock']}")
                rebuilt += new_pin["net"] != old_pin["net"]
            elif flop and pin_name not in FLOP_FIXED_PINS:
                rebuilt += new_pin["net"] != old_pin["net"]
            elif new_pin["net"] != old_pin["net"]:
                item.fault(f"{name}/{pin_name} on net '{new_pin['net']}', was '{old_pin['net']}'")
    for name in sorted(set(spares) - set(reference)):
        item.fault(f"{name} ({spares[name]['master']}) is not in the reference")
    if rebuilt:
        say(f"reference {rebuilt} scan or clock pins of spare flops on other nets, not judged")
    return item.close(f"{len(reference)} spares of {reference_path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="judge the spare clusters of a layout")
    parser.add_argument("--work", required=True, help="folder of check_spares.tcl's dumps")
    parser.add_argument("--reference", help="spares.csv of another layout")
    parser.add_argument("--reach-reported", action="store_true",
                        help="report the reach without judging it (an ECO layout, whose new cells "
                        "the base's plan did not know)")
    args = parser.parse_args()

    for file_name in ("cells.csv", "edges.csv", "spares.csv", "spare_nets.csv"):
        if not os.path.isfile(os.path.join(args.work, file_name)):
            raise Unreadable(f"{os.path.join(args.work, file_name)} is missing")
    spares = read_spares(os.path.join(args.work, "spares.csv"))
    nets = read_nets(os.path.join(args.work, "spare_nets.csv"))
    reference = reference_clusters = None
    if args.reference:
        reference = read_spares(args.reference)
        reference_clusters = {int(match.group(1)) for match in map(SPARE_NAME.match, reference) if match}

    naming = Item("names")
    parsed = by_cluster(spares, naming)
    faults = naming.close(f"{len(spares)} spare instances")
    faults += check_count(spares, parsed, reference_clusters)
    faults += check_flops(spares, parsed)
    faults += check_reach(spares, parsed, args.work, judged=not args.reach_reported)
    faults += check_unused(spares, parsed, nets)
    if reference is not None:
        faults += check_reference(spares, reference, args.reference)
    return faults


if __name__ == "__main__":
    try:
        total = main()
    except Unreadable as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(2)
    except Exception as error:
        # A crash would exit 1 and read as a judged failure
        say(f"cannot run: {type(error).__name__}: {error}")
        say("FAIL")
        sys.exit(2)
    say("PASS" if total == 0 else "FAIL")
    sys.exit(0 if total == 0 else 1)
