#!/usr/bin/env python3
"""Map of an ECO layout's spare cells: the placed cells from the final DEF, drawn as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

BACKGROUND = (16, 16, 16)
CELL = (70, 70, 70)
MACRO = (40, 60, 120)
SPARE = (230, 40, 40)
TIE = (250, 170, 40)


def fail(message):
    sys.exit(f"spares map: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and lane LEFs")
    parser.add_argument("--scale", type=float, required=True, help="um a pixel")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = Path(args.def_file).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"no units, die area or components in {args.def_file}")
    dbu = int(units.group(1))
    die_width, die_height = (int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu
    width, height = int(die_width / args.scale) + 1, int(die_height / args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    components = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(2), re.M)
    if len(components) == 0:
        fail(f"no placed components in {args.def_file}")
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # Macros, then cells, then the spares on top, each at least three pixels wide to stay visible
    spares = ties = 0
    for layer in ("macro", "cell", "spare"):
        for name, master, x, y, orient in components:
            size = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size = size[::-1]
            is_spare = name.startswith("spare_")
            is_macro = size[1] > 20
            kind = "spare" if is_spare else ("macro" if is_macro else "cell")
            if kind != layer:
                continue
            if is_spare and master.startswith("sg13g2_tie"):
                colour, ties = TIE, ties + 1
            elif is_spare:
                colour, spares = SPARE, spares + 1
            else:
                colour = MACRO if is_macro else CELL
            x0, y0 = int(x) / dbu / args.scale, int(y) / dbu / args.scale
            x1, y1 = x0 + size[0] / args.scale, y0 + size[1] / args.scale
            if is_spare:
                middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                x0, x1, y0, y1 = middle_x - 1.5, middle_x + 1.5, middle_y - 1.5, middle_y + 1.5
            left, right = max(0, int(x0)), min(width, max(int(x1), int(x0) + 1))
            bottom, top = max(0, int(y0)), min(height, max(int(y1), int(y0) + 1))
            image[height - top:height - bottom, left:right] = colour
    if spares == 0:
        fail(f"no spare cells in {args.def_file}")
    write_png(args.output, image)
    print(f"{args.output}: {width} x {height} pixels, {spares} spare cells and {ties} tie cells marked")


if __name__ == "__main__":
    main()
