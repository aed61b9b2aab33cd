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
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].rstrip(";")
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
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
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        components[fields[1]] = {"master": fields[2], "status": place.group(1) if place else None,
                                 "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and holds {len(components)}")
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
    return components, nets


def check(plan_path, def_path, lef_paths, level):
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    plan = read_plan(plan_path)
    clusters = plan["clusters"]
    components, nets = read_def(def_path)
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

    # Inputs tied, outputs unread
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
        for pin in sorted(macro["inputs"]):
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
        for pin in sorted(macro["outputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            readers = [connection for connection in nets[net]["pins"] if connection != (name, pin)]
            if readers:
                failures.append(f"{name}/{pin} is read by {readers[0][0]}/{readers[0][1]}"
                                + (f" and {len(readers) - 1} more" if len(readers) > 1 else ""))

    # Scan chains and clock tree
    chained = [name for name in flops
               if pin_net.get((name, "SCE")) is None or pin_net.get((name, "SCE")) not in
               {pin_net.get((tie, TIE_MASTERS[components[tie]["master"]])) for tie in ties}]
    if chained:
        failures.append(f"{len(chained)} spare flops with a scan enable that no tie cell drives, such as {chained[0]}")
    clock_nets = [net for net, value in nets.items() if value["use"] == "CLOCK"
                  and any(instance in spares for instance, _ in value["pins"])]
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
    return failures


def selftest(arguments, folder):
    """The check must fail on a copy with one spare missing and on one with a spare output wired."""
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.def_file).read_text(errors="replace")
    components, nets = read_def(arguments.def_file)
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    victim = sorted(name for name, value in components.items()
                    if name.startswith("spare_") and value["master"] not in TIE_MASTERS)[0]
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

    cases = [("clean", Path(arguments.def_file), arguments.plan, None),
             ("missing", folder / "missing.def", arguments.plan,
              f"{cluster} holds {planned - 1} {master}, the plan {planned}"),
             ("wired", folder / "wired.def", arguments.plan, f"{victim}/{output} is read by"),
             ("short-plan", Path(arguments.def_file), str(folder / "short_plan.txt"),
              f"{cluster}'s planned mix differs from the specification's")]
    faults = []
    for case, path, plan_path, expected in cases:
        command = [sys.executable, __file__, "--level", arguments.level, "--plan", plan_path, "--def", str(path)] \
            + [item for lef in arguments.lef for item in ("--lef", lef)]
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
    parser.add_argument("--selftest", help="folder for the damaged copies")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            sys.exit(selftest(arguments, Path(arguments.selftest)))
        failures = check(arguments.plan, arguments.def_file, arguments.lef, arguments.level)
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
