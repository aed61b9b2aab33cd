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


# A via at a point, by the cut layer that its name begins with, and the cut's side in DEF units
VIA = re.compile(r"Metal\d\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via\d)_\w+")
CUT_OVERLAP = 190
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def members(entry):
    return set(MEMBER.findall(entry.split("+")[0]))


def hold(arguments):
    text = Path(arguments.def_file).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(arguments.lef)
    changed = {name.replace("\\", "") for name in Path(arguments.changed).read_text().split()}
    before, order, entries, after = split_def(text)
    missing = changed - set(order)
    if missing:
        sys.exit(f"changed nets missing from the DEF: {sorted(missing)[:5]}")
    _, _, original, _ = split_def(Path(arguments.original).read_text(errors="replace"))
    places = {name: (int(x), int(y)) for name, x, y in COMPONENT.findall(before)}
    chosen_anchors = dict(item.split("=", 1) for item in arguments.anchor)

    # A net that only gains pins keeps its wires. Its new pins go on a branch net of their own
    # with the net's pin nearest to them, and the branch's wires are added to the net's.
    branches = []
    for name in order:
        if name not in changed or name not in original or "+ ROUTED" not in original[name]:
            continue
        old, new = members(original[name]), members(entries[name])
        added = new - old
        if not old <= new or not added:
            continue
        points = [places[instance] for instance, _ in added if instance in places]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        anchors = [member for member in old if member[0] != "PIN" and member[0] in places]
        anchor = min(anchors, key=lambda member: (abs(places[member[0]][0] - centre[0])
                                                  + abs(places[member[0]][1] - centre[1]), member))
        if name in chosen_anchors:
            anchor = next((member for member in anchors if f"{member[0]}/{member[1]}".replace("\\", "")
                           == chosen_anchors[name]), None)
            if anchor is None:
                sys.exit(f"no pin {chosen_anchors[name]} on {name} to anchor its branch")
        branches.append((name, anchor, added))

    special = []
    kept = []
    branch_of = {name: (anchor, added) for name, anchor, added in branches}
    for name in order:
        entry = entries[name]
        escaped = entry.split()[1]
        if name in branch_of:
            anchor, added = branch_of[name]
            held = " ".join(f"( {instance} {pin} )" for instance, pin in sorted(members(original[name]) - {anchor}))
            special.append(f"    - {escaped} {held}\n      + USE SIGNAL\n"
                           f"{special_wiring(original[name], widths, units)} ;\n")
            branch = " ".join(f"( {instance} {pin} )" for instance, pin in sorted(added | {anchor}))
            kept.append(f"    - {escaped}__branch {branch} + USE SIGNAL ;\n")
            continue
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
    Path(arguments.branches).write_text("".join(f"{name} {anchor[0]} {anchor[1]}\n" for name, anchor, _ in branches))
    print(f"{len(special)} nets held as special wiring, {len(kept)} left to the router, "
          f"{len(branches)} of them branches of held nets")


def splice(arguments):
    changed = {name.replace("\\", "") for name in Path(arguments.changed).read_text().split()}
    branched = {line.split()[0] for line in Path(arguments.branches).read_text().splitlines() if line.strip()}
    _, _, routed, _ = split_def(Path(arguments.routed).read_text(errors="replace"))
    _, _, original, _ = split_def(Path(arguments.original).read_text(errors="replace"))
    text = Path(arguments.def_file).read_text(errors="replace")
    before, order, entries, after = split_def(text)

    # The router's violations may stand only between a held net and its own branch, which are
    # one net once spliced, or among held wires alone, which the splice keeps as they were.
    routed_here = {name for name in changed if name not in branched} | {f"{name}__branch" for name in branched}
    report = Path(arguments.drc).read_text(errors="replace")
    faults = []
    for block in re.split(r"(?m)^violation type:", report)[1:]:
        sources = re.search(r"srcs:(.*)", block)
        nets = {net.replace("\\", "") for net in re.findall(r"net:(\S+)", sources.group(1) if sources else "")}
        own = len({net.removesuffix("__branch") for net in nets}) == 1 and nets <= routed_here | branched
        held = nets and not nets & routed_here
        if not own and not held:
            faults.append(block.strip().splitlines()[0] + " " + " ".join(sorted(nets)))
    if faults:
        sys.exit(f"{len(faults)} routing violations on the fix's nets, first: {faults[0]}")

    count = 0
    dropped = 0
    for name in order:
        if name in branched:
            branch = routed.get(f"{name}__branch")
            if branch is None or "+ ROUTED" not in branch:
                sys.exit(f"the router left the branch of {name} unrouted")
            head = entries[name].split("+")[0].rstrip()
            tail = original[name].split("+", 1)[1].rstrip().rstrip(";").rstrip()
            added = branch.partition("+ ROUTED")[2].rstrip().rstrip(";").rstrip()
            # Where the branch lands on its anchor pin, the held net has a via already. A branch
            # via whose cut overlaps a held one of the same layer goes, and the branch's wire
            # joins the held via's pad, whose cut stands within the pad's width.
            # A short wire on the via's upper layer joins the two points where they differ, so
            # that the net's wiring stays one connected path.
            held_vias = [(cut, int(x), int(y)) for x, y, cut in VIA.findall(original[name])]
            kept_statements = []
            for statement in re.split(r"\bNEW\b", added):
                via = VIA.search(statement)
                match = via and next(((x, y) for cut, x, y in held_vias if cut == via.group(3)
                                      and abs(int(via.group(1)) - x) < CUT_OVERLAP
                                      and abs(int(via.group(2)) - y) < CUT_OVERLAP), None)
                if match:
                    dropped += 1
                    x, y = int(via.group(1)), int(via.group(2))
                    upper = f"Metal{int(via.group(3)[3:]) + 1}"
                    if (x, y) != match:
                        if x != match[0]:
                            kept_statements.append(f"{upper} ( {x} {y} ) ( {match[0]} * )")
                        if y != match[1]:
                            kept_statements.append(f"{upper} ( {match[0]} {y} ) ( * {match[1]} )")
                    continue
                kept_statements.append(statement.strip())
            entries[name] = f"{head} +{tail}\n      NEW " + "\n      NEW ".join(kept_statements) + " ;\n"
            count += 1
        elif name in changed and len(members(entries[name])) > 1:
            if name not in routed or "+ ROUTED" not in routed[name]:
                sys.exit(f"the router left {name} unrouted")
            entries[name] = routed[name]
            count += 1
    Path(arguments.output).write_text(before + f"NETS {len(order)} ;\n" + "".join(entries[name] for name in order)
                                      + "END NETS" + after)
    print(f"{count} nets spliced into {arguments.output}, {len(branched)} of them as branches of their old wires, "
          f"{dropped} branch vias on held ones dropped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every unchanged net as special wiring")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--original", required=True, help="the DEF before the fix")
    hold_parser.add_argument("--output", required=True)
    hold_parser.add_argument("--branches", required=True, help="file for the held nets that get branches")
    hold_parser.add_argument("--anchor", action="append", default=[],
                             help="NET=INSTANCE/PIN, the pin of a held net that its branch starts from")
    splice_parser = commands.add_parser("splice", help="the changed nets' new wires into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--original", required=True, help="the DEF before the fix")
    splice_parser.add_argument("--branches", required=True)
    splice_parser.add_argument("--drc", required=True, help="the router's violation report")
    splice_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
