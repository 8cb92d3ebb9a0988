#!/usr/bin/env python3
# ============================================================================
# eco_count.py
# Size of an ECO from its sign-off report
# ============================================================================

import argparse
import json
import sys

FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved"]
LIMIT = 300


def parse_arguments():
    parser = argparse.ArgumentParser(description="Sum of the frozen check's cell figures against the ECO limit")
    parser.add_argument("report", help="the sign-off run's report.json (build/signoff/NAME/report.json)")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cells an ECO may touch")
    return parser.parse_args()


def fail(message):
    print(f"eco count: {message}")
    print("ECO COUNT FAIL")
    sys.exit(1)


# The figures stand among the run's figures and under the frozen check.
def read_figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is no sign-off report")
    found = dict(report.get("figures") or {})
    frozen = (report.get("checks") or {}).get("frozen") or {}
    for name, value in (frozen.get("figures") or {}).items():
        found.setdefault(name, value)
    figures = {}
    for name in FIGURES:
        value = found.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
            fail(f"{path} gives no figure {name}: was the frozen check run?")
        figures[name] = int(value)
    return figures


def main():
    arguments = parse_arguments()
    figures = read_figures(arguments.report)
    total = sum(figures.values())
    print("eco count: " + ", ".join(f"{name} {value}" for name, value in figures.items())
          + f", {total} in all against {arguments.limit}")
    if total > arguments.limit:
        print("ECO COUNT FAIL")
        return 1
    print("ECO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
