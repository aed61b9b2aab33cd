#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E",
                "MXR90": "FW", "MYR90": "FE"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}
BANNED_LAYERS = {"TopMetal2", "TopVia2"}
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LANE_MASTER = "gccd_lane"
# The specification's limit on the channels between lanes, in um
CHANNEL_LIMIT = 50.0


class CheckError(Exception):
    pass


# Settings

def tcl_words(text):
    """Splits Tcl text into commands of words; braces group, comments and newlines end."""
    commands, words, index = [], [], 0
    while index < len(text):
        char = text[index]
        if char == "\n" or char == ";":
            if words:
                commands.append(words)
                words = []
            index += 1
        elif char in " \t":
            index += 1
        elif char == "#" and not words:
            while index < len(text) and text[index] != "\n":
                index += 1
        elif char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
        elif char == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise CheckError("unbalanced braces in the settings")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and text[index] not in " \t\n;":
                index += 1
            words.append(text[start:index])
    if words:
        commands.append(words)
    return commands


def tcl_list(value):
    words = tcl_words(value.replace("\n", " "))
    return words[0] if words else []


def read_settings(path):
    settings = {}
    for command in tcl_words(path.read_text()):
        if command[0] != "set" or len(command) != 3:
            raise CheckError(f"{path}: only plain set commands are read, not '{' '.join(command)}'")
        settings[command[1]] = command[2]
    return settings


# LEF and DEF

def read_lef(path, macros, vias):
    macro = pin = None
    via = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if key == "MACRO":
            macro = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
            macros[words[1]] = macro
        elif macro is not None and key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif macro is not None and key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and key == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1].upper()
        elif pin is not None and key == "USE":
            pin["use"] = words[1].upper()
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK":
                if pin["direction"] == "INPUT":
                    macro["inputs"].append(pin["name"])
                elif pin["direction"] == "OUTPUT":
                    macro["outputs"].append(pin["name"])
            pin = None
        elif macro is None and key == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = set()
        elif via is not None and key == "LAYER":
            vias[via].add(words[1])
        elif via is not None and key == "END" and len(words) > 1 and words[1] == via:
            via = None


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip().startswith("-")]


def transform(rect, origin, orientation):
    (x0, y0, x1, y1), (ox, oy) = rect, origin
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation == "N":
            corners.append((x, y))
        elif orientation == "S":
            corners.append((-x, -y))
        elif orientation == "E":
            corners.append((y, -x))
        elif orientation == "W":
            corners.append((-y, x))
        elif orientation == "FN":
            corners.append((-x, y))
        elif orientation == "FS":
            corners.append((x, -y))
        elif orientation == "FE":
            corners.append((y, x))
        else:
            corners.append((-y, -x))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "signal_layers": set(),
              "special_layers": set(), "vias": {}}

    for statement in def_statements(text, "VIAS"):
        words = statement.split()
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        layout["vias"][words[1]] = set(layers.groups()) if layers else set(
            re.findall(r"\+ RECT (\S+)", statement))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orientation": place.group(4) if place else None,
        }

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = words[1]
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            origin = (int(place.group(2)), int(place.group(3)))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: [^()]*?)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = transform((int(x0), int(y0), int(x1), int(y1)), origin, place.group(4))
                shapes.append((layer, tuple(value / units for value in box)))
        layout["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }

    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layout["nets"][name] = [(instance, pin) for instance, pin in connections]
        for routing in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*?)(?=NEW|\+|$)", statement, re.S):
            layout["signal_layers"].add(routing[0])
            for token in routing[1].split():
                if token in layout["vias"] or re.match(r"^[A-Za-z]", token):
                    layout["signal_layers"].add("via:" + token)

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", special.group(1)):
            layout["special_layers"].add(layer)
        for token in set(re.findall(r"\)\s+([A-Za-z]\S*)", special.group(1))):
            layout["special_layers"].add("via:" + token)
    layout["text"] = text
    return layout


# Names and geometry

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_bits(pins, base):
    bits = [name for name in pins if name == base or re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
    if not bits:
        raise CheckError(f"no port named {base}")
    return sorted(bits, key=natural_key)


def pin_box(pin):
    boxes = [box for _, box in pin["shapes"]]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_edges(pin, die):
    box = pin_box(pin)
    if box is None:
        return set()
    edges = set()
    tolerance = 0.001
    if box[0] <= die[0] + tolerance:
        edges.add("west")
    if box[2] >= die[2] - tolerance:
        edges.add("east")
    if box[1] <= die[1] + tolerance:
        edges.add("south")
    if box[3] >= die[3] - tolerance:
        edges.add("north")
    return edges


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_rank(layer):
    if layer in METALS:
        return METALS.index(layer) + 1
    return CUTS.get(layer, 0) + 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, check, message):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {message}")
        if not passed:
            self.failures += 1


# Checks

def check_utilization(report, settings, layout, macros, final_limit=None, final=False):
    die = layout["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF view of {component['master']}")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in macro["class"]:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figures = (f"{utilization:.1f}% of the {core_area / 1e6:.3f} mm2 core "
               f"(cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2)")
    if final_limit is not None:
        report.result(utilization <= final_limit, "utilization", f"{figures}, at most {final_limit:.0f} after the ECO")
        return
    if final_limit is None and final:
        report.result(True, "utilization", figures + ", no bound at this level after the ECO")
        return
    if "target_utilization" not in settings:
        report.result(True, "utilization", figures + ", no target at this level")
        return
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.result(abs(utilization - target) <= tolerance, "utilization",
                  f"{figures}, target {target:.0f} +- {tolerance:.0f}")


def check_keepouts(report, settings, layout, macros):
    halo = float(settings["sram_halo"])
    zones = {name: component_box(component, macros) for name, component in layout["components"].items()
             if component["master"] == SRAM_MASTER}
    if not zones:
        report.result(False, "keep-outs", f"no instance of {SRAM_MASTER}")
        return
    zones = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in zones.items()}
    intruders = []
    for name, component in layout["components"].items():
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK") or "SPACER" in macro["class"]:
            continue
        if component["location"] is None:
            intruders.append(f"{name} (unplaced)")
            continue
        box = component_box(component, macros)
        for sram_name, zone in zones.items():
            if overlaps(box, zone):
                intruders.append(f"{name} by {sram_name}")
                break
    report.result(not intruders, "keep-outs",
                  f"{len(intruders)} cells within {halo:g} um of {len(zones)} SRAMs"
                  + (f", such as {', '.join(intruders[:3])}" if intruders else ""))


def check_lane_pins(report, settings, layout, macros):
    pins, die = layout["pins"], layout["die"]
    halo = float(settings["sram_halo"])
    boxes = [component_box(component, macros) for component in layout["components"].values()
             if component["master"] == SRAM_MASTER]
    middle = (die[1] + die[3]) / 2
    band_low = max([box[3] for box in boxes if box[1] < middle], default=die[1]) + halo
    band_high = min([box[1] for box in boxes if box[1] >= middle], default=die[3]) - halo
    faults, placed = [], set()
    for base in tcl_list(settings["near_ports"]):
        for near in port_bits(pins, base):
            far = "far_" + near[len("near_"):]
            placed.update((near, far))
            if far not in pins:
                faults.append(f"{far} missing")
                continue
            near_box, far_box = pin_box(pins[near]), pin_box(pins[far])
            if pin_edges(pins[near], die) != {"east"}:
                faults.append(f"{near} not on the east edge")
            if pin_edges(pins[far], die) != {"west"}:
                faults.append(f"{far} not on the west edge")
            if near_box and far_box and abs((near_box[1] + near_box[3]) - (far_box[1] + far_box[3])) > 0.002:
                faults.append(f"{near} and {far} at different heights")
            if near_box and not (band_low <= near_box[1] and near_box[3] <= band_high):
                faults.append(f"{near} outside the logic band")
    for base in tcl_list(settings["north_ports"]):
        for name in port_bits(pins, base):
            placed.add(name)
            if pin_edges(pins[name], die) != {"north"}:
                faults.append(f"{name} not on the north edge")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in placed:
            faults.append(f"{name} has no side in the settings")
    report.result(not faults, "pin sides",
                  f"{len(placed)} ports, near east, far west between {band_low:.1f} and {band_high:.1f} um, "
                  "control and scan north" + (f"; {'; '.join(faults[:5])}" if faults else ""))


def lane_boxes(layout, macros):
    lanes = sorted((name for name, component in layout["components"].items()
                    if component["master"] == LANE_MASTER), key=natural_key)
    return lanes, [component_box(layout["components"][name], macros) for name in lanes]


def check_top_pins(report, settings, layout, macros):
    pins, die = layout["pins"], layout["die"]
    lanes, boxes = lane_boxes(layout, macros)
    if len(boxes) != 4:
        report.result(False, "pin sides", f"{len(boxes)} lanes, 4 expected")
        return
    region = (boxes[1][2], boxes[2][0])
    faults, placed = [], set()
    for edge, key in (("south", "south_ports"), ("north", "north_ports")):
        for base in tcl_list(settings[key]):
            for name in port_bits(pins, base):
                placed.add(name)
                box = pin_box(pins[name])
                if pin_edges(pins[name], die) != {edge}:
                    faults.append(f"{name} not on the {edge} edge")
                elif not (region[0] <= box[0] and box[2] <= region[1]):
                    faults.append(f"{name} outside the top region")
    for name, pin in pins.items():
        if {"east", "west"} & pin_edges(pin, die):
            faults.append(f"{name} on a short edge")
        if pin["use"] not in ("POWER", "GROUND") and name not in placed:
            faults.append(f"{name} has no side in the settings")
    report.result(not faults, "pin sides",
                  f"{len(placed)} ports mid-south and mid-north between {region[0]:.1f} and {region[1]:.1f} um, "
                  "none on the short edges" + (f"; {'; '.join(faults[:5])}" if faults else ""))


def check_lane_macros(report, settings, layout, macros):
    banks = sorted((name for name, component in layout["components"].items()
                    if component["master"] == SRAM_MASTER), key=natural_key)
    slots = tcl_words(settings["sram_slots"].replace("\n", " "))[0]
    slots = [tcl_list(slots[index + 1]) for index in range(0, len(slots), 2)]
    die = layout["die"]
    faults = []
    if len(banks) != len(slots):
        faults.append(f"{len(banks)} banks for {len(slots)} slots")
    for name, (side, edge, orientation) in zip(banks, slots):
        component = layout["components"][name]
        box = component_box(component, macros)
        if component["orientation"] != ORIENTATIONS[orientation]:
            faults.append(f"{name} is {component['orientation']}, not {ORIENTATIONS[orientation]}")
        center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if (center_x < (die[0] + die[2]) / 2) != (side == "west"):
            faults.append(f"{name} not on the {side} side")
        if (center_y < (die[1] + die[3]) / 2) != (edge == "south"):
            faults.append(f"{name} not at the {edge} edge")
        # The pins lie on the master's south edge, which must face the middle of the lane.
        pins_south = component["orientation"] in ("N", "FN")
        if pins_south != (edge == "north"):
            faults.append(f"{name} turns its pins away from the logic band")
    report.result(not faults, "macro orientation",
                  f"{len(banks)} banks, pins towards the logic band" + (f"; {'; '.join(faults)}" if faults else ""))


def check_top_macros(report, settings, layout, macros):
    faults = []
    lanes, boxes = lane_boxes(layout, macros)
    orientations = tcl_list(settings["lane_orientations"])
    if len(lanes) != len(orientations):
        faults.append(f"{len(lanes)} lanes for {len(orientations)} orientations")
    for name, orientation in zip(lanes, orientations):
        actual = layout["components"][name]["orientation"]
        if actual != ORIENTATIONS[orientation]:
            faults.append(f"{name} is {actual}, not {ORIENTATIONS[orientation]}")
    if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
        faults.append("lanes out of order from west to east")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in (0, 2) if index + 1 < len(boxes)]
    for width in channels:
        if width > CHANNEL_LIMIT:
            faults.append(f"a lane channel of {width:.2f} um")
    groups = tcl_words(settings["sram_groups"].replace("\n", " "))[0]
    halo = float(settings["sram_halo"])
    die = layout["die"]
    counted = 0
    for index in range(0, len(groups), 2):
        pattern, edge = tcl_list(groups[index + 1])
        members = [name for name, component in layout["components"].items()
                   if component["master"] == SRAM_MASTER and fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        counted += len(members)
        for name in members:
            component = layout["components"][name]
            box = component_box(component, macros)
            center_y = (box[1] + box[3]) / 2
            if (center_y < (die[1] + die[3]) / 2) != (edge == "south"):
                faults.append(f"{name} not at the {edge} edge")
            # The two SRAMs of a pair face each other across their channel.
            partner = [other for other in members if other != name
                       and abs(layout["components"][other]["location"][0] - component["location"][0]) < 1.0]
            if len(partner) != 1:
                faults.append(f"{name} has no pair")
                continue
            other_box = component_box(layout["components"][partner[0]], macros)
            expected = "FS" if box[1] < other_box[1] else "N"
            if component["orientation"] != expected:
                faults.append(f"{name} is {component['orientation']}, not {expected} towards its pair")
            gap = max(other_box[1] - box[3], box[1] - other_box[3])
            if gap < 2 * halo:
                faults.append(f"{name} leaves a channel of {gap:.2f} um to its pair")
    total = sum(1 for component in layout["components"].values() if component["master"] == SRAM_MASTER)
    if counted != total:
        faults.append(f"{total - counted} SRAMs outside the groups")
    report.result(not faults, "macro orientation",
                  f"{len(lanes)} lanes ({' '.join(orientations)}), channels "
                  f"{', '.join(f'{width:.2f}' for width in channels)} um, {counted} SRAMs in pairs facing each other"
                  + (f"; {'; '.join(faults[:5])}" if faults else ""))


def used_spares(path):
    """Spare instances that a metal fix takes into use, from its INSTANCE PIN NET lines."""
    names = set()
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words and len(words) != 3:
            raise CheckError(f"{path}: not INSTANCE PIN NET: {line}")
        if words and words[0].replace("\\", "").startswith("spare_"):
            names.add(words[0].replace("\\", ""))
    return names


def check_scan(report, settings, layout, macros, used=frozenset()):
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    twins = tcl_list(settings["scan_twins"])
    scan_masters = set(twins[1::2])
    plain_masters = set(twins[0::2])
    chains = [tcl_list(chain) for chain in tcl_words(settings["scan_chains"].replace("\n", " "))[0]]

    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in macros[components[instance]["master"]]["outputs"]:
                return (instance, pin)
        return None

    def through(instance):
        macro = macros[components[instance]["master"]]
        if len(macro["inputs"]) == 1 and len(macro["outputs"]) == 1 and not macro["class"].startswith("BLOCK") \
                and components[instance]["master"] not in scan_masters | plain_masters:
            return macro["inputs"][0]
        if "lgcp" in components[instance]["master"]:
            return "CLK"
        return None

    def source(net, limit=200):
        """Follows a net back through buffers, inverters and clock gates to a port or another cell."""
        for _ in range(limit):
            found = driver(net)
            if found is None:
                return None
            instance, pin = found
            if instance == "PIN":
                return found
            entry = through(instance)
            if entry is None:
                return found
            net = pin_net.get((instance, entry))
            if net is None:
                return None
        return None

    def gated(net):
        """The net that the AND closed by the scan enable takes ahead of a scan output, or None."""
        found = source(net) if net else None
        if found is None or found[0] == "PIN" or not fnmatch.fnmatchcase(components[found[0]]["master"], "sg13g2_and2_*"):
            return None
        if source(pin_net.get((found[0], "B"), "")) != ("PIN", enable):
            return None
        return pin_net.get((found[0], "A"))

    # Spare flops of the ECO join no chain until a fix takes one into use.
    flops = sorted(name for name, component in components.items() if component["master"] in scan_masters
                   and (not name.startswith("spare_") or name.replace("\\", "") in used))
    absent = sorted(used - {name.replace("\\", "") for name in components})
    spare_flops = [name for name in flops if name.startswith("spare_")]
    leftovers = sorted(name for name, component in components.items() if component["master"] in plain_masters)
    faults = []
    if absent:
        faults.append(f"the fix uses {', '.join(absent)}, which the layout lacks")
    if leftovers:
        faults.append(f"{len(leftovers)} flops without scan, such as {leftovers[0]}")

    enable = settings["scan_enable_port"]
    off_enable = [name for name in flops if source(pin_net.get((name, "SCE"), "")) != ("PIN", enable)]
    if off_enable:
        faults.append(f"{len(off_enable)} scan flops not enabled by {enable}, such as {off_enable[0]}")

    successor = {}
    for name in flops:
        origin = source(pin_net.get((name, "SCD"), ""))
        if origin is None:
            faults.append(f"{name} has an undriven scan input")
            continue
        successor.setdefault(origin, []).append(name)

    on_chain = {}
    lengths = []
    for input_port, output_port, clock in chains:
        position, count, last = ("PIN", input_port), 0, None
        while True:
            following = successor.get(position, [])
            if len(following) != 1:
                break
            last = following[0]
            if last in on_chain:
                faults.append(f"{last} on two chains")
                break
            on_chain[last] = input_port
            count += 1
            clock_source = source(pin_net.get((last, "CLK"), ""))
            if clock_source != ("PIN", clock):
                faults.append(f"{last} on the {clock} chain is clocked from {clock_source}")
            position = (last, "Q")
        output_net = pin_net.get(("PIN", output_port))
        output_net = gated(output_net) or output_net
        ending = source(output_net) if output_net else None
        if count == 0 or ending != (last, "Q"):
            faults.append(f"chain {input_port} to {output_port} is broken after {count} flops")
        elif fnmatch.fnmatchcase(last.replace("\\", ""), settings["sync_first_stage_pattern"]):
            faults.append(f"chain {input_port} ends on a synchronizer's first stage ({last})")
        lengths.append(count)
    def reaches_lane(net, depth=0):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or pin not in macros[components[instance]["master"]]["inputs"]:
                continue
            if components[instance]["master"] == LANE_MASTER:
                return True
            entry = through(instance)
            output = macros[components[instance]["master"]]["outputs"]
            if entry == pin and depth < 8 and reaches_lane(pin_net.get((instance, output[0])), depth + 1):
                return True
        return False

    # Every scan input that no lane takes starts a chain of this level.
    own_inputs = {name for name in port_bits(pins, "scan_in") if not reaches_lane(pin_net.get(("PIN", name)))}
    if own_inputs != {chain[0] for chain in chains}:
        faults.append(f"chains start at {sorted(chain[0] for chain in chains)}, "
                      f"the level's own scan inputs are {sorted(own_inputs)}")
    ungated = [name for name in port_bits(pins, "scan_out") if gated(pin_net.get(("PIN", name))) is None]
    if ungated:
        faults.append(f"{len(ungated)} scan outputs not gated by {enable}, such as {ungated[0]}")
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    report.result(not faults, "scan chains",
                  f"{len(chains)} chains of {', '.join(str(length) for length in lengths)} flops, "
                  f"{len(flops)} scan flops" + (f", {len(spare_flops)} of them spares in use" if used else "")
                  + (f"; {'; '.join(faults[:5])}" if faults else ""))


def check_layers(report, settings, layout, vias, final=False):
    faults = []
    signal_low, signal_high = settings["signal_layers"].split("-")
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if layer_rank(highest) > layer_rank("Metal5"):
            faults.append(f"{key} reach {highest}")
    for layer in tcl_list(settings["grid_pin_layers"]):
        if layer in BANNED_LAYERS:
            faults.append(f"grid pins on {layer}")
    all_vias = dict(vias)
    all_vias.update(layout["vias"])
    for name, pin in layout["pins"].items():
        for layer, _ in pin["shapes"]:
            if layer in BANNED_LAYERS:
                faults.append(f"pin {name} on {layer}")
            elif pin["use"] not in ("POWER", "GROUND") and layer_rank(layer) > layer_rank("Metal5"):
                faults.append(f"signal pin {name} on {layer}")
    for item in layout["signal_layers"]:
        layers = all_vias.get(item[4:], set()) if item.startswith("via:") else {item}
        for layer in layers:
            if layer_rank(layer) > layer_rank("Metal5"):
                faults.append(f"signal wiring on {layer}")
    for item in layout["special_layers"]:
        layers = all_vias.get(item[4:], set()) if item.startswith("via:") else {item}
        if layers & BANNED_LAYERS:
            faults.append(f"supply wiring on {', '.join(sorted(layers & BANNED_LAYERS))}")
    # A routed layout's non-default rule for the clock lists every layer but carries no shape.
    text = layout["text"]
    if final:
        text = re.sub(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", "", text, flags=re.S | re.M)
    if re.search(r"\bTop(Metal|Via)2\b", text):
        faults.append("TopMetal2 named in the layout")
    report.result(not faults, "routing layers",
                  f"signals on {signal_low} to {signal_high}, no TopMetal2"
                  + (f"; {'; '.join(sorted(set(faults))[:5])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=["gccd_lane", "gccd"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/DESIGN/4_place.def)")
    parser.add_argument("--settings", help="layout settings (default flow/DESIGN/settings.tcl)")
    parser.add_argument("--lane-lef", help="the lane's abstract, at the top (default build/gccd_lane/gccd_lane.lef)")
    parser.add_argument("--final", action="store_true", help="a routed layout, such as the ECO's")
    parser.add_argument("--final-utilization", type=float,
                        help="with --final: utilization at most this, in place of the floorplan's target")
    parser.add_argument("--fix", help="connections of a metal fix, whose spare flops count as chain flops")
    arguments = parser.parse_args()
    final = arguments.final

    def_path = Path(arguments.def_path or ROOT / "build" / arguments.design / "4_place.def")
    settings_path = Path(arguments.settings or ROOT / "flow" / arguments.design / "settings.tcl")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef",
            kit / f"sg13g2_sram/lef/{SRAM_MASTER}.lef"]
    if arguments.design == "gccd":
        lefs.append(Path(arguments.lane_lef or ROOT / "build/gccd_lane/gccd_lane.lef"))

    report = Report()
    try:
        for path in [def_path, settings_path] + lefs:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        settings = read_settings(settings_path)
        macros, vias = {}, {}
        for lef in lefs:
            read_lef(lef, macros, vias)
        layout = read_def(def_path)
        print(f"{arguments.design}: {def_path}, settings {settings_path}")
        if arguments.design == "gccd_lane":
            check_utilization(report, settings, layout, macros, arguments.final_utilization, final)
            check_keepouts(report, settings, layout, macros)
            check_lane_pins(report, settings, layout, macros)
            check_lane_macros(report, settings, layout, macros)
        else:
            check_utilization(report, settings, layout, macros, arguments.final_utilization, final)
            check_keepouts(report, settings, layout, macros)
            check_top_pins(report, settings, layout, macros)
            check_top_macros(report, settings, layout, macros)
        check_scan(report, settings, layout, macros, used_spares(arguments.fix) if arguments.fix else frozenset())
        check_layers(report, settings, layout, vias, final)
    except (CheckError, KeyError, ValueError, AttributeError, OSError) as error:
        print(f"FAIL {arguments.design}: the check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'} {arguments.design}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
