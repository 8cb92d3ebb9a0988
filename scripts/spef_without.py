#!/usr/bin/env python3
# ============================================================================
# spef_without.py
# Copy of a SPEF file without the named nets
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("nets", help="file of net names, one a line")
    args = parser.parse_args()

    with open(args.nets) as listing:
        names = {line.strip().replace("\\", "") for line in listing if line.strip()}

    # Nets are named through the name map, or in full where it lacks them
    indices = set()
    dropped = 0
    section = ""
    skipping = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = key in indices or key.replace("\\", "") in names
                dropped += skipping
            elif section == "map" and line[:2].startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in names:
                    indices.add(index)
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False

    if section != "nets":
        sys.exit(f"spef_without: no *D_NET section in {args.source}")
    print(f"spef_without: {dropped} of {len(names)} nets left out", file=sys.stderr)


if __name__ == "__main__":
    main()
