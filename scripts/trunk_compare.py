#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# trunk_compare.py  --  trunk lengths of an ECO against its release
# ---------------------------------------------------------------------------
"""Compares the per-net wire lengths of two trunk reports.

Every trunk net of the release must be in the ECO's report with the same
length on each layer and width, within the report's 0.1 um rounding, and
the ECO may add no trunk net.
"""

import re
import sys

NET_LINE = re.compile(r"^  (\S+)\s+(\S+)\s+((?:met\d \d+\.\d+: \d+\.\d+(?:, )?)+)$")
PIECE = re.compile(r"(met\d) (\d+\.\d+): (\d+\.\d+)")
TOLERANCE_UM = 0.1


def read(path):
    nets = {}
    in_table = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("  net ") and "layer width: length" in line:
                in_table = True
                continue
            if not in_table:
                continue
            if not line.strip():
                break
            match = NET_LINE.match(line)
            if not match:
                sys.exit(f"TRUNK LENGTHS ERROR: unread line in {path}: {line.strip()}")
            pieces = {}
            for layer, width, length in PIECE.findall(match.group(3)):
                pieces[(layer, width)] = float(length)
            nets[match.group(1)] = pieces
    if not in_table or not nets:
        sys.exit(f"TRUNK LENGTHS ERROR: no per-net table in {path}")
    return nets


def main():
    release_path, eco_path = sys.argv[1:3]
    release = read(release_path)
    eco = read(eco_path)
    problems = []
    for net, pieces in release.items():
        if net not in eco:
            problems.append(f"{net} is missing")
            continue
        for key in sorted(set(pieces) | set(eco[net])):
            before = pieces.get(key, 0.0)
            after = eco[net].get(key, 0.0)
            if abs(before - after) > TOLERANCE_UM:
                problems.append(f"{net} {key[0]} {key[1]}: {before:.1f} um before, {after:.1f} um after")
    for net in eco:
        if net not in release:
            problems.append(f"{net} is new")
    print(f"{len(release)} trunk nets in {release_path}, {len(eco)} in {eco_path}")
    for problem in problems[:50]:
        print(f"  differs: {problem}")
    if problems:
        print(f"TRUNK LENGTHS DIFFER: {len(problems)} items")
        sys.exit(1)
    print("TRUNK LENGTHS EQUAL")


if __name__ == "__main__":
    main()
