#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# calibrate_rc.py  --  wire RC per layer from an extracted routed design
# ---------------------------------------------------------------------------
"""Fit resistance and capacitance per um of each routing layer.

Usage: calibrate_rc.py ROUTED.def EXTRACTED.spef

Each routed signal net of the DEF gives its wire length on li1 and met1 to
met4 and its via count; the SPEF gives its total capacitance and the sum of
its resistors. A least-squares fit over all nets gives the values per um.
"""

import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4"]
VIA_COLUMN = len(LAYERS)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def read_def(path):
    units = None
    nets = {}
    in_nets = False
    name = None
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = [0.0] * (len(LAYERS) + 1)
                continue
            if name is None:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if layer not in LAYERS:
                continue
            last = None
            for x_text, y_text in point.findall(rest):
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    nets[name][LAYERS.index(layer)] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            if re.search(r"\)\s+[A-Za-z0-9_]+\s*;?\s*$", rest) and "RECT" not in rest:
                nets[name][VIA_COLUMN] += 1
            if text.endswith(";"):
                name = None
    if units is None:
        sys.exit("calibrate_rc: no UNITS in %s" % path)
    return nets


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def spef_name(text):
    return text.replace("\\", "")


def read_spef(path):
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if text.startswith("*") and " " in text and not text.startswith("*D_NET"):
                    key, value = text.split(None, 1)
                    names[key] = spef_name(value)
                    continue
                if text:
                    section = None
            if text.startswith("*D_NET"):
                _, key, cap = text.split()[:3]
                net = names.get(key, spef_name(key))
                totals[net] = [float(cap), 0.0]
                section = "net"
                continue
            if text.startswith("*RES"):
                section = "res"
                continue
            if text.startswith("*END"):
                section = None
                continue
            if section == "res" and text:
                fields = text.split()
                totals[net][1] += float(fields[3])
    return totals


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = read_def(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    rows = []
    caps = []
    resistances = []
    for name, values in lengths.items():
        key = spef_name(name)
        if key not in extracted or sum(values[:VIA_COLUMN]) < 5.0:
            continue
        rows.append(values)
        caps.append(extracted[key][0])
        resistances.append(extracted[key][1])
    if len(rows) < 1000:
        sys.exit("calibrate_rc: only %d nets matched between DEF and SPEF" % len(rows))
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)

    cap_fit, *_ = numpy.linalg.lstsq(matrix, caps, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(matrix, resistances, rcond=None)
    cap_error = numpy.abs(matrix @ cap_fit - caps) / numpy.maximum(caps, 1e-6)
    totals = matrix.sum(axis=0)
    wire = totals[:VIA_COLUMN].sum()
    print("nets fitted                 %d" % len(rows))
    print("median capacitance error    %.1f%%" % (100 * numpy.median(cap_error)))
    print("%-8s %14s %14s %12s" % ("layer", "fF per um", "ohm per um", "share (%)"))
    for index, layer in enumerate(LAYERS):
        print("%-8s %14.4f %14.4f %12.1f" % (layer, cap_fit[index] * 1000, res_fit[index], 100 * totals[index] / wire))
    print("%-8s %14.4f %14.4f %12s" % ("via", cap_fit[VIA_COLUMN] * 1000, res_fit[VIA_COLUMN], "-"))
    mean_cap = caps.sum() / wire
    mean_res = resistances.sum() / wire
    print("mean over all wire: %.4f fF per um, %.4f ohm per um (vias included)" % (mean_cap * 1000, mean_res))


if __name__ == "__main__":
    main()
