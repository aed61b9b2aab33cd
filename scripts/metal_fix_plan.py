#!/usr/bin/env python3
"""Spare cells and connections of a metal fix, chosen by query on the ECO top's final layout."""

import argparse
import re
import sys
from pathlib import Path

FANOUT_LIMIT = 8
SPARE = re.compile(r"spare_(\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        self.pins = {}
        section = None
        net = None
        units = 1000
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    self.cells[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                         int(match.group(4)) / units)
            elif section == "PINS" and words[0] == "-":
                pin = plain(words[1])
            elif section == "PINS" and "FIXED" in words or section == "PINS" and "PLACED" in words:
                index = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                self.pins[pin] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    self.nets[net] = []
                if net is not None and not line.lstrip().startswith(("+", "NEW")):
                    for instance, pin in CONNECTION.findall(line):
                        if instance == "PIN":
                            self.nets[net].append(("PIN", plain(pin)))
                        elif instance != "*":
                            self.nets[net].append((plain(instance), pin))
                if line.rstrip().endswith(";"):
                    net = None
        self.net_of = {}
        for name, members in self.nets.items():
            for member in members:
                self.net_of[member] = name

    def where(self, member):
        instance, pin = member
        if instance == "PIN":
            return self.pins[pin]
        return self.cells[instance][1:]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_logic(path):
    gates = []
    rewires = []
    avoid = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "avoid":
            avoid.update(words[1:])
            continue
        if words[0] == "rewire":
            if len(words) != 4:
                sys.exit(f"{path}:{number}: a rewire line needs an instance, a pin and a net")
            rewires.append((words[1], words[2], words[3]))
            continue
        pins = {}
        for item in words[2:]:
            pin, _, net = item.partition("=")
            if not net:
                sys.exit(f"{path}:{number}: {item} is not PIN=NET")
            pins[pin] = net
        gates.append({"name": words[0], "master": words[1], "pins": pins})
    return gates, rewires, avoid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO top's final DEF")
    parser.add_argument("--plan", required=True, help="spares_plan.txt of the ECO top, for the reach")
    parser.add_argument("--chain-input", default="scan_in[17]", help="scan input of the chain to splice into")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    gates, rewires, avoid = read_logic(arguments.logic)
    reach = None
    for line in Path(arguments.plan).read_text().splitlines():
        words = line.split()
        if words and words[0] == "reach":
            reach = float(words[1])
    if reach is None:
        sys.exit(f"no reach in {arguments.plan}")

    # Existing nets named by a pin
    def resolve(net):
        if net.startswith("@"):
            instance, _, pin = net[1:].rpartition("/")
            if (instance, pin) not in layout.net_of:
                sys.exit(f"no net on {instance}/{pin}")
            return layout.net_of[(instance, pin)]
        return net

    for gate in gates:
        gate["pins"] = {pin: resolve(net) for pin, net in gate["pins"].items()}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if not net.startswith("metal_fix_") and net not in layout.nets:
                sys.exit(f"{gate['name']}: no net {net} in {arguments.def_file}")

    # Points already on each net: the pins that stay, then the spares as they are chosen
    moved = {(instance, pin) for instance, pin, _ in rewires}
    points = {}
    for gate in gates:
        for net in gate["pins"].values():
            if net in layout.nets and net not in points:
                points[net] = [layout.where(member) for member in layout.nets[net]
                               if member not in moved and (member[0] == "PIN" or member[0] in layout.cells)]
    for instance, pin, net in rewires:
        points.setdefault(net, []).append(layout.cells[instance][1:])

    free = {}
    for name, (master, x, y) in layout.cells.items():
        if SPARE.match(name) and "tielo" not in master and name not in avoid:
            free.setdefault(master, []).append((name, (x, y)))

    def cost(candidate, gate):
        spans = [min(distance(candidate, point) for point in points[net])
                 for net in gate["pins"].values() if points.get(net)]
        return max(spans) if spans else 0.0

    output_pins = {"Y", "X", "Q"}
    outputs = {}
    for gate in gates:
        driven = [net for pin, net in gate["pins"].items() if pin in output_pins]
        if len(driven) != 1:
            sys.exit(f"{gate['name']}: one output pin (Y, X or Q) must be named")
        outputs[gate["name"]] = driven[0]

    fixed_points = {net: list(places) for net, places in points.items()}
    chosen = {}
    for gate in gates:
        candidates = free.get(gate["master"])
        if not candidates:
            sys.exit(f"{gate['name']}: no free spare {gate['master']}")
        name, place = min(candidates, key=lambda item: (cost(item[1], gate), item[0]))
        candidates.remove((name, place))
        chosen[gate["name"]] = (name, place)
        for net in gate["pins"].values():
            points.setdefault(net, []).append(place)

    # Then each gate in turn moves to the free spare that lowers the count of outputs beyond the
    # reach, then the longest output span, then the sum of spans, until no move helps.
    def spans(placement):
        on_net = {}
        for gate in gates:
            for net in gate["pins"].values():
                on_net.setdefault(net, []).append(placement[gate["name"]][1])
        # An output counts to its farthest pin, and an input on a net of the design to the
        # nearest pin of that net, where its branch would join.
        result = []
        for gate in gates:
            place = placement[gate["name"]][1]
            others = fixed_points.get(outputs[gate["name"]], []) + [
                point for point in on_net[outputs[gate["name"]]] if point != place]
            span = max(distance(place, point) for point in others) if others else 0.0
            for pin, net in gate["pins"].items():
                if pin not in output_pins and fixed_points.get(net) and not net.startswith("metal_fix_"):
                    span = max(span, min(distance(place, point) for point in fixed_points[net]))
            result.append(span)
        return result

    def score(placement):
        values = spans(placement)
        return (sum(value > reach for value in values), max(values), sum(values))

    best = score(chosen)
    for _ in range(4):
        moved_any = False
        for gate in gates:
            current = chosen[gate["name"]]
            for candidate in list(free[gate["master"]]):
                trial = dict(chosen)
                trial[gate["name"]] = candidate
                trial_score = score(trial)
                if trial_score < best:
                    free[gate["master"]].remove(candidate)
                    free[gate["master"]].append(chosen[gate["name"]])
                    chosen, best, moved_any = trial, trial_score, True
            if chosen[gate["name"]] != current:
                pass
        if not moved_any:
            break
    final_spans = spans(chosen)
    points = {net: list(places) for net, places in fixed_points.items()}
    for gate in gates:
        for net in gate["pins"].values():
            points.setdefault(net, []).append(chosen[gate["name"]][1])

    # Loads on each net after the fix, for the fanout limit
    loads = {net: [member for member in members if member not in moved] for net, members in layout.nets.items()}
    for gate in gates:
        for pin, net in gate["pins"].items():
            loads.setdefault(net, []).append((chosen[gate["name"]][0], pin))

    def nearest_net(place, nets):
        usable = [net for net in nets if len(loads[net]) < FANOUT_LIMIT + 1]
        if not usable:
            sys.exit("no net below the fanout limit")
        return min(usable, key=lambda net: (min(distance(place, layout.where(member)) for member in loads[net]
                                                if member[0] in layout.cells), net))

    # A spare flop takes the nearest pclk leaf, counter reset and scan enable, and joins its chain
    # between the two neighbours that add the least wire.
    chain = []
    net = arguments.chain_input
    seen = set()
    while net and net not in seen:
        seen.add(net)
        following = [member for member in layout.nets.get(net, []) if member[1] in ("SCD", "A")
                     and member[0] in layout.cells and member[0] not in chain]
        flops = [member for member in following if member[1] == "SCD"]
        if flops:
            chain.append(flops[0][0])
            net = layout.net_of.get((flops[0][0], "Q"))
        elif following and layout.cells[following[0][0]][0].startswith("sg13g2_buf"):
            net = layout.net_of.get((following[0][0], "X"))
        else:
            break
    if len(chain) < 2:
        sys.exit(f"no chain found from {arguments.chain_input}")
    clock_nets = sorted(net for net in layout.nets if re.fullmatch(r"clknet_leaf_\d+_pclk", net))
    reset_nets = sorted({layout.net_of[(name, "RESET_B")] for name in layout.cells
                         if re.fullmatch(r"u_apb_regs\.uncorrectable\[\d+\]\$_DFFE_PN0P_", name)})
    enable_nets = sorted({layout.net_of[(name, "SCE")] for name in chain if (name, "SCE") in layout.net_of})

    lines = ["# Generated by scripts/metal_fix_plan.py from eco/metal_fix/logic.txt and the ECO top's final DEF",
             "# INSTANCE PIN NET, for each pin that the metal fix connects; other spare pins stay tied",
             f"# chain {arguments.chain_input}: {len(chain)} flops before the fix"]
    for gate in gates:
        name, place = chosen[gate["name"]]
        pins = dict(gate["pins"])
        if gate["master"].startswith("sg13g2_sdf"):
            pins["CLK"] = nearest_net(place, clock_nets)
            pins["RESET_B"] = nearest_net(place, reset_nets)
            pins["SCE"] = nearest_net(place, enable_nets)
            links = [(distance(place, layout.cells[before][1:]) + distance(place, layout.cells[after][1:])
                      - distance(layout.cells[before][1:], layout.cells[after][1:]), before, after)
                     for before, after in zip(chain, chain[1:])]
            _, before, after = min(links)
            pins["SCD"] = layout.net_of[(before, "Q")]
            rewires.append((after, "SCD", pins["Q"]))
            points[pins["Q"]].append(layout.cells[after][1:])
            lines.append(f"# {gate['name']} joins the chain between {before} and {after}")
        # Reach: the spare's output to the farthest pin of the net that it drives, and each input
        # to the nearest pin of its net of the design
        span = final_spans[gates.index(gate)]
        if gate["master"].startswith("sg13g2_sdf"):
            span = max(span, distance(place, layout.cells[after][1:]), distance(place, layout.cells[before][1:]))
        lines.append(f"# {gate['name']}: {name} at {place[0]:.2f} {place[1]:.2f}, {span:.0f} um to its farthest join")
        if span > reach:
            sys.exit(f"{gate['name']}: {name} lies {span:.0f} um from a pin that it joins, beyond the reach of {reach:.0f} um")
        for pin, net in pins.items():
            lines.append(f"{name} {pin} {net}")
    for instance, pin, net in rewires:
        lines.append(f"{instance} {pin} {net}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(gates)} spares taken into use, {len(rewires)} pins of the design moved, written to {arguments.output}")


if __name__ == "__main__":
    main()
