#!/usr/bin/env python3
"""Spare cells of an ECO layout against the plan that the ECO wrote."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy

TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_NAME = re.compile(r"(spare_\d+)_")

# Mix of one cluster and cluster counts, from the specification, section Spare cells. The plan
# that the ECO writes is held to these, so that a changed mix in the ECO can't pass unseen.
SPEC_MIX = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2,
    "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_2": 1, "sg13g2_and2_1": 1,
    "sg13g2_or2_1": 1, "sg13g2_buf_1": 1,
}
SPEC_CLUSTERS = {"gccd_lane": 53, "gccd": 39}


class CheckError(Exception):
    pass


def read_lef(path, macros):
    """Size and signal pin directions of each macro."""
    macro = pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "inputs": set(), "outputs": set()})
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
        elif pin is not None and words[0] == "RECT" and len(words) >= 5:
            pin["rects"].append(tuple(float(word) for word in words[1:5]))
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].rstrip(";")
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
                if pin["rects"]:
                    rects = pin["rects"]
                    macro.setdefault("pins", {})[pin["name"]] = (
                        (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2,
                        (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2)
                if pin["direction"] == "INPUT":
                    macro["inputs"].add(pin["name"])
                elif pin["direction"] == "OUTPUT":
                    macro["outputs"].add(pin["name"])
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in macros and pin is None:
            macro = None
    return macros


def read_plan(path):
    """The reach, the spread and the region, and each cluster's point and mix."""
    plan = {"clusters": {}}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "reach" and len(words) == 9 and words[2] == "spread" and words[4] == "region":
            plan["reach"], plan["spread"] = float(words[1]), float(words[3])
            plan["region"] = tuple(float(word) for word in words[5:9])
            continue
        if len(words) < 6 or len(words) % 2:
            raise CheckError(f"unparsed plan line: {line}")
        mix = {words[index]: int(words[index + 1]) for index in range(4, len(words), 2)}
        plan["clusters"][words[0]] = {"kind": words[1], "point": (float(words[2]), float(words[3])), "mix": mix}
    if not plan["clusters"] or "reach" not in plan:
        raise CheckError(f"no reach line or no clusters in {path}")
    return plan


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"no units in {path}")
    dbu = int(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"no COMPONENTS section in {path}")
    components = {}
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[fields[1]] = {"master": fields[2], "status": place.group(1) if place else None,
                                 "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
                                 "orientation": place.group(4) if place else None}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and holds {len(components)}")
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if len(fields) > 1 and fields[0] == "-":
            ports[fields[1]] = {"location": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
                                "direction": direction.group(1) if direction else None}
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"no NETS section in {path}")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(2)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = entry[head.end():]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        nets[head.group(1)] = {"pins": connections, "use": use.group(1) if use else "SIGNAL"}
    if len(nets) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} nets and holds {len(nets)}")
    return components, nets, ports


def plain(name):
    return name.replace("\\", "")


def read_connections(path):
    """Pins that a metal fix sets, as instance, pin and net with the escapes removed."""
    connections = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise CheckError(f"{path}:{number}: not INSTANCE PIN NET: {line}")
        instance, pin, net = (plain(word) for word in words)
        if (instance, pin) in connections:
            raise CheckError(f"{path}:{number}: {instance}/{pin} is listed twice")
        connections[(instance, pin)] = net
    if not connections:
        raise CheckError(f"no connections in {path}")
    return connections


# Offset of a point of the master in a placed cell, by DEF orientation
def pin_offset(orientation, x, y, width, height):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def check(plan_path, def_path, lef_paths, level, fix=None):
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    plan = read_plan(plan_path)
    clusters = plan["clusters"]
    components, nets, ports = read_def(def_path)
    failures = []

    # Plan against the specification
    if len(clusters) != SPEC_CLUSTERS[level]:
        failures.append(f"the plan has {len(clusters)} clusters, the specification {SPEC_CLUSTERS[level]}")
    for cluster, value in sorted(clusters.items()):
        mix = {master: count for master, count in value["mix"].items() if master not in TIE_MASTERS}
        if mix != SPEC_MIX:
            failures.append(f"{cluster}'s planned mix differs from the specification's: {mix}")

    pin_net = {}
    for net, value in nets.items():
        for instance, pin in value["pins"]:
            pin_net[(instance, pin)] = net

    # Type, count and cluster
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    found = {}
    for name, value in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in clusters:
            failures.append(f"{name} belongs to no planned cluster")
            continue
        cluster = clusters[match.group(1)]
        found.setdefault(match.group(1), {}).setdefault(value["master"], []).append(name)
        if value["master"] not in macros:
            failures.append(f"{name} is a {value['master']}, which no LEF holds")
        if value["status"] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is not placed")
            continue
        distance = abs(value["location"][0] - cluster["point"][0]) + abs(value["location"][1] - cluster["point"][1])
        if distance > plan["spread"]:
            failures.append(f"{name} lies {distance:.1f} um from its cluster's point, more than {plan['spread']:.1f}")
    for cluster_name, cluster in sorted(clusters.items()):
        for master, count in sorted(cluster["mix"].items()):
            have = len(found.get(cluster_name, {}).get(master, []))
            if have != count:
                failures.append(f"{cluster_name} holds {have} {master}, the plan {count}")
        for master in sorted(set(found.get(cluster_name, {})) - set(cluster["mix"])):
            failures.append(f"{cluster_name} holds {master}, which the plan leaves out")

    # Spares in use
    connections = read_connections(fix) if fix else {}
    used = {}
    by_plain = {plain(name): name for name in components}
    for (instance, pin), net in sorted(connections.items()):
        if instance not in by_plain:
            failures.append(f"the fix names {instance}, which the layout lacks")
            continue
        actual = pin_net.get((by_plain[instance], pin))
        if actual is None or plain(actual) != net:
            failures.append(f"{instance}/{pin} is on {plain(actual) if actual else 'no net'}, the fix puts it on {net}")
        if instance.startswith("spare_"):
            used.setdefault(by_plain[instance], set()).add(pin)

    def place(instance, pin):
        if instance == "PIN":
            return ports.get(pin, {}).get("location")
        value = components.get(instance)
        macro = macros.get(value["master"]) if value else None
        if macro is None or value["location"] is None or pin not in macro.get("pins", {}):
            return None
        x, y = pin_offset(value["orientation"], *macro["pins"][pin], *macro["size"])
        return value["location"][0] + x, value["location"][1] + y

    def drives(instance, pin):
        if instance == "PIN":
            return ports.get(pin, {}).get("direction") == "INPUT"
        macro = macros.get(components[instance]["master"]) if instance in components else None
        return macro is not None and pin in macro["outputs"]

    tie_outputs = {(name, TIE_MASTERS[value["master"]]) for name, value in components.items()
                   if value["master"] in TIE_MASTERS}
    for name, listed in sorted(used.items()):
        master = components[name]["master"]
        if master not in macros:
            continue
        macro = macros[master]
        for pin in sorted(listed - macro["inputs"] - macro["outputs"]):
            failures.append(f"the fix lists {name}/{pin}, which a {master} lacks")
        farthest, where = 0.0, "no other pin"
        for pin in sorted(listed & (macro["inputs"] | macro["outputs"])):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [connection for connection in nets[net]["pins"] if connection != (name, pin)]
            if pin in macro["outputs"]:
                drivers = [connection for connection in others if drives(*connection)]
                if len(drivers) == len(others):
                    failures.append(f"{name}/{pin} drives {plain(net)}, which has no load")
                if drivers:
                    failures.append(f"{name}/{pin} shares {plain(net)} with the driver {plain(drivers[0][0])}/{drivers[0][1]}")
            elif any(connection in tie_outputs for connection in others):
                failures.append(f"{name}/{pin} is listed, but {plain(net)} is a tie net")
            # An output must reach its farthest load. An input joins its net where the net comes
            # nearest, and its driver is no spare, so the nearest pin counts there.
            here = place(name, pin)
            spans = []
            for instance, other in others:
                there = place(instance, other)
                if here is None or there is None:
                    failures.append(f"no pin place for {name}/{pin} or {plain(instance)}/{other} to measure with")
                    continue
                spans.append((abs(here[0] - there[0]) + abs(here[1] - there[1]), instance, other))
            if spans:
                distance, instance, other = max(spans) if pin in macro["outputs"] else min(spans)
                if distance > farthest:
                    farthest, where = distance, f"{pin} on {plain(net)} to {plain(instance)}/{other}"
        print(f"in use: {name} ({master}), {len(listed)} pins, farthest {farthest:.1f} um ({where}), "
              f"reach {plan['reach']:.0f} um")
        if farthest > plan["reach"]:
            failures.append(f"{name} reaches {farthest:.1f} um ({where}), beyond the reach of {plan['reach']:.0f} um")

    # Inputs tied, outputs unread
    # A spare in use keeps this rule on the pins that the fix leaves alone.
    ties = {name for name, value in spares.items() if value["master"] in TIE_MASTERS}
    flops = sorted(name for name, value in spares.items() if "df" in value["master"])
    clock_pins = 0
    for name, value in sorted(spares.items()):
        macro = macros.get(value["master"])
        if macro is None:
            continue
        cluster = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else None
        if name in ties:
            net = pin_net.get((name, TIE_MASTERS[value["master"]]))
            readers = [pin for pin in nets[net]["pins"] if pin[0] != name] if net else []
            if len(readers) > 8:
                failures.append(f"tie {name} drives {len(readers)} inputs, more than the kit's fanout limit of 8")
            for instance, pin in readers:
                if SPARE_NAME.match(instance) is None or SPARE_NAME.match(instance).group(1) != cluster:
                    failures.append(f"tie {name} also drives {instance}/{pin}, outside its cluster")
            continue
        listed = used.get(name, set())
        for pin in sorted(macro["inputs"] - listed):
            net = pin_net.get((name, pin))
            drivers = []
            if net:
                drivers = [(instance, other) for instance, other in nets[net]["pins"]
                           if instance in ties and other == TIE_MASTERS[components[instance]["master"]]]
            if net is None or len(drivers) != 1:
                failures.append(f"{name}/{pin} is not tied to a tie cell")
            elif nets[net]["use"] == "CLOCK":
                failures.append(f"{name}/{pin} is on the clock net {net}")
            elif pin == "CLK":
                clock_pins += 1
        for pin in sorted(macro["outputs"] - listed):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            readers = [connection for connection in nets[net]["pins"] if connection != (name, pin)]
            if readers:
                failures.append(f"{name}/{pin} is read by {readers[0][0]}/{readers[0][1]}"
                                + (f" and {len(readers) - 1} more" if len(readers) > 1 else ""))

    # Scan chains and clock tree
    tie_nets = {pin_net.get((tie, TIE_MASTERS[components[tie]["master"]])) for tie in ties}
    chained = [name for name in flops if name not in used and pin_net.get((name, "SCE")) not in tie_nets]
    if chained:
        failures.append(f"{len(chained)} spare flops with a scan enable that no tie cell drives, such as {chained[0]}")
    clock_nets = [net for net, value in nets.items() if value["use"] == "CLOCK"
                  and any(instance in spares and pin not in used.get(instance, set()) for instance, pin in value["pins"])]
    if clock_nets:
        failures.append(f"{len(clock_nets)} clock nets reach a spare, such as {clock_nets[0]}")

    # Reach
    # Every cell of the design in the region must have every spare of one cluster within the reach.
    def centre(value):
        width, height = macros[value["master"]]["size"]
        return value["location"][0] + width / 2, value["location"][1] + height / 2

    region = plan["region"]
    targets = numpy.array([centre(value) for name, value in components.items()
                           if not name.startswith("spare_") and value["master"] in macros
                           and value["master"].startswith("sg13g2_") and "fill" not in value["master"]
                           and value["location"] is not None and region[0] <= centre(value)[0] < region[2]])
    members = {}
    for name, value in spares.items():
        if value["master"] not in TIE_MASTERS and value["master"] in macros and value["location"] is not None:
            members.setdefault(SPARE_NAME.match(name).group(1), []).append(centre(value))
    if len(targets) == 0 or not members:
        failures.append("no cells of the design or no spares to measure the reach with")
    else:
        # The largest distance from a point to a set of points is the largest of four corner terms.
        sums = targets[:, 0] + targets[:, 1]
        differences = targets[:, 0] - targets[:, 1]
        reach = numpy.full(len(targets), numpy.inf)
        for points in members.values():
            points = numpy.array(points)
            point_sums = points[:, 0] + points[:, 1]
            point_differences = points[:, 0] - points[:, 1]
            farthest = numpy.maximum.reduce([sums - point_sums.min(), point_sums.max() - sums,
                                             differences - point_differences.min(),
                                             point_differences.max() - differences])
            reach = numpy.minimum(reach, farthest)
        worst = int(numpy.argmax(reach))
        print(f"reach: {len(targets)} cells of the design have a whole cluster within {numpy.median(reach):.0f} um "
              f"(median), {reach[worst]:.0f} um at worst, at ({targets[worst][0]:.1f}, {targets[worst][1]:.1f})")
        beyond = int(numpy.sum(reach > plan["reach"]))
        if beyond:
            failures.append(f"{beyond} cells of the design have no whole cluster within {plan['reach']:.0f} um, "
                            f"such as the one at ({targets[worst][0]:.1f}, {targets[worst][1]:.1f})")

    # Figures
    logic = {name: value for name, value in spares.items() if name not in ties}
    area = sum(macros[value["master"]]["size"][0] * macros[value["master"]]["size"][1]
               for value in spares.values() if value["master"] in macros)
    cells = sum(1 for value in components.values()
                if value["master"] in macros and value["master"].startswith("sg13g2_")
                and "fill" not in value["master"] and not value["master"].startswith("RM_"))
    by_type = {}
    for value in logic.values():
        by_type[value["master"]] = by_type.get(value["master"], 0) + 1
    print(f"{len(clusters)} clusters planned, {len(found)} found")
    for master, count in sorted(by_type.items()):
        print(f"{master:24s} {count:6d}")
    print(f"{len(logic)} spare cells and {len(ties)} tie cells, {area:.1f} um2, "
          f"{100.0 * len(logic) / max(cells - len(spares), 1):.2f}% of the {cells - len(spares)} other standard cells")
    print(f"{len(flops)} spare flops, {clock_pins} clock pins tied")
    if fix:
        print(f"{len(used)} spares in use, {sum(1 for name in used if name in flops)} of them flops, "
              f"and {len({instance for instance, _ in connections}) - len(used)} other cells with pins moved")
    return failures


def selftest(arguments, folder):
    """The check must fail on a copy with one spare missing and on one with a spare output wired."""
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.def_file).read_text(errors="replace")
    components, nets, _ = read_def(arguments.def_file)
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    connections = read_connections(arguments.fix) if arguments.fix else {}
    used = {instance for instance, _ in connections if instance.startswith("spare_")}
    victim = sorted(name for name, value in components.items()
                    if name.startswith("spare_") and value["master"] not in TIE_MASTERS and name not in used)[0]
    master = components[victim]["master"]
    cluster = SPARE_NAME.match(victim).group(1)
    planned = sum(1 for name, value in components.items()
                  if name.startswith(cluster + "_") and value["master"] == master)

    # A spare missing: its component and its pins in the nets go
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    missing = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
    missing, removed = re.subn(r"^\s*- " + re.escape(victim) + r" .*?;\s*\n", "", missing, count=1, flags=re.M | re.S)
    missing = re.sub(r"\(\s*" + re.escape(victim) + r"\s+\S+\s*\)", "", missing)
    if removed != 1:
        raise CheckError(f"could not remove {victim} from the copy")

    # A spare wired: its output joins a net that the design's own cells drive and read
    output = sorted(macros[master]["outputs"])[0]
    target = next(net for net, value in sorted(nets.items())
                  if value["use"] == "SIGNAL" and len(value["pins"]) >= 2
                  and not any(instance.startswith("spare_") or instance == "PIN" for instance, _ in value["pins"]))
    wired, added = re.subn(r"^(\s*- " + re.escape(target) + " )", lambda match: f"{match.group(1)}( {victim} {output} ) ",
                           text, count=1, flags=re.M)
    if added != 1:
        raise CheckError(f"could not wire {victim}/{output} into {target}")
    (folder / "missing.def").write_text(missing)
    (folder / "wired.def").write_text(wired)

    # A plan whose mix leaves out a cell type, with the layout to match it
    plan_text = Path(arguments.plan).read_text()
    short_plan, dropped = re.subn(r"^(" + cluster + r" .*?) sg13g2_a21oi_1 1", r"\1 sg13g2_a21oi_1 0", plan_text,
                                  count=1, flags=re.M)
    if dropped != 1:
        raise CheckError(f"could not change {cluster}'s mix in a copy of the plan")
    (folder / "short_plan.txt").write_text(short_plan)

    # A spare in use with one listed input back on a tie net of its cluster
    tied_case = []
    if arguments.fix:
        pin_net = {(instance, pin): net for net, value in nets.items() for instance, pin in value["pins"]}
        spare, pin = next((instance, pin) for instance, pin in sorted(connections)
                          if instance in used and pin in macros[components[instance]["master"]]["inputs"])
        listed_net = pin_net[(spare, pin)]
        cluster_ties = sorted((len(value["pins"]), net) for net, value in nets.items()
                              if any(instance.startswith(SPARE_NAME.match(spare).group(1) + "_")
                                     and instance in components and components[instance]["master"] in TIE_MASTERS
                                     for instance, _ in value["pins"]))
        tie_net = cluster_ties[0][1]
        connection = re.compile(r"\(\s*" + re.escape(spare) + r"\s+" + re.escape(pin) + r"\s*\)")
        section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        entries = re.split(r"(?<=;)\n", section.group(1))
        moved = 0
        for index, entry in enumerate(entries):
            head = re.match(r"\s*- (\S+) ", entry)
            if head and head.group(1) == listed_net and connection.search(entry.split("+")[0]):
                entries[index] = connection.sub("", entry, count=1)
                moved += 1
            elif head and head.group(1) == tie_net:
                entries[index] = entry[:head.end()] + f"( {spare} {pin} ) " + entry[head.end():]
                moved += 1
        if moved != 2:
            raise CheckError(f"could not put {spare}/{pin} back on {tie_net} in the copy")
        (folder / "tied.def").write_text(text[:section.start(1)] + "\n".join(entries) + text[section.end(1):])
        tied_case = [("tied", folder / "tied.def", arguments.plan, f"{spare}/{pin} is on {plain(tie_net)}, the fix puts it on")]

    cases = [("clean", Path(arguments.def_file), arguments.plan, None),
             ("missing", folder / "missing.def", arguments.plan,
              f"{cluster} holds {planned - 1} {master}, the plan {planned}"),
             ("wired", folder / "wired.def", arguments.plan, f"{victim}/{output} is read by"),
             ("short-plan", Path(arguments.def_file), str(folder / "short_plan.txt"),
              f"{cluster}'s planned mix differs from the specification's")] + tied_case
    faults = []
    for case, path, plan_path, expected in cases:
        command = [sys.executable, __file__, "--level", arguments.level, "--plan", plan_path, "--def", str(path)] \
            + [item for lef in arguments.lef for item in ("--lef", lef)] \
            + (["--fix", arguments.fix] if arguments.fix else [])
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / f"{case}.log").write_text(result.stdout + result.stderr)
        if expected is None:
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and expected in result.stdout
        verdict = "passes" if result.returncode == 0 else "fails"
        print(f"{case} copy: the check {verdict}" + (f", expected '{expected}'" if expected else "")
              + ("" if good else " -- NOT AS EXPECTED"))
        if not good:
            faults.append(case)
    print("SPARES SELFTEST " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SPEC_CLUSTERS))
    parser.add_argument("--plan", required=True, help="spares_plan.txt of the ECO")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions and sizes")
    parser.add_argument("--fix", help="connections of a metal fix, one INSTANCE PIN NET a line")
    parser.add_argument("--selftest", help="folder for the damaged copies")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            sys.exit(selftest(arguments, Path(arguments.selftest)))
        failures = check(arguments.plan, arguments.def_file, arguments.lef, arguments.level, arguments.fix)
    except (CheckError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"failed: the check could not run: {error!r}")
        print("SPARES CHECK FAIL")
        sys.exit(1)
    for failure in failures[:30]:
        print(f"failed: {failure}")
    if len(failures) > 30:
        print(f"failed: {len(failures) - 30} more")
    print("SPARES CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
