#!/usr/bin/env python3
# ============================================================================
# spare_added.py
# Reach of the cells added since an earlier database
# ============================================================================

import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import spare_plan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="distance of each added cell to its nearest spare cluster")
    parser.add_argument("--work", required=True, help="check_spares.tcl's folder on the later layout")
    parser.add_argument("--names", required=True, help="instance names of the earlier database")
    args = parser.parse_args()

    for name in ("cells.csv", "edges.csv", "reach.csv"):
        if not os.path.isfile(os.path.join(args.work, name)):
            sys.exit(f"spare_added: no {name} in {args.work}")
    with open(args.names) as source:
        earlier = {line.strip() for line in source if line.strip()}
    if not earlier:
        sys.exit(f"spare_added: {args.names} holds no name")

    names, _, labels, points = spare_plan.read_cells(os.path.join(args.work, "cells.csv"),
                                                     os.path.join(args.work, "edges.csv"))
    clusters, centres = [], []
    with open(os.path.join(args.work, "reach.csv")) as source:
        for row in csv.DictReader(source):
            clusters.append(row["cluster"])
            centres.append((float(row["x"]), float(row["y"])))
    if not centres:
        sys.exit("spare_added: reach.csv holds no cluster")
    centres = numpy.array(centres)

    added = [index for index, name in enumerate(names) if name not in earlier]
    print(f"SPARE_ADDED {len(added)} of {len(names)} cells are not in the earlier database")
    rows = []
    for index in added:
        distance = numpy.sqrt(((centres - points[index]) ** 2).sum(axis=1))
        nearest = int(distance.argmin())
        bound = spare_plan.REACH.get(labels[index], spare_plan.FAR_REACH)
        rows.append((bound - distance[nearest], names[index], labels[index], distance[nearest], bound,
                     clusters[nearest]))
    for margin, name, label, distance, bound, cluster in sorted(rows):
        print(f"SPARE_ADDED {name:<40} {label:<12} {distance:6.1f} um of {bound:.0f} um, "
              f"margin {margin:6.1f} um, cluster {cluster}")


if __name__ == "__main__":
    main()
