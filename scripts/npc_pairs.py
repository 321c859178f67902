# ---------------------------------------------------------------------------
# npc_pairs.py  --  cell pairs whose abutted npc breaks npc.2
# ---------------------------------------------------------------------------
# Run with the Python that holds the klayout module:
#   $PYTHON_EXE scripts/npc_pairs.py [cell GDS]
# Prints one line per master pair (left, right) that breaks the 0.27 um npc
# spacing when abutted in a row of either orientation.
import os
import sys
from collections import defaultdict

import klayout.db as db

SPACING = 270
STRIP = 600
CUT = 300

gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"),
    "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
layout = db.Layout()
layout.read(gds)
npc = layout.layer(95, 20)
boundary = layout.layer(236, 0)


def shape_key(region):
    return tuple(sorted(str(polygon) for polygon in region.each()))


# Edge strips
rights = defaultdict(list)
lefts = defaultdict(list)
for cell in layout.each_cell():
    if not cell.name.startswith("sky130_fd_sc_hd__"):
        continue
    outline = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    if outline.empty():
        continue
    shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
    for mirrored in (False, True):
        flip = db.Trans(0, True, 0, outline.top + outline.bottom) if mirrored else db.Trans()
        placed = shapes.transformed(flip)
        box = outline.transformed(flip)
        right = placed & db.Region(db.Box(box.right - STRIP, box.bottom - 500, box.right, box.top + 500))
        left = placed & db.Region(db.Box(box.left, box.bottom - 500, box.left + STRIP, box.top + 500))
        right = right.moved(-box.right, -box.bottom)
        left = left.moved(-box.left, -box.bottom)
        rights[(mirrored, shape_key(right))].append((cell.name, right))
        lefts[(mirrored, shape_key(left))].append((cell.name, left))

# Abutted pairs
# Only edges near the common boundary count, so that the strip's own cut
# lines raise nothing.
pairs = set()
for (mirrored, right_key), right_cells in rights.items():
    for (left_mirrored, left_key), left_cells in lefts.items():
        if mirrored != left_mirrored or not right_key or not left_key:
            continue
        merged = (right_cells[0][1] + left_cells[0][1]).merged()
        for pair in merged.space_check(SPACING).each():
            xs = [pair.first.p1.x, pair.first.p2.x, pair.second.p1.x, pair.second.p2.x]
            if all(abs(x) < STRIP - CUT for x in xs):
                pairs.update((a, b) for a, _ in right_cells for b, _ in left_cells)
                break

if not rights or not lefts:
    sys.exit(f"npc_pairs: no cell outline or npc found in {gds}")
for left, right in sorted(pairs):
    print(f"{left} {right}")
