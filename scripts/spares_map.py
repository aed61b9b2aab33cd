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
USED = (60, 220, 60)
WIRE = (240, 240, 240)
SEGMENT = re.compile(r"(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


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
    parser.add_argument("--fix", help="a metal fix's connections: its spares in green and its nets' wires in white")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="part of the die (um)")
    parser.add_argument("--before", help="the DEF before the fix, whose wires are left out of the drawing")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used, fix_nets = set(), set()
    if args.fix:
        for line in Path(args.fix).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and not line.startswith("#"):
                fix_nets.add(words[2])
                if words[0].startswith("spare_"):
                    used.add(words[0])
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
            if is_spare and name.replace("\\", "") in used:
                colour, spares = USED, spares + 1
            elif is_spare and master.startswith("sg13g2_tie"):
                colour, ties = TIE, ties + 1
            elif is_spare:
                colour, spares = SPARE, spares + 1
            else:
                colour = MACRO if is_macro else CELL
            x0, y0 = int(x) / dbu / args.scale, int(y) / dbu / args.scale
            x1, y1 = x0 + size[0] / args.scale, y0 + size[1] / args.scale
            if is_spare:
                middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                half = 3.5 if name.replace("\\", "") in used else 1.5
                x0, x1, y0, y1 = middle_x - half, middle_x + half, middle_y - half, middle_y + half
            left, right = max(0, int(x0)), min(width, max(int(x1), int(x0) + 1))
            bottom, top = max(0, int(y0)), min(height, max(int(y1), int(y0) + 1))
            image[height - top:height - bottom, left:right] = colour
    if spares == 0:
        fail(f"no spare cells in {args.def_file}")

    # The fix's wires, drawn over the cells
    segments = 0
    def wiring(def_text):
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M)
        result = {}
        for entry in re.split(r"(?m)^\s*-\s+", nets.group(1)):
            name = entry.split(None, 1)[0].replace("\\", "") if entry.strip() else ""
            if name in fix_nets:
                result[name] = {part.strip().rstrip(";").strip() for part in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]}
        return result

    if args.fix:
        old_wires = wiring(Path(args.before).read_text(errors="replace")) if args.before else {}
        for name, statements in wiring(text).items():
            for statement in statements - old_wires.get(name, set()):
                match = SEGMENT.search(statement)
                if not match:
                    continue
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                left, right = sorted((int(x0 / dbu / args.scale), int(x1 / dbu / args.scale)))
                bottom, top = sorted((int(y0 / dbu / args.scale), int(y1 / dbu / args.scale)))
                image[max(0, height - top - 1):height - bottom, left:right + 1] = WIRE
                segments += 1
        if segments == 0:
            fail(f"no wires of the fix's nets in {args.def_file}")
    if args.window:
        x0, y0, x1, y1 = (int(value / args.scale) for value in args.window)
        image = image[max(0, height - y1):height - y0, x0:x1]
    write_png(args.output, image)
    print(f"{args.output}: {image.shape[1]} x {image.shape[0]} pixels, {spares} spare cells ({len(used)} in use) "
          f"and {ties} tie cells marked, {segments} wire segments of the fix")


if __name__ == "__main__":
    main()
