#!/usr/bin/env python3
"""Flow against sign-off on the worst setup paths of an ECO level, slow corner, func mode."""

import argparse
import pathlib
import re
import shutil
import sys
import tempfile

CORNER_REPORTS = pathlib.Path("timing/func/slow_1p08V_125C")
PATH_COUNT = 10

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:-?[\d.]+\s+){0,2}(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                   r"|clock network delay \((?:ideal|propagated)\)|input external delay|output external delay"
                   r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|recovery) time|max_delay)\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
HEADER = re.compile(r"^(Path Group: .*|Path Type: max|Corner: \S+|Scene: \S+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description"
                    r"|-+|\s*\(.*\)\s*)$")
CAPTURE_END = ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
               "library recovery time", "output external delay")


class Mismatch(Exception):
    pass


def parse_report(path):
    """Every path of a full_clock_expanded report with slew, cap and fanout, as dictionaries."""
    if not path.is_file():
        raise Mismatch(f"missing report {path}")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.strip() == "":
            continue
        if line.startswith("Startpoint: "):
            name, _, note = line[len("Startpoint: "):].partition(" ")
            current = dict(start=name, start_note=note, end=None, group=None, arrival_rows=[], required_rows=[],
                           section="arrival", where=where)
            paths.append(current)
            continue
        if current is None:
            raise Mismatch(f"{where}: line before the first path: {line.strip()}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        if current["section"] == "arrival" and current["start_note"] == "" and line.startswith(" ") and line.strip().startswith("("):
            current["start_note"] = line.strip()
            continue
        if HEADER.match(line):
            continue
        match = ROW.match(line)
        if match:
            delay, time, edge, pin, cell = match.groups()
            row = dict(kind="pin", delay=float(delay), time=float(time), edge=edge, pin=pin, cell=cell)
            current[current["section"] + "_rows"].append(row)
            continue
        match = LABEL.match(line)
        if match:
            delay, time, label = match.groups()
            row = dict(kind=label, delay=float(delay), time=float(time))
            current[current["section"] + "_rows"].append(row)
            continue
        match = TOTAL.match(line)
        if match:
            value, label = float(match.group(1)), match.group(2)
            if label == "data arrival time" and current["section"] == "arrival":
                current["arrival"] = value
                current["section"] = "required"
            elif label == "data required time" and current["section"] == "required":
                current["required"] = value
                current["section"] = "summary"
            elif label.startswith("slack"):
                current["slack"] = value
                current["section"] = "done"
            continue
        raise Mismatch(f"{where}: unparsed line: {line.strip()}")
    for item in paths:
        if item["section"] != "done" or item["end"] is None:
            raise Mismatch(f"{item['where']}: path from {item['start']} ends before its slack")
        split_path(item)
    return paths


def split_path(item):
    """Launch clock, data and capture clock of a parsed path, and the data rows with their pins."""
    rows = item["arrival_rows"]
    start = item["start"]
    if "input port" in item["start_note"]:
        index = next((i for i, row in enumerate(rows) if row["kind"] == "input external delay"), None)
        if index is None:
            # A path from an unclocked port (a max_delay exception) has no launch clock.
            item["launch"] = 0.0
            first = next(i for i, row in enumerate(rows) if row["kind"] == "pin")
        else:
            item["launch"] = rows[index]["time"] - rows[index]["delay"]
            first = index + 1
        item["data_rows"] = [row for row in rows[first:] if row["kind"] == "pin"]
        item["launch_rows"] = [row for row in rows[:first] if row["kind"] == "pin"]
        item["from_port"] = True
    else:
        index = next((i for i, row in enumerate(rows) if row["kind"] == "pin" and row["pin"].startswith(start + "/")), None)
        if index is None:
            raise Mismatch(f"{item['where']}: no clock pin of the startpoint {start}")
        item["launch"] = rows[index]["time"]
        item["data_rows"] = rows[index + 1:]
        item["launch_rows"] = [row for row in rows[:index + 1] if row["kind"] == "pin"]
        item["from_port"] = False
    if any(row["kind"] != "pin" for row in item["data_rows"]) or not item["data_rows"]:
        raise Mismatch(f"{item['where']}: data path of {start} to {item['end']} has no pins or holds a clock line")
    capture = 0.0
    item["capture_rows"] = []
    for row in item["required_rows"]:
        if row["kind"] in CAPTURE_END:
            break
        capture = row["time"]
        if row["kind"] == "pin":
            item["capture_rows"].append(row)
    item["capture"] = capture
    item["data"] = item["arrival"] - item["launch"]
    item["other"] = item["required"] - item["capture"]
    if abs(item["required"] - item["arrival"] - item["slack"]) > 0.00015:
        raise Mismatch(f"{item['where']}: required minus arrival is not the slack")


def signoff_paths(signoff):
    """Sign-off's worst max-delay paths of the report, worst first, checked against its endpoint table."""
    reports = signoff / CORNER_REPORTS
    paths = parse_report(reports / "setup.rpt")
    if len(paths) < PATH_COUNT:
        raise Mismatch(f"{reports / 'setup.rpt'} holds {len(paths)} paths, fewer than {PATH_COUNT}")
    paths = sorted(paths, key=lambda item: item["slack"])[:PATH_COUNT]
    endpoints = endpoint_slacks(reports / "sta.tsv")
    for item in paths:
        end_pin = item["data_rows"][-1]["pin"]
        if end_pin not in endpoints:
            raise Mismatch(f"{end_pin} of setup.rpt is not among the max endpoints of sta.tsv")
        slack = endpoints[end_pin]["slack"]
        if abs(slack - item["slack"]) > 0.00006:
            raise Mismatch(f"{end_pin}: setup.rpt reads {item['slack']:.4f} ns, sta.tsv {slack:.6f} ns")
    return paths, endpoints


def endpoint_slacks(table):
    if not table.is_file():
        raise Mismatch(f"missing report {table}")
    endpoints = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) != 7:
            raise Mismatch(f"{table}:{number}: unparsed line: {line}")
        role, _, slack, end, start = fields[2:]
        endpoints[end] = dict(role=role, slack=float(slack), start=start)
    if not endpoints:
        raise Mismatch(f"{table}: no max endpoint slacks")
    return endpoints


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def object_type(name):
    return "pin" if "/" in name else "port"


def through_line(number, item):
    """One forced path for the layout session: its report_checks options, one object each."""
    rows = item["data_rows"]
    edge_word = {"^": "rise", "v": "fall"}
    if item["from_port"]:
        options = [(f"-{edge_word[rows[0]['edge']]}_from", "port", rows[0]["pin"])]
    else:
        clock_pin = item["launch_rows"][-1]["pin"]
        options = [("-from", "pin", clock_pin), (f"-{edge_word[rows[0]['edge']]}_through", "pin", rows[0]["pin"])]
    for row in rows[1:-1]:
        options.append((f"-{edge_word[row['edge']]}_through", object_type(row["pin"]), row["pin"]))
    end = rows[-1]
    options.append((f"-{edge_word[end['edge']]}_to", object_type(end["pin"]), end["pin"]))
    words = " ".join("{" + f"{option} {kind} {escape(name)}" + "}" for option, kind, name in options)
    return f"forced {number:02d} {words}"


def extra_endpoints(paths, endpoints):
    """Sign-off's ten worst setup endpoints whose paths setup.rpt does not print."""
    shown = {item["data_rows"][-1]["pin"] for item in paths}
    setup = sorted((value["slack"], end, value["start"]) for end, value in endpoints.items() if value["role"] == "setup")
    return [(slack, end, start) for slack, end, start in setup[:PATH_COUNT] if end not in shown]


def extra_line(number, end, start):
    if "/" in start:
        source = ("-from", "cell", start.rsplit("/", 1)[0])
    else:
        source = ("-from", "port", start)
    words = " ".join("{" + f"{option} {kind} {escape(name)}" + "}"
                     for option, kind, name in (source, ("-to", object_type(end), end)))
    return f"extra {number:02d} {words}"


def write_through(signoff, output):
    paths, endpoints = signoff_paths(signoff)
    lines = [through_line(number, item) for number, item in enumerate(paths, 1)]
    lines += [extra_line(number, end, start)
              for number, (_, end, start) in enumerate(extra_endpoints(paths, endpoints), 1)]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"{len(paths)} forced paths and {len(lines) - len(paths)} further endpoints in {output}")


def flow_path(reports, name, label):
    report = reports / f"{name}.rpt"
    if not report.is_file():
        raise Mismatch(f"{label}: the flow session wrote no {report}")
    text = report.read_text()
    missing = re.search(r"^missing (pin|port|cell) (.*)$", text, re.M)
    if missing:
        raise Mismatch(f"{label}: the flow session found no {missing.group(1)} {missing.group(2)}")
    if re.search(r"^No paths found", text, re.M):
        raise Mismatch(f"{label}: the flow session found no such path ({report})")
    paths = parse_report(report)
    if len(paths) != 1:
        raise Mismatch(f"{label}: {report} holds {len(paths)} paths instead of one")
    return paths[0]


def same_pins(label, part, signoff_rows, flow_rows):
    signoff_pins = [(row["pin"], row["edge"]) for row in signoff_rows]
    flow_pins = [(row["pin"], row["edge"]) for row in flow_rows]
    if signoff_pins != flow_pins:
        for index, (expected, found) in enumerate(zip(signoff_pins, flow_pins)):
            if expected != found:
                raise Mismatch(f"{label}: the flow's {part} runs through {found[1]} {found[0]} where sign-off's runs "
                               f"through {expected[1]} {expected[0]} (row {index + 1})")
        raise Mismatch(f"{label}: the flow's {part} has {len(flow_pins)} pins, sign-off's {len(signoff_pins)}")


def table_text(signoff, reports, paths, endpoints):
    inputs_file = reports / "inputs.txt"
    if not inputs_file.is_file():
        raise Mismatch(f"missing {inputs_file}, the flow session's list of inputs")
    inputs = inputs_file.read_text().split()
    lines = [f"Generated by scripts/eco_correlation.py from sign-off's {signoff / CORNER_REPORTS / 'setup.rpt'} and "
             f"sta.tsv and the flow session in {reports} ({' '.join(inputs)})", ""]

    rows = []
    references = []
    for number, item in enumerate(paths, 1):
        label = f"path {number} ({item['start']} to {item['end']})"
        flow = flow_path(reports, f"forced_{number:02d}", label)
        if item["from_port"] and item["launch_rows"] and flow["launch_rows"] \
                and item["launch_rows"][-1]["pin"] != flow["launch_rows"][-1]["pin"]:
            # The constraints put an input's delay on the register nearest the clock's mean arrival, which the
            # flow measures before it reads parasitics, so its reference register can differ from sign-off's.
            references.append(f"{number}: {flow['launch_rows'][-1]['pin']} in the flow, "
                              f"{item['launch_rows'][-1]['pin']} at sign-off")
        else:
            same_pins(label, "launch clock", item["launch_rows"], flow["launch_rows"])
        same_pins(label, "data path", item["data_rows"], flow["data_rows"])
        same_pins(label, "capture clock", item["capture_rows"], flow["capture_rows"])
        parts = (item["launch"] - flow["launch"], item["data"] - flow["data"],
                 flow["capture"] - item["capture"], flow["other"] - item["other"])
        difference = flow["slack"] - item["slack"]
        if abs(sum(parts) - difference) > 0.0003:
            raise Mismatch(f"{label}: the parts do not add up to the difference in slack")
        rows.append([str(number), item["group"], item["start"], item["end"], f"{item['slack']:.4f}",
                     f"{flow['slack']:.4f}", f"{difference:+.4f}"] + [f"{part:+.4f}" for part in parts]
                    + [str(len(item["data_rows"]))])

    header = ["#", "group", "startpoint", "endpoint", "sign-off", "flow", "difference", "launch clock", "data path",
              "capture clock", "setup and margins", "data pins"]
    lines += ["Slack (ns) of sign-off's ten worst max-delay paths, each forced in the flow pin by pin and edge by edge.",
              "The difference is the flow's slack minus sign-off's, so a positive one is the flow's optimism. The",
              "four parts add up to it: a later launch clock or a longer data path at sign-off, and an earlier",
              "capture clock or a larger setup time, uncertainty or pessimism removal in the flow.", ""]
    lines += rst_table(header, rows)
    if references:
        lines += ["", "The input delay of these paths is referred to another register's clock pin in the flow:", ""]
        lines += [f"* path {reference}" for reference in references]

    extra = extra_endpoints(paths, endpoints)
    if extra:
        rows = []
        for number, (slack, end, start) in enumerate(extra, 1):
            label = f"endpoint {end}"
            flow = flow_path(reports, f"extra_{number:02d}", label)
            if flow["data_rows"][-1]["pin"] != end:
                raise Mismatch(f"{label}: the flow's path ends at {flow['data_rows'][-1]['pin']}")
            rows.append([str(number), start, end, f"{slack:.4f}", f"{flow['slack']:.4f}",
                         f"{flow['slack'] - slack:+.4f}"])
        lines += ["", "Sign-off's report prints no path for these endpoints, which rank among its ten worst setup",
                  "endpoints in sta.tsv. The flow's slack is its worst path between the same startpoint and endpoint,",
                  "not forced, so it can run through other pins than sign-off's.", ""]
        lines += rst_table(["#", "startpoint", "endpoint", "sign-off", "flow", "difference"], rows)
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


def write_table(signoff, reports, output):
    paths, endpoints = signoff_paths(signoff)
    text = table_text(signoff, reports, paths, endpoints)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text, end="")


def self_test(signoff, reports):
    """The table must fail on each of these faults in a copy of the inputs, and pass without them."""
    setup_text = (signoff / CORNER_REPORTS / "setup.rpt").read_text()
    blocks = re.split(r"\n(?=Startpoint: )", setup_text)
    worst = sorted(range(len(blocks)), key=lambda index: float(re.search(r"(-?[\d.]+)\s+slack \(", blocks[index]).group(1)))
    first_data_pin = re.search(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+[\^v]\s+(\S+/Q)\s", blocks[worst[0]], re.M)
    middle = re.findall(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+[\^v]\s+(_\S+/Y)\s", blocks[worst[0]], re.M)

    def remove_path(work):
        rewrite(work, "setup.rpt", "\n".join(block for index, block in enumerate(blocks) if index != worst[0]))

    def change_pin(work):
        pin = middle[len(middle) // 2]
        instance = pin.rsplit("/", 1)[0]
        rewrite(work, "setup.rpt", setup_text.replace(f" {pin} ", f" {instance}_moved/Y ", 1))

    def add_line(work):
        rewrite(work, "setup.rpt", setup_text.replace("data arrival time\n", "data arrival time\n   time borrowed 0.1\n", 1))

    def drop_flow_report(work):
        (work / "flow" / "forced_03.rpt").unlink()

    def no_flow_path(work):
        (work / "flow" / "forced_02.rpt").write_text("No paths found.\n")

    def no_flow_pin(work):
        (work / "flow" / "forced_04.rpt").write_text(f"missing pin {first_data_pin.group(1)}\n")

    def drop_sta_table(work):
        (work / "signoff" / CORNER_REPORTS / "sta.tsv").unlink()

    faults = [("a path removed from setup.rpt", remove_path, "fewer than"),
              ("a data pin renamed in setup.rpt", change_pin, "runs through"),
              ("a line that no report holds", add_line, "unparsed line"),
              ("the flow's third report missing", drop_flow_report, "wrote no"),
              ("no flow path through the second path's pins", no_flow_path, "found no such path"),
              ("a pin of the fourth path missing in the flow", no_flow_pin, "found no pin"),
              ("sta.tsv missing", drop_sta_table, "missing report")]
    if first_data_pin is None or not middle:
        raise Mismatch("self-test: no register path in setup.rpt to alter")

    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        for name, fault, expected in [("no fault", None, None)] + faults:
            work = pathlib.Path(scratch) / re.sub(r"\W+", "_", name)
            (work / "signoff" / CORNER_REPORTS).mkdir(parents=True)
            for report in ("setup.rpt", "sta.tsv"):
                shutil.copy(signoff / CORNER_REPORTS / report, work / "signoff" / CORNER_REPORTS / report)
            shutil.copytree(reports, work / "flow", ignore=shutil.ignore_patterns("*.spef", "*.log", "*.json"))
            if fault:
                fault(work)
            try:
                paths, endpoints = signoff_paths(work / "signoff")
                table_text(work / "signoff", work / "flow", paths, endpoints)
                message = None
            except Mismatch as error:
                message = str(error)
            if expected is None:
                verdict = message is None
            else:
                verdict = message is not None and expected in message
            failed |= not verdict
            print(f"{'PASS' if verdict else 'FAIL'} {name}: {message or 'table written'}")
    return not failed


def rewrite(work, name, text):
    (work / "signoff" / CORNER_REPORTS / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    through = commands.add_parser("through", help="write the forced paths for the layout session")
    through.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off's out folder of the level")
    through.add_argument("--output", type=pathlib.Path, required=True)
    table = commands.add_parser("table", help="write the table from the session's reports")
    table.add_argument("--signoff", type=pathlib.Path, required=True)
    table.add_argument("--reports", type=pathlib.Path, required=True, help="the layout session's folder")
    table.add_argument("--output", type=pathlib.Path, required=True)
    test = commands.add_parser("selftest", help="see the table fail on altered inputs")
    test.add_argument("--signoff", type=pathlib.Path, required=True)
    test.add_argument("--reports", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "through":
            write_through(arguments.signoff, arguments.output)
        elif arguments.command == "table":
            write_table(arguments.signoff, arguments.reports, arguments.output)
        elif not self_test(arguments.signoff, arguments.reports):
            print("self-test failed", file=sys.stderr)
            return 1
    except Mismatch as error:
        print(f"eco_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
