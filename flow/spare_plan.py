#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare-cell cluster sites from the global placement
# ============================================================================
"""Reads the cells of the global placement and the macro boxes, and writes
one line for each spare cluster: its site, kind, unit and spare flops."""

import argparse
import csv
import sys

import numpy

# Reach of a cluster in um, by unit; other units get the default. dice_post,
# where the result fields are packed, is held closest, so that a mask of a
# whole field finds a spare within reach of each bit.
REACH = {"u_post": 50.0, "u_cordic": 100.0, "u_out": 100.0, "u_regs": 100.0, "u_project": 100.0}
FAR_REACH = 200.0

# Share of the reach that the plan uses. Cells move in detailed placement
# and in the later repairs, and a cluster's centre is not its site, so the
# plan keeps a fifth of the reach in hand for the check on the layout: with
# a tenth, detailed placement moved a resizer buffer of dice_regs 16 um
# and took it from 89.5 to 107.9 um of its nearest cluster.
PLAN_SHARE = 0.8

# Radius within which the cells around a site name its unit
UNIT_RADIUS = 100.0

# East strip units get the larger mix
EAST_UNITS = ("u_cordic", "u_post", "u_out")

GRID = 20.0
HALO = 12.0

CORE_FLOPS = 8
CONTROL_FLOPS = 4


def read_cells(cells_path, edges_path):
    """Names, unit labels and centres of the cells. A register's unit is in
    its name; logic takes the units of the registers that it feeds, through
    other logic, and is 'shared' if it feeds several and 'top' if none."""
    names, kinds, own, points = [], [], [], []
    with open(cells_path) as source:
        for row in csv.DictReader(source):
            names.append(row["name"])
            kinds.append(row["kind"])
            own.append(row["unit"])
            points.append((float(row["x"]), float(row["y"])))
    index = {name: number for number, name in enumerate(names)}
    sinks = [[] for _ in names]
    with open(edges_path) as source:
        for row in csv.DictReader(source):
            driver, load = index.get(row["driver"]), index.get(row["load"])
            if driver is not None and load is not None:
                sinks[driver].append(load)

    reach = [None] * len(names)
    for start in range(len(names)):
        if kinds[start] != "logic" or reach[start] is not None:
            continue
        stack = [(start, False)]
        opened = set()
        while stack:
            cell, done = stack.pop()
            if reach[cell] is not None:
                continue
            if not done:
                if cell in opened:
                    continue
                opened.add(cell)
                stack.append((cell, True))
                for sink in sinks[cell]:
                    if kinds[sink] == "logic" and reach[sink] is None and sink not in opened:
                        stack.append((sink, False))
                continue
            found = set()
            for sink in sinks[cell]:
                if kinds[sink] == "register":
                    found.add(own[sink])
                elif kinds[sink] == "logic" and reach[sink] is not None:
                    found |= reach[sink]
            reach[cell] = frozenset(found)

    units = []
    for number, kind in enumerate(kinds):
        if kind == "register":
            units.append(frozenset([own[number]]))
        elif kind == "clock":
            units.append(frozenset(["clock"]))
        else:
            units.append(reach[number] or frozenset(["top"]))
    labels = [next(iter(unit)) if len(unit) == 1 else "shared" for unit in units]
    return names, units, labels, numpy.array(points)


def wire_points(names, labels, points, edges_path, boxes):
    """Midpoints of the connections longer than two grid steps, each with
    the unit of its load. Repair puts its buffers and hold cells on such
    wires, often halfway, after the spares stand. Points in a macro or its
    halo are left out, since no cell can stand there."""
    index = {name: number for number, name in enumerate(names)}
    extra, extra_labels = [], []
    with open(edges_path) as source:
        for row in csv.DictReader(source):
            driver, load = index.get(row["driver"]), index.get(row["load"])
            if driver is None or load is None:
                continue
            delta = points[load] - points[driver]
            if (delta * delta).sum() <= (2 * GRID) ** 2:
                continue
            middle = (points[load] + points[driver]) / 2
            if any(bx0 - HALO < middle[0] < bx1 + HALO and by0 - HALO < middle[1] < by1 + HALO
                   for bx0, by0, bx1, by1 in boxes):
                continue
            extra.append(middle)
            extra_labels.append(labels[load])
    return numpy.array(extra).reshape(-1, 2), extra_labels


def read_boxes(path):
    boxes = []
    with open(path) as source:
        for row in csv.DictReader(source):
            boxes.append([float(row[key]) for key in ("x0", "y0", "x1", "y1")])
    return boxes


def candidates(core, boxes):
    x0, y0, x1, y1 = core
    xs = numpy.arange(x0 + GRID / 2, x1 - GRID / 2, GRID)
    ys = numpy.arange(y0 + GRID / 2, y1 - GRID / 2, GRID)
    grid = numpy.array([(x, y) for x in xs for y in ys])
    free = numpy.ones(len(grid), dtype=bool)
    for bx0, by0, bx1, by1 in boxes:
        inside = ((grid[:, 0] > bx0 - HALO) & (grid[:, 0] < bx1 + HALO)
                  & (grid[:, 1] > by0 - HALO) & (grid[:, 1] < by1 + HALO))
        free &= ~inside
    return grid[free]


def cover(sites, points, reach):
    # Squared distances row by row, to keep the matrix boolean
    result = numpy.zeros((len(sites), len(points)), dtype=bool)
    limit = reach * reach
    for index, site in enumerate(sites):
        delta = points - site
        result[index] = (delta * delta).sum(axis=1) <= limit
    return result


def greedy_sites(grid, points, reach):
    """Each next site covers most of the cells not yet within reach."""
    matrix = cover(grid, points, reach)
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        gains = matrix[:, uncovered].sum(axis=1)
        best = int(gains.argmax())
        if gains[best] == 0:
            # A cell out of reach of every grid point stands where a site can go
            lone = int(numpy.flatnonzero(uncovered)[0])
            site = points[lone]
            grid = numpy.vstack([grid, site])
            delta = points - site
            matrix = numpy.vstack([matrix, (delta * delta).sum(axis=1) <= reach * reach])
            continue
        chosen.append(grid[best])
        uncovered &= ~matrix[best]
    return numpy.array(chosen)


def prune(sites, points, reach):
    """Drops sites whose every cell is within reach of another site, the
    site with the fewest cells of its own first."""
    if len(sites) == 0:
        return sites
    matrix = cover(sites, points, reach)
    keep = numpy.ones(len(sites), dtype=bool)
    while True:
        counts = matrix[keep].sum(axis=0)
        spare = [index for index in numpy.flatnonzero(keep)
                 if (counts[matrix[index]] > 1).all()]
        if not spare:
            return sites[keep]
        own = [matrix[index].sum() for index in spare]
        keep[spare[int(numpy.argmin(own))]] = False


def main():
    parser = argparse.ArgumentParser(description="plan spare-cell clusters")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--core", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--existing", nargs="+", help="clusters.csv files of the sites already built; "
                        "only sites for the cells that they leave out of reach are written, with no "
                        "spare flop")
    args = parser.parse_args()

    core = [float(value) for value in args.core.split(",")]
    names, units, labels, points = read_cells(args.cells, args.edges)
    boxes = read_boxes(args.macros)
    if len(points) == 0:
        sys.exit("spare_plan: no cells")
    grid = candidates(core, boxes)
    wires, wire_labels = wire_points(names, labels, points, args.edges, boxes)
    points = numpy.vstack([points, wires])
    labels = list(labels) + wire_labels
    reach = numpy.array([REACH.get(label, FAR_REACH) for label in labels]) * PLAN_SHARE

    # Sites already built count as chosen
    existing = numpy.zeros((0, 2))
    first = 0
    if args.existing:
        rows = []
        for path in args.existing:
            with open(path) as source:
                rows += list(csv.DictReader(source))
        existing = numpy.array([(float(row["x"]), float(row["y"])) for row in rows]).reshape(-1, 2)
        first = max((int(row["cluster"]) for row in rows), default=-1) + 1

    # Closest reach first; each later pass covers the cells that the sites
    # so far leave out of its own reach
    sites = existing
    for bound in sorted(set(reach)):
        group = points[reach == bound]
        left = numpy.ones(len(group), dtype=bool)
        if len(sites):
            left = ~cover(sites, group, bound).any(axis=0)
        if left.any():
            found = greedy_sites(grid, group[left], bound)
            sites = numpy.vstack([sites, prune(found, group[left], bound)])
    sites = sites[len(existing):]

    # Unit of a site: the most common among the cells within UNIT_RADIUS,
    # or the nearest cell's
    unit_array = numpy.array(labels)
    site_units = []
    for site in sites:
        delta = points - site
        distance = numpy.sqrt((delta * delta).sum(axis=1))
        close = unit_array[distance <= UNIT_RADIUS]
        if len(close):
            values, counts = numpy.unique(close, return_counts=True)
            site_units.append(str(values[counts.argmax()]))
        else:
            site_units.append(str(unit_array[distance.argmin()]))

    # Spare flops: core_clk ones at the sites nearest dice_post and
    # dice_out, ctl_clk ones at those nearest dice_regs
    flops = [""] * len(sites)

    def nearest_sites(unit_names, count, clock):
        mask = numpy.isin(unit_array, unit_names)
        centre = points[mask].mean(axis=0)
        order = numpy.argsort(numpy.sqrt(((sites - centre) ** 2).sum(axis=1)))
        taken = 0
        for index in order:
            if flops[index] == "" and taken < count:
                flops[index] = clock
                taken += 1

    if not args.existing:
        nearest_sites(["u_post", "u_out"], CORE_FLOPS, "core_clk")
        nearest_sites(["u_regs"], CONTROL_FLOPS, "ctl_clk")

    with open(args.out, "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["cluster", "x", "y", "kind", "unit", "flop"])
        for index, site in enumerate(sites):
            kind = "east" if site_units[index] in EAST_UNITS else "general"
            writer.writerow([first + index, f"{site[0]:.2f}", f"{site[1]:.2f}", kind, site_units[index],
                             flops[index]])
    print(f"spare_plan: {len(points) - len(wires)} cells, {len(wires)} wire midpoints")
    print(f"spare_plan: {len(sites)} {'more ' if args.existing else ''}clusters, "
          f"{sum(1 for unit in site_units if unit in EAST_UNITS)} in the east strip")


if __name__ == "__main__":
    main()
