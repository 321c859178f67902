# ---------------------------------------------------------------------------
# antenna_gds_cases.py  --  layouts that the GDS antenna check must judge
# ---------------------------------------------------------------------------
# Run as: python3 tests/antenna/antenna_gds_cases.py FOLDER
#
# Writes three small layouts on the sky130 GDS layers, each one gate whose
# poly is stacked up to a 100 um met4 wire, and one diffusion of 1 um2
# (a diode) stacked up beside it:
#   joined_met4.gds  the diode's stack meets the met4 wire on met4: at met4
#                    the net holds the diode, limit PWL(1.0) = 3000, ratio
#                    about 1070: passes;
#   joined_met5.gds  the diode's stack ends on its own met4 pad, joined to
#                    the wire only by a met5 bridge: at met4 the gate has no
#                    diffusion, limit 400: fails on met4, and only there;
#   no_gate.gds      the same as joined_met5 without poly: a layout with
#                    no gate is not judged, and the check stops with an
#                    error, as it does for any layer it finds empty.
# and expected.txt with the figures the check must report for each.
# The layouts are generated, not drawn by hand; nothing here is from a kit.
import os
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
STACK = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
CUT = {"licon": 0.17, "mcon": 0.17, "via": 0.15, "via2": 0.2, "via3": 0.2, "via4": 0.8}
PAD = 0.6
GATE_UM2 = 0.15
WIRE = (0.0, 1.55, 100.0, 1.85)


def write(path, gate, diode_joined_on):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    def stack(x, y, layers):
        for layer in layers:
            half = CUT[layer] / 2 if layer in CUT else PAD / 2
            box(layer, x - half, y - half, x + half, y + half)

    # The gate: diffusion 1 um tall, poly 0.15 um wide across it, a poly
    # pad above it under the stack.
    box("diff", 0.0, -1.0, 1.0, 0.0)
    if gate:
        box("poly", 0.425, -1.2, 0.575, 1.7)
        box("poly", 0.2, 1.4, 0.8, 2.0)
    stack(0.5, 1.7, STACK)
    box("met4", *WIRE)

    # The diode: 1 um2 of diffusion with no poly, its stack beside the
    # wire's far end.
    box("diff", 110.0, 1.2, 111.0, 2.2)
    stack(110.5, 1.7, STACK)
    if diode_joined_on == "met4":
        box("met4", 99.0, 1.55, 110.8, 1.85)
        # via4 and met5 on no net, so that every layer holds a shape
        stack(130.0, 1.7, ["via4"])
        box("met5", 129.0, 1.0, 131.0, 2.4)
    else:
        stack(99.7, 1.7, ["via4"])
        stack(110.5, 1.7, ["via4"])
        box("met5", 99.0, 1.0, 111.2, 2.4)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "joined_met4.gds"), True, "met4")
    write(os.path.join(folder, "joined_met5.gds"), True, "met5")
    write(os.path.join(folder, "no_gate.gds"), False, "met5")
    # met4 on the gate's net up to the met5 bridge: the wire, merged with
    # the stack's pad; the check reads the merged outline.
    wire = db.Region(db.Box(0, 1550, 100000, 1850)) + db.Region(db.Box(200, 1400, 800, 2000))
    side = wire.merged().perimeter() * 0.001 * 0.8
    with open(os.path.join(folder, "expected.txt"), "w") as out:
        out.write(f"joined_met4 PASS\n")
        out.write(f"joined_met5 FAIL met4 ratio {side / GATE_UM2:.1f} limit 400.0\n")
        out.write(f"no_gate ERROR\n")


if __name__ == "__main__":
    main()
