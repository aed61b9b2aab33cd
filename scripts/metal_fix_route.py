#!/usr/bin/env python3
"""Holds every wire but the metal fix's while the router runs, and splices the new wires back."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in Path(lef_path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths and len(words) >= 2:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def split_def(text):
    """The DEF before NETS, the net entries by name, and the DEF after NETS."""
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^\s*-\s+", body):
        if not entry.strip():
            continue
        name = entry.split(None, 1)[0]
        entries[name.replace("\\", "")] = "    - " + entry.rstrip() + "\n"
        order.append(name.replace("\\", ""))
    return text[:start.start()], order, entries, text[end.end():]


def special_wiring(entry, widths, units):
    """A net's regular wiring as special wiring: each segment a path of its own width, and its vias."""
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return None
    wiring = wiring.rsplit(";", 1)[0]
    paths = []
    rects = []
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.strip()
        if not words:
            continue
        layer = words.split()[0]
        rest = words[len(layer):]
        width = round(widths[layer] * units)
        points = []
        last = None
        for match in POINT.finditer(rest):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            extension = int(match.group(3)) if match.group(3) else width // 2
            points.append((x, y, extension))
            last = (x, y)
        tail = rest[rest.rfind(")") + 1:].split() if ")" in rest else []
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            x, y = points[0][:2]
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
            # The reader wants one even side. An odd pair grows by one manufacturing grid step,
            # which keeps the held shape on the grid and covers the original.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
            rects.append(f"{layer} ( {x1} {y1} ) ( {x2} {y2} )")
            continue
        for first, second in zip(points, points[1:]):
            (x1, y1, e1), (x2, y2, e2) = first, second
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                paths.append(f"{layer} {width} ( {low} {y1} ) ( {high} * )")
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                paths.append(f"{layer} {width} ( {x1} {low} ) ( * {high} )")
            else:
                sys.exit(f"a diagonal segment in {head.split()[0]}")
        if points and tail and tail[0] not in ("RECT", "VIRTUAL", "MASK"):
            x, y, _ = points[-1]
            paths.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
    if not paths and not rects:
        return None
    text = ""
    if paths:
        text = "      + ROUTED " + "\n      NEW ".join(paths)
    if rects:
        text += ("\n" if text else "") + "\n".join(f"      + RECT {rect}" for rect in rects)
    return text


def hold(arguments):
    text = Path(arguments.def_file).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(arguments.lef)
    changed = {name.replace("\\", "") for name in Path(arguments.changed).read_text().split()}
    before, order, entries, after = split_def(text)
    missing = changed - set(order)
    if missing:
        sys.exit(f"changed nets missing from the DEF: {sorted(missing)[:5]}")

    special = []
    kept = []
    for name in order:
        entry = entries[name]
        if name in changed:
            kept.append(entry)
            continue
        # A net without wires, such as an open output, goes to the special nets as it is, so
        # that the router leaves it alone.
        wiring = special_wiring(entry, widths, units)
        connections = entry.split("+")[0].rstrip()
        if wiring is None:
            special.append(f"{connections}\n      + USE SIGNAL ;\n")
            continue
        special.append(f"{connections}\n      + USE SIGNAL\n{wiring} ;\n")

    start = re.search(r"^SPECIALNETS (\d+) ;\s*$", before, re.M)
    end = re.search(r"^END SPECIALNETS\s*$", before, re.M)
    if not start or not end:
        sys.exit("no SPECIALNETS section")
    count = int(start.group(1)) + len(special)
    before = (before[:start.start()] + f"SPECIALNETS {count} ;\n" + before[start.end():end.start()].lstrip("\n")
              + "".join(special) + before[end.start():])
    Path(arguments.output).write_text(before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS" + after)
    unrouted = [name for name in order if name in changed]
    print(f"{len(special)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(unrouted)} changed)")


def splice(arguments):
    changed = {name.replace("\\", "") for name in Path(arguments.changed).read_text().split()}
    routed_before, routed_order, routed, _ = split_def(Path(arguments.routed).read_text(errors="replace"))
    text = Path(arguments.def_file).read_text(errors="replace")
    before, order, entries, after = split_def(text)
    count = 0
    for name in order:
        if name in changed:
            if name not in routed or "+ ROUTED" not in routed[name]:
                sys.exit(f"the router left {name} unrouted")
            entries[name] = routed[name]
            count += 1
    Path(arguments.output).write_text(before + f"NETS {len(order)} ;\n" + "".join(entries[name] for name in order)
                                      + "END NETS" + after)
    print(f"{count} nets spliced into {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every unchanged net as special wiring")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice", help="the changed nets' new wires into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
