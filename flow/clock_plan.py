#!/usr/bin/env python3
"""Delay plan for the clock leaves of the routed trees (flow/clock_balance.tcl).

Each core_clk leaf (the tree cell that drives register or macro clock pins)
may take k delay steps of STEP ns, k whole and at least minus the steps that
earlier rounds of the balance gave it (those can be taken back). The ctl_clk tree moves
as one node, by delay at its root. The plan finds steps such that

- every core_clk sink lies in one window of WIDTH ns (late latency, slow
  corner, without derates, as the clock check reads it);
- the midpoint of ctl_clk's sinks lies within GAP ns of the window's midpoint;
- every path of the setup list (slow corner) keeps SETUP_MARGIN ns of slack
  after its launch leaf is delayed against its capture leaf, with latencies
  read without derates and the paths' slack divided by the late derate;
- every path of the hold list (fast corner) keeps HOLD_MARGIN ns, less
  HOLD_ALLOW ns that the hold repair after the balance takes back. A step
  delays the fast corner by FAST_RATIO of its slow delay.

All of these are difference constraints on whole steps, so the plan is the
least solution of a system solved by Bellman-Ford, which is exact for whole
numbers. The window's upper edge lies on a grid of offset T0 and pitch STEP;
ten offsets are tried, and the plan with the fewest steps stands. Leaves that
also drive tree cells or clock gates are held at zero steps, since a delay
there would move the trees below them. Paths from or to a port, or into a
clock gate's enable, have a fixed end.

Inputs (written by flow/clock_balance.tcl):
  sinks: "clock leaf latency_ns held removable" per sink, held 1 for a leaf
         held at zero, removable the steps that earlier rounds gave the leaf
  setup: "launch_leaf capture_leaf slack_ns" per path, '-' for a fixed end
  hold:  the same at the fast corner
Output: "leaf steps" per leaf with steps other than 0, "ctl_clk steps" for the root, and
a summary line "PLAN width T spread steps leaves". Exit status 1 when no plan
exists up to the widest window tried, 2 on unreadable input.
"""
import argparse
import math
import sys


def read_rows(path, fields):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if len(parts) != fields:
                sys.stderr.write(f"{path}:{number}: expected {fields} fields: {line}")
                sys.exit(2)
            rows.append(parts)
    return rows


def solve(leaves, ctl, setup, hold, args, width, offset):
    """Least whole steps per leaf, or None. x = -steps, edge (i, j, w): x_j - x_i <= w."""
    step = args.step
    floor = math.floor
    source, zero, top = "#source", "#zero", "#top"
    edges = []
    names = list(leaves) + ([ctl["name"]] if ctl else []) + [zero, top]
    for name in names:
        edges.append((source, name, leaves[name]["removable"] if name in leaves else 0))
    edges.append((zero, source, 0))
    for name, leaf in leaves.items():
        if leaf["held"]:
            edges.append((name, zero, 0))
        # hi + step*k <= T0 + step*t  and  T0 + step*t - width <= lo + step*k
        edges.append((name, top, floor((offset - leaf["hi"]) / step + 1e-9)))
        edges.append((top, name, floor((leaf["lo"] + width - offset) / step + 1e-9)))
    if ctl:
        middle = (ctl["lo"] + ctl["hi"]) / 2.0
        edges.append((top, ctl["name"], floor((args.gap + width / 2.0 + middle - offset) / step + 1e-9)))
        edges.append((ctl["name"], top, floor((args.gap - middle - width / 2.0 + offset) / step + 1e-9)))
    for launch, capture, slack in setup:
        edges.append((launch, capture, floor((slack - args.setup_margin) / step + 1e-9)))
    for launch, capture, slack in hold:
        allowed = (slack - args.hold_margin + args.hold_allow) / args.fast_ratio
        edges.append((capture, launch, floor(allowed / step + 1e-9)))

    dist = {name: 10 ** 9 for name in names}
    dist[source] = 0
    for _ in range(len(dist) + 1):
        changed = False
        for i, j, w in edges:
            if dist[i] + w < dist[j]:
                dist[j] = dist[i] + w
                changed = True
        if not changed:
            break
    if changed or dist[zero] < 0:
        return None
    steps = {name: -dist[name] for name in names if name not in (zero, top)}
    for name, leaf in leaves.items():
        if steps[name] < -leaf["removable"]:
            return None
    return steps, offset - step * dist[top]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=float, default=0.28)
    parser.add_argument("--widest", type=float, default=0.45)
    parser.add_argument("--step", type=float, default=0.05)
    parser.add_argument("--gap", type=float, default=0.12)
    parser.add_argument("--setup-margin", type=float, default=0.03)
    parser.add_argument("--hold-margin", type=float, default=0.03)
    parser.add_argument("--hold-allow", type=float, default=0.10)
    parser.add_argument("--fast-ratio", type=float, default=0.6)
    parser.add_argument("--derate", type=float, default=1.0,
                        help="late derate of the paths' slack: a step of delay costs this much slack")
    args = parser.parse_args()

    leaves = {}
    ctl = None
    for clock, leaf, latency, held, removable in read_rows(args.sinks, 5):
        latency = float(latency)
        if clock == "ctl_clk":
            if ctl is None:
                ctl = {"name": "ctl_clk", "lo": latency, "hi": latency}
            ctl["lo"] = min(ctl["lo"], latency)
            ctl["hi"] = max(ctl["hi"], latency)
            continue
        if clock != "core_clk":
            sys.stderr.write(f"unknown clock {clock}\n")
            sys.exit(2)
        entry = leaves.setdefault(leaf, {"lo": latency, "hi": latency, "held": False,
                                         "removable": int(removable)})
        entry["lo"] = min(entry["lo"], latency)
        entry["hi"] = max(entry["hi"], latency)
        entry["held"] = entry["held"] or held == "1"
    if not leaves:
        sys.stderr.write("no core_clk sink\n")
        sys.exit(2)

    def node(name):
        if name == "-":
            return "#zero"
        if name in leaves or (ctl and name == "ctl_clk"):
            return name
        return "#zero"

    pairs = {}
    for key in ("setup", "hold"):
        pairs[key] = []
        for launch, capture, slack in read_rows(getattr(args, key), 3):
            launch, capture = node(launch), node(capture)
            if launch != capture:
                pairs[key].append((launch, capture, float(slack) / args.derate))

    width = args.width
    while width <= args.widest + 1e-9:
        best = None
        for tenth in range(10):
            result = solve(leaves, ctl, pairs["setup"], pairs["hold"], args, width, args.step * tenth / 10.0)
            if result is None:
                continue
            steps, top = result
            total = sum(abs(value) for value in steps.values())
            if best is None or total < best[0]:
                best = (total, steps, top)
        if best is not None:
            total, steps, top = best
            low = min(leaf["lo"] + args.step * steps[name] for name, leaf in leaves.items())
            high = max(leaf["hi"] + args.step * steps[name] for name, leaf in leaves.items())
            with open(args.out, "w") as handle:
                for name in sorted(steps):
                    if steps[name] != 0:
                        handle.write(f"{name} {steps[name]}\n")
            delayed = sum(1 for name in leaves if steps[name] != 0)
            print(f"PLAN width {width:.3f} top {top:.3f} spread {high - low:.3f} steps {total} "
                  f"leaves {delayed} of {len(leaves)} ctl_clk {steps.get('ctl_clk', 0)} "
                  f"pairs {len(pairs['setup'])} setup {len(pairs['hold'])} hold")
            return 0
        width += 0.01
    print(f"PLAN none up to width {args.widest:.3f}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
