#!/usr/bin/env python3
# ============================================================================
# region_image.py
# Placement picture with regions coloured and the trunk drawn
# ============================================================================

import subprocess
import sys
import tempfile

SCALE = 0.4

COLOURS = {
    "bank0": (230, 80, 80), "bank1": (80, 200, 80), "bank2": (90, 110, 255),
    "bank3": (230, 210, 60), "bank4": (220, 80, 220), "bank5": (70, 210, 220),
    "vin": (255, 150, 0), "ports": (255, 220, 150), "vout": (160, 60, 255), "cfg": (255, 255, 255),
    "corr": (0, 150, 110), "integ": (170, 120, 60),
}
# The bank slices' copy gates clock correlator registers
COLOURS.update({f"bank{bank}_copy": COLOURS["corr"] for bank in range(6)})
MACRO = (50, 80, 50)
CELL = (60, 60, 60)
TRUNK = (255, 0, 0)


def main():
    dump, picture = sys.argv[1], sys.argv[2]
    cells, wires = [], []
    for line in open(dump):
        fields = line.split()
        if fields[0] == "cell":
            cells.append(([float(v) for v in fields[1:5]], fields[5], fields[6]))
        elif fields[0] == "wire":
            wires.append([float(v) for v in fields[1:5]])
        else:
            sys.exit(f"unknown line in {dump}: {line.strip()}")
    if not cells:
        sys.exit(f"no cells in {dump}")

    width = int(max(box[2] for box, _, _ in cells) * SCALE) + 2
    height = int(max(box[3] for box, _, _ in cells) * SCALE) + 2
    pixels = bytearray(width * height * 3)

    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def fill(box, colour):
        x0, y0 = int(box[0] * SCALE), int(box[1] * SCALE)
        x1, y1 = max(x0 + 1, int(box[2] * SCALE)), max(y0 + 1, int(box[3] * SCALE))
        for y in range(y0, y1):
            for x in range(x0, x1):
                dot(x, y, colour)

    order = {"macro": 0, "cell": 1, "register": 2, "gate": 3, "trunk": 4}
    for box, kind, region in sorted(cells, key=lambda cell: order[cell[1]]):
        if kind == "macro":
            fill(box, MACRO)
        elif kind == "cell":
            fill(box, CELL)
        elif kind == "trunk":
            fill([box[0] - 4, box[1] - 4, box[2] + 4, box[3] + 4], TRUNK)
        else:
            fill(box, COLOURS.get(region, (200, 200, 200)))

    # Trunk connections as L-shaped lines, vertical first as they are built
    for x0, y0, x1, y1 in wires:
        for y in range(int(min(y0, y1) * SCALE), int(max(y0, y1) * SCALE) + 1):
            dot(int(x0 * SCALE), y, TRUNK)
        for x in range(int(min(x0, x1) * SCALE), int(max(x0, x1) * SCALE) + 1):
            dot(x, int(y1 * SCALE), TRUNK)

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
        raw.flush()
        subprocess.run(["convert", raw.name, "-colors", "32", picture], check=True)


if __name__ == "__main__":
    main()
