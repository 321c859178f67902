# ---------------------------------------------------------------------------
# handoff_gds.py  --  hand-off GDS read back against the abstract
# ---------------------------------------------------------------------------
# Run as: klayout -b -r flow/handoff_gds.py -rd gds=FILE -rd lef=FILE
#         -rd top=NAME -rd masters=FILE
import re
import sys

import klayout.db as db

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff gds: {message}")


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
with open(lef) as file:
    abstract = file.read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", abstract, re.M)
if not size:
    sys.exit(f"handoff gds: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", abstract, re.M))

expected = {}
with open(masters) as file:
    for line in file:
        name, count = line.split()
        expected[name] = int(count)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"handoff gds: top cells {tops}, expected only {top}")
cell = layout.cell(top)

box = cell.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"outline {box} against {width} x {height} in the abstract")

# Every cell is drawn, so the macros and the cells are merged, and each
# master is placed as often as in the database.
empty = [layout.cell(index).name for index in cell.called_cells() if layout.cell(index).bbox().empty()]
if empty:
    fail(f"{len(empty)} cells without shapes, such as {sorted(empty)[:5]}")

counts = {}
for instance in cell.each_inst():
    name = instance.cell.name
    if name in expected:
        counts[name] = counts.get(name, 0) + instance.size()
for name, count in sorted(expected.items()):
    if counts.get(name, 0) != count:
        fail(f"{counts.get(name, 0)} placements of {name}, {count} in the database")

labels = set()
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(pins - labels)
if missing:
    fail(f"{len(missing)} pins of the abstract have no label, such as {missing[:5]}")

print(f"handoff gds: {top}, {width} x {height} um, {len(list(cell.called_cells()))} cells, "
      f"{sum(counts.values())} placements as in the database, {len(pins & labels)} of {len(pins)} pins labelled")
if failures:
    print(f"HANDOFF GDS FAIL: {len(failures)} problems")
    sys.exit(1)
print("HANDOFF GDS PASS")
