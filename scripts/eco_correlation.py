#!/usr/bin/env python3
"""Flow against sign-off on the worst paths of an ECO level, func mode: setup at the slow corner, hold at the fast one."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys
import tempfile

PATH_COUNT = 10

# Sign-off's corner, report folder, report and endpoint side of each check
CHECKS = {
    "setup": dict(corner="slow", reports=pathlib.Path("timing/func/slow_1p08V_125C"), report="setup.rpt", side="max"),
    "hold": dict(corner="fast", reports=pathlib.Path("timing/func/fast_1p32V_m40C"), report="hold.rpt", side="min"),
}

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:-?[\d.]+\s+){0,2}(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                   r"|clock network delay \((?:ideal|propagated)\)|input external delay|output external delay"
                   r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|recovery|hold|removal) time|max_delay)\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
HEADER = re.compile(r"^(Path Group: .*|Corner: \S+|Scene: \S+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description"
                    r"|-+|\s*\(.*\)\s*)$")
CAPTURE_END = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time",
               "library hold time", "library removal time", "output external delay")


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
            current = dict(start=name, start_note=note, end=None, group=None, side=None, arrival_rows=[],
                           required_rows=[], section="arrival", where=where)
            paths.append(current)
            continue
        if current is None:
            raise Mismatch(f"{where}: line before the first path: {line.strip()}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        if line.startswith("Path Type: "):
            current["side"] = line[len("Path Type: "):].strip()
            if current["side"] not in ("max", "min"):
                raise Mismatch(f"{where}: unknown path type {current['side']}")
            continue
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
        if item["section"] != "done" or item["end"] is None or item["side"] is None:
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
    if item["side"] == "max" and abs(item["required"] - item["arrival"] - item["slack"]) > 0.00015:
        raise Mismatch(f"{item['where']}: required minus arrival is not the slack")
    if item["side"] == "min" and abs(item["arrival"] - item["required"] - item["slack"]) > 0.00015:
        raise Mismatch(f"{item['where']}: arrival minus required is not the slack")


def signoff_paths(signoff, check):
    """Sign-off's worst paths of a check, worst first, checked against its endpoint table."""
    setting = CHECKS[check]
    reports = signoff / setting["reports"]
    report = reports / setting["report"]
    paths = parse_report(report)
    if len(paths) < PATH_COUNT:
        raise Mismatch(f"{report} holds {len(paths)} paths, fewer than {PATH_COUNT}")
    if any(item["side"] != setting["side"] for item in paths):
        raise Mismatch(f"{report} holds a path of another type than {setting['side']}")
    paths = sorted(paths, key=lambda item: item["slack"])[:PATH_COUNT]
    endpoints = endpoint_slacks(reports / "sta.tsv", setting["side"])
    for item in paths:
        end_pin = item["data_rows"][-1]["pin"]
        if end_pin not in endpoints:
            raise Mismatch(f"{end_pin} of {setting['report']} is not among the {setting['side']} endpoints of sta.tsv")
        slack = endpoints[end_pin]["slack"]
        if abs(slack - item["slack"]) > 0.00006:
            raise Mismatch(f"{end_pin}: {setting['report']} reads {item['slack']:.4f} ns, sta.tsv {slack:.6f} ns")
    # The report prints the worst paths of each group, so it must hold the worst endpoint of all.
    worst_slack, worst_end = min((value["slack"], end) for end, value in endpoints.items())
    if paths[0]["slack"] - worst_slack > 0.00006:
        raise Mismatch(f"sta.tsv's worst {setting['side']} endpoint {worst_end} ({worst_slack:.6f} ns) "
                       f"is not in {setting['report']}, whose worst path reads {paths[0]['slack']:.4f} ns")
    return paths, endpoints


def endpoint_slacks(table, side):
    if not table.is_file():
        raise Mismatch(f"missing report {table}")
    endpoints = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", side]:
            continue
        if len(fields) != 7:
            raise Mismatch(f"{table}:{number}: unparsed line: {line}")
        role, _, slack, end, start = fields[2:]
        endpoints[end] = dict(role=role, slack=float(slack), start=start)
    if not endpoints:
        raise Mismatch(f"{table}: no {side} endpoint slacks")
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


def extra_endpoints(check, paths, endpoints):
    """Sign-off's ten worst register endpoints of the check whose paths its report does not print."""
    shown = {item["data_rows"][-1]["pin"] for item in paths}
    ranked = sorted((value["slack"], end, value["start"]) for end, value in endpoints.items() if value["role"] == check)
    return [(slack, end, start) for slack, end, start in ranked[:PATH_COUNT] if end not in shown]


def extra_line(number, end, start):
    if "/" in start:
        source = ("-from", "cell", start.rsplit("/", 1)[0])
    else:
        source = ("-from", "port", start)
    words = " ".join("{" + f"{option} {kind} {escape(name)}" + "}"
                     for option, kind, name in (source, ("-to", object_type(end), end)))
    return f"extra {number:02d} {words}"


def write_through(signoff, check, output):
    paths, endpoints = signoff_paths(signoff, check)
    lines = [through_line(number, item) for number, item in enumerate(paths, 1)]
    lines += [extra_line(number, end, start)
              for number, (_, end, start) in enumerate(extra_endpoints(check, paths, endpoints), 1)]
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


# Text of each check: title, sign of the parts, the margins' name and the parts' meaning
SECTIONS = {
    "setup": dict(title="Setup, slow corner", sign=1, margins="setup and margins", words=(
        "Slack (ns) of sign-off's ten worst max-delay paths, each forced in the flow pin by pin and edge by edge.",
        "The difference is the flow's slack minus sign-off's, so a positive one is the flow's optimism. The",
        "four parts add up to it: a later launch clock or a longer data path at sign-off, and an earlier",
        "capture clock or a larger setup time, uncertainty or pessimism removal in the flow.")),
    "hold": dict(title="Hold, fast corner", sign=-1, margins="hold and margins", words=(
        "Slack (ns) of sign-off's ten worst min-delay paths, each forced in the flow pin by pin and edge by edge.",
        "The difference is the flow's slack minus sign-off's, so a positive one is the flow's optimism. The",
        "four parts add up to it: a later launch clock or a longer data path in the flow, and an earlier",
        "capture clock or a smaller hold time and uncertainty, or more pessimism removal, in the flow.")),
}


def same_layout(signoff, inputs):
    """Sign-off's run must have read the layout that the flow session timed."""
    database = next((item.split("=", 1)[1] for item in inputs if item.startswith("database=")), None)
    if database is None:
        raise Mismatch("the flow session names no database")
    layout = pathlib.Path(database).with_suffix(".def")
    key = "/".join(layout.parts[-3:])
    record = signoff / "report.json"
    if not record.is_file():
        raise Mismatch(f"missing report {record}")
    digests = [digest for name, digest in json.loads(record.read_text()).get("inputs", {}).items() if name.endswith(key)]
    if len(digests) != 1:
        raise Mismatch(f"{record} names {len(digests)} inputs {key} instead of one")
    if not layout.is_file():
        raise Mismatch(f"missing layout {layout}")
    if hashlib.sha256(layout.read_bytes()).hexdigest() != digests[0]:
        raise Mismatch(f"sign-off's run in {signoff} read another {key} than {layout}, which the flow session timed")


def section_text(signoff, reports, check, paths, endpoints):
    """One check's table: sign-off's paths against the flow session in reports."""
    setting = CHECKS[check]
    section = SECTIONS[check]
    inputs_file = reports / "inputs.txt"
    if not inputs_file.is_file():
        raise Mismatch(f"missing {inputs_file}, the flow session's list of inputs")
    inputs = inputs_file.read_text().split()
    same_layout(signoff, inputs)
    lines = [section["title"], "-" * len(section["title"]), "",
             f"From sign-off's {signoff / setting['reports'] / setting['report']} and sta.tsv, and the flow session "
             f"in {reports} ({' '.join(inputs)})", ""]

    rows = []
    references = []
    for number, item in enumerate(paths, 1):
        label = f"{check} path {number} ({item['start']} to {item['end']})"
        flow = flow_path(reports, f"forced_{number:02d}", label)
        if flow["side"] != setting["side"]:
            raise Mismatch(f"{label}: the flow's report is a {flow['side']} path")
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
        sign = section["sign"]
        parts = (sign * (item["launch"] - flow["launch"]), sign * (item["data"] - flow["data"]),
                 sign * (flow["capture"] - item["capture"]), sign * (flow["other"] - item["other"]))
        difference = flow["slack"] - item["slack"]
        if abs(sum(parts) - difference) > 0.0003:
            raise Mismatch(f"{label}: the parts do not add up to the difference in slack")
        rows.append([str(number), item["group"], item["start"], item["end"], f"{item['slack']:.4f}",
                     f"{flow['slack']:.4f}", f"{difference:+.4f}"] + [f"{part:+.4f}" for part in parts]
                    + [str(len(item["data_rows"]))])

    header = ["#", "group", "startpoint", "endpoint", "sign-off", "flow", "difference", "launch clock", "data path",
              "capture clock", section["margins"], "data pins"]
    lines += list(section["words"]) + [""]
    lines += rst_table(header, rows)
    if references:
        lines += ["", "The input delay of these paths is referred to another register's clock pin in the flow:", ""]
        lines += [f"* path {reference}" for reference in references]

    extra = extra_endpoints(check, paths, endpoints)
    if extra:
        rows = []
        for number, (slack, end, start) in enumerate(extra, 1):
            label = f"{check} endpoint {end}"
            flow = flow_path(reports, f"extra_{number:02d}", label)
            if flow["data_rows"][-1]["pin"] != end:
                raise Mismatch(f"{label}: the flow's path ends at {flow['data_rows'][-1]['pin']}")
            rows.append([str(number), start, end, f"{slack:.4f}", f"{flow['slack']:.4f}",
                         f"{flow['slack'] - slack:+.4f}"])
        lines += ["", f"Sign-off's report prints no path for these endpoints, which rank among its ten worst {check}",
                  "endpoints in sta.tsv. The flow's slack is its worst path between the same startpoint and endpoint,",
                  "not forced, so it can run through other pins than sign-off's.", ""]
        lines += rst_table(["#", "startpoint", "endpoint", "sign-off", "flow", "difference"], rows)
    return lines


def table_text(signoff, reports):
    """Both checks of a level, each from its own flow session in a folder of reports named after it."""
    lines = [f"Generated by scripts/eco_correlation.py from sign-off's out folder {signoff} and the flow sessions "
             f"in {reports}", ""]
    for check in CHECKS:
        paths, endpoints = signoff_paths(signoff, check)
        lines += section_text(signoff, reports / check, check, paths, endpoints) + [""]
    return "\n".join(lines[:-1]) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


def write_table(signoff, reports, output):
    text = table_text(signoff, reports)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text, end="")


def report_faults(signoff, check):
    """Faults in sign-off's report of a check and in the flow session's reports of it, with the message each must give."""
    setting = CHECKS[check]
    name = setting["report"]
    text = (signoff / setting["reports"] / name).read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    worst = sorted(range(len(blocks)), key=lambda index: float(re.search(r"(-?[\d.]+)\s+slack \(", blocks[index]).group(1)))
    first_data_pin = re.search(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+[\^v]\s+(\S+/Q)\s", blocks[worst[0]], re.M)
    middle = re.findall(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+[\^v]\s+(_\S+/Y)\s", blocks[worst[0]], re.M)
    if first_data_pin is None:
        raise Mismatch(f"self-test: no register path in {name} to alter")

    def rewrite(work, changed):
        (work / "signoff" / setting["reports"] / name).write_text(changed)

    def remove_path(work):
        rewrite(work, "\n".join(block for index, block in enumerate(blocks) if index != worst[0]))

    def change_pin(work):
        # The worst hold paths can run straight from one register to the next, with no gate between.
        pin = middle[len(middle) // 2] if middle else first_data_pin.group(1)
        instance, pin_name = pin.rsplit("/", 1)
        rewrite(work, text.replace(f" {pin} ", f" {instance}_moved/{pin_name} ", 1))

    def add_line(work):
        rewrite(work, text.replace("data arrival time\n", "data arrival time\n   time borrowed 0.1\n", 1))

    def drop_flow_report(work):
        (work / "flow" / check / "forced_03.rpt").unlink()

    def no_flow_path(work):
        (work / "flow" / check / "forced_02.rpt").write_text("No paths found.\n")

    def no_flow_pin(work):
        (work / "flow" / check / "forced_04.rpt").write_text(f"missing pin {first_data_pin.group(1)}\n")

    def drop_sta_table(work):
        (work / "signoff" / setting["reports"] / "sta.tsv").unlink()

    def other_corner(work):
        # The flow's report of the other check in place of this one's
        other = next(key for key in CHECKS if key != check)
        shutil.copy(work / "flow" / other / "forced_01.rpt", work / "flow" / check / "forced_01.rpt")

    return [(f"a path removed from {name}", remove_path, "fewer than"),
            (f"a data pin renamed in {name}", change_pin, "runs through"),
            (f"a line that {name} cannot hold", add_line, "unparsed line"),
            (f"the flow's third {check} report missing", drop_flow_report, "wrote no"),
            (f"no flow path through the second {check} path's pins", no_flow_path, "found no such path"),
            (f"a pin of the fourth {check} path missing in the flow", no_flow_pin, "found no pin"),
            (f"the {setting['corner']} corner's sta.tsv missing", drop_sta_table, "missing report"),
            (f"the flow's first {check} report from the other check", other_corner, "the flow's report is a")]


def other_layout(work):
    """Sign-off's record of the layout's digest changed, as if its run had read another layout."""
    record = work / "signoff" / "report.json"
    text = record.read_text()
    for digest in re.findall(r'"[^"]*/7_final\.def": "([0-9a-f]{64})"', text):
        text = text.replace(digest, "0" * 64)
    record.write_text(text)


def self_test(signoff, reports):
    """The table must fail on each of these faults in a copy of the inputs, and pass without them."""
    faults = [fault for check in CHECKS for fault in report_faults(signoff, check)]
    faults.append(("sign-off's run of another layout", other_layout, "read another"))
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        for name, fault, expected in [("no fault", None, None)] + faults:
            work = pathlib.Path(scratch) / re.sub(r"\W+", "_", name)
            for setting in CHECKS.values():
                (work / "signoff" / setting["reports"]).mkdir(parents=True)
                for report in (setting["report"], "sta.tsv"):
                    shutil.copy(signoff / setting["reports"] / report, work / "signoff" / setting["reports"] / report)
            shutil.copy(signoff / "report.json", work / "signoff" / "report.json")
            shutil.copytree(reports, work / "flow", ignore=shutil.ignore_patterns("*.spef", "*.log", "*.json"))
            if fault:
                fault(work)
            try:
                table_text(work / "signoff", work / "flow")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    through = commands.add_parser("through", help="write the forced paths of a check for its layout session")
    through.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off's out folder of the level")
    through.add_argument("--check", choices=sorted(CHECKS), required=True)
    through.add_argument("--output", type=pathlib.Path, required=True)
    table = commands.add_parser("table", help="write the tables of both checks from the sessions' reports")
    table.add_argument("--signoff", type=pathlib.Path, required=True)
    table.add_argument("--reports", type=pathlib.Path, required=True,
                       help="the folder that holds a layout session's folder for each check")
    table.add_argument("--output", type=pathlib.Path, required=True)
    test = commands.add_parser("selftest", help="see the table fail on altered inputs")
    test.add_argument("--signoff", type=pathlib.Path, required=True)
    test.add_argument("--reports", type=pathlib.Path, required=True,
                      help="the folder that holds a layout session's folder for each check")
    arguments = parser.parse_args()

    try:
        if arguments.command == "through":
            write_through(arguments.signoff, arguments.check, arguments.output)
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
