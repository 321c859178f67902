#!/usr/bin/env python3
"""Picture of the region that the counter ECO changed.

Reads the cell list that 16_clip_final.tcl writes (one cell a line: kind,
then its box in um) and draws each cell as a filled box, coloured by kind,
into a PNG. OpenROAD's own picture cannot pick out cells without its GUI,
so the new cells are drawn here.

usage: region_picture.py CELLS.txt OUT.png [WIDTH]
"""
import struct
import sys
import zlib

COLOURS = {
    "macro": (70, 90, 170),
    "release": (150, 150, 150),
    "fill": (225, 225, 225),
    "new": (220, 30, 30),
    "diode": (240, 150, 0),
}
BACKGROUND = (255, 255, 255)
ORDER = ["fill", "release", "macro", "diode", "new"]


def read_cells(path):
    cells = []
    area = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "area" and len(fields) == 5:
                area = [float(value) for value in fields[1:]]
                continue
            if len(fields) != 5 or fields[0] not in COLOURS:
                raise SystemExit(f"region_picture: {path}:{number}: cannot read '{line.strip()}'")
            cells.append((fields[0], [float(value) for value in fields[1:]]))
    if area is None:
        raise SystemExit(f"region_picture: {path} gives no area line")
    if not any(kind == "new" for kind, _ in cells):
        raise SystemExit(f"region_picture: {path} lists no new cell")
    return area, cells


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = bytearray()
    stride = width * 3
    for row in range(height):
        rows.append(0)
        rows.extend(pixels[row * stride:(row + 1) * stride])
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    area, cells = read_cells(sys.argv[1])
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1200
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(bytes(BACKGROUND) * (width * height))
    for kind in ORDER:
        colour = bytes(COLOURS[kind])
        for cell_kind, (cx0, cy0, cx1, cy1) in cells:
            if cell_kind != kind:
                continue
            left = max(0, int((cx0 - x0) * scale))
            right = min(width, max(left + 1, int((cx1 - x0) * scale)))
            # Image rows run top down, the layout's y bottom up.
            top = max(0, int((y1 - cy1) * scale))
            bottom = min(height, max(top + 1, int((y1 - cy0) * scale)))
            if left >= width or top >= height or right <= 0 or bottom <= 0:
                continue
            # A one-pixel gap at the right and bottom keeps abutting cells apart.
            inner_right = right - 1 if right - left > 2 else right
            inner_bottom = bottom - 1 if bottom - top > 2 else bottom
            for row in range(top, inner_bottom):
                start = (row * width + left) * 3
                pixels[start:start + (inner_right - left) * 3] = colour * (inner_right - left)
    write_png(sys.argv[2], width, height, pixels)
    counts = {kind: sum(1 for cell_kind, _ in cells if cell_kind == kind) for kind in ORDER}
    print("region_picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in ORDER) + f" in {width} x {height} px")


if __name__ == "__main__":
    main()
