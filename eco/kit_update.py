#!/usr/bin/env python3
"""Derives the updated kit from the installed one: banned cells marked dont_use in every
corner's Liberty, and Metal1 to Metal5 wire capacitance raised in the layer RC settings and
the extraction rules. The installed kit is only read."""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    sys.exit(f"kit update: {message}")


def read_banned(path):
    cells = [line.strip() for line in Path(path).read_text().splitlines()]
    cells = [cell for cell in cells if cell and not cell.startswith("#")]
    if not cells:
        fail(f"no banned cells in {path}")
    return cells


def mark_dont_use(source, target, cells):
    text = Path(source).read_text()
    for cell in cells:
        pattern = re.compile(r'(\n(\s*)cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{)')
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{cell} is defined {len(found)} times in {source}")
        text = pattern.sub(lambda match: match.group(1) + "\n" + match.group(2) + "  dont_use : true;", text)
    Path(target).write_text(text)
    return len(cells)


# set_layer_rc -layer NAME ... -capacitance VALUE, and set_wire_rc for signal and clock wires,
# which the layout stages use where no layer is known
def scale_layer_rc(source, target, layers, factor):
    lines = Path(source).read_text().splitlines(keepends=True)
    scaled = set()
    wire_lines = 0
    output = []
    for line in lines:
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\b", line)
        if (layer and layer.group(1) in layers) or wire:
            value = re.search(r"-capacitance\s+(\S+)", line)
            if not value:
                fail(f"no capacitance in line '{line.strip()}' of {source}")
            new_value = float(value.group(1)) * factor
            line = line[:value.start(1)] + f"{new_value:.6E}" + line[value.end(1):]
            if layer:
                scaled.add(layer.group(1))
            else:
                wire_lines += 1
        output.append(line)
    missing = [layer for layer in layers if layer not in scaled]
    if missing:
        fail(f"no set_layer_rc for {' '.join(missing)} in {source}")
    if wire_lines == 0:
        fail(f"no set_wire_rc in {source}")
    Path(target).write_text("".join(output))
    return len(scaled), wire_lines


# Extraction rules: under each 'Metal N ...' table header, rows of distance, coupling
# capacitance, fringe capacitance and resistance. RESOVER tables hold resistance only.
def scale_rules(source, target, layer_numbers, factor):
    lines = Path(source).read_text().splitlines(keepends=True)
    layer = None
    table = None
    counts = {number: 0 for number in layer_numbers}
    output = []
    for line in lines:
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = int(header.group(1))
            table = header.group(2)
        fields = line.split()
        numeric = len(fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields)
        if numeric and layer in layer_numbers and table != "RESOVER":
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
            counts[layer] += 1
        elif numeric and layer is None:
            fail(f"a table row before any layer header in {source}")
        output.append(line)
    missing = [number for number, count in counts.items() if count == 0]
    if missing:
        fail(f"no capacitance rows for Metal {missing} in {source}")
    Path(target).write_text("".join(output))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--kit-rules", required=True, help="the kit's extraction rules, which sign-off reads")
    parser.add_argument("--platform", required=True, help="the flow platform's folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=float, default=1.12)
    args = parser.parse_args()

    banned = read_banned(args.banned)
    output = Path(args.output)
    platform_out = output / "flow" / "platforms" / Path(args.platform).name
    kit_out = output / "kit"
    for folder in (platform_out / "lib", kit_out):
        folder.mkdir(parents=True, exist_ok=True)

    # Platform mirror: every entry linked, the derived ones written in place
    derived_names = {"lib", "setRC.tcl", "rcx_patterns.rules", "IHP_rcx_patterns.rules"}
    for entry in sorted(Path(args.platform).iterdir()):
        link = platform_out / entry.name
        if entry.name in derived_names:
            continue
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry.resolve())
    for entry in sorted((Path(args.platform) / "lib").iterdir()):
        link = platform_out / "lib" / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if not entry.name.startswith("sg13g2_stdcell_"):
            link.symlink_to(entry.resolve())

    # Standard-cell Liberty
    # The flow and sign-off read the same updated Liberty, made from the kit's libs.ref. The flow
    # platform's own copy is an older revision whose input pins carry no capacitance ranges, and
    # with it the ECO's repair read the worst setup paths 0.13 to 0.21 ns faster than sign-off.
    log = []
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        source = Path(args.kit) / "sg13g2_stdcell" / "lib" / name
        if not source.is_file():
            fail(f"missing Liberty {source}")
        for target in (platform_out / "lib" / name, kit_out / name):
            marked = mark_dont_use(source, target, banned)
            log.append(f"{target}: {marked} cells marked dont_use, from {source}")

    layers, wires = scale_layer_rc(Path(args.platform) / "setRC.tcl", platform_out / "setRC.tcl",
                                   SCALED_LAYERS, args.factor)
    log.append(f"setRC.tcl: capacitance of {layers} layers and {wires} wire settings times {args.factor}")

    numbers = [int(layer.removeprefix("Metal")) for layer in SCALED_LAYERS]
    for rules in ("rcx_patterns.rules", "IHP_rcx_patterns.rules"):
        source = Path(args.platform) / rules
        if not source.is_file():
            fail(f"missing extraction rules {source}")
        counts = scale_rules(source, platform_out / rules, numbers, args.factor)
        rows = ", ".join(f"Metal{number} {count}" for number, count in counts.items())
        log.append(f"{rules}: coupling and fringe capacitance times {args.factor} in rows of {rows}")

    source = Path(args.kit_rules)
    if not source.is_file():
        fail(f"missing extraction rules {source}")
    counts = scale_rules(source, kit_out / source.name, numbers, args.factor)
    rows = ", ".join(f"Metal{number} {count}" for number, count in counts.items())
    log.append(f"kit {source.name}: coupling and fringe capacitance times {args.factor} in rows of {rows}")

    (output / "kit_update.txt").write_text("\n".join(log) + "\n")
    print("\n".join(log))


if __name__ == "__main__":
    main()
