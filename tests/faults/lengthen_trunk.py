#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lengthen_trunk.py  --  one trunk net made longer in a trunk report
# ---------------------------------------------------------------------------
"""Deliberate test bug: adds 5 um of met3 to the first trunk net listed in
the trunk report given, which the trunk length comparison must catch."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    match = re.match(r"^(  \S+\s+\S+\s+met3 \d+\.\d+: )(\d+\.\d+)(.*)$", line.rstrip("\n"))
    if match:
        lines[index] = f"{match.group(1)}{float(match.group(2)) + 5.0:.1f}{match.group(3)}\n"
        break
else:
    sys.exit(f"lengthen_trunk: no trunk net on met3 in {path}")
with open(path, "w") as handle:
    handle.writelines(lines)
