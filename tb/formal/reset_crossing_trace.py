#!/usr/bin/env python3
"""Counterexample of the reset crossing proof in which a counter changes between pclk edges.

Reads the log of an sby run of reset_crossing.sby, finds the trace in which counters_steady
fails, and prints the resets, the clocks and each counter that changed, at the failing step
and the step before. Exits with 1 when no such counterexample is there.
"""

import pathlib
import re
import sys

SIGNALS = ["rst_n", "presetn", "pclk", "clk", "dut.apb_cross_rst_n"]
COUNTERS = ["codewords_in", "codewords_out", "uncorrectable", "framing", "corrected_bits"]


def failures(log):
    """Each trace of the log with the assertions that fail in it and the step."""
    found = []
    trace = None
    for line in log.read_text().splitlines():
        match = re.search(r"summary: counterexample trace: (\S+\.vcd)", line)
        if match:
            trace = match.group(1)
        match = re.search(r"summary:\s+failed assertion proof_reset_crossing\.(\w+) .* step (\d+)", line)
        if match and trace:
            found.append((match.group(1), int(match.group(2)), trace))
    return found


def read_vcd(path):
    """Values of every named signal at each solver step, as bit strings."""
    names = {}
    scope = []
    steps = {}
    values = {}
    in_header = True
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if words[0].startswith("#"):
            if "smt_step" in values:
                steps[int(values["smt_step"], 2)] = dict(values)
            continue
        if words[0].startswith("b"):
            value, code = words[0][1:], words[1]
        else:
            value, code = words[0][0], words[0][1:]
        for name in names.get(code, []):
            values[name] = value
    if "smt_step" in values:
        steps[int(values["smt_step"], 2)] = dict(values)
    return steps


def number(bits):
    return str(int(bits, 2)) if bits and set(bits) <= {"0", "1"} else bits


def main():
    log = pathlib.Path(sys.argv[1])
    found = [entry for entry in failures(log) if entry[0] == "counters_steady"]
    if not found:
        print(f"no counterexample to counters_steady in {log}")
        return 1

    # Other properties that fail, with their first step
    first = {}
    for name, step, _ in failures(log):
        first[name] = min(step, first.get(name, step))
    print("failed: " + ", ".join(f"{name} at step {step}" for name, step in sorted(first.items(), key=lambda x: x[1])))

    _, step, trace = found[0]
    path = log.parent / trace
    steps = read_vcd(path)
    before, after = steps[step - 1], steps[step]
    changed = [f"dut.u_apb_regs.{name}" for name in COUNTERS
               if before[f"dut.u_apb_regs.{name}"] != after[f"dut.u_apb_regs.{name}"]]
    columns = SIGNALS + changed
    print(f"counters_steady fails at step {step} of {path}")
    print("step " + " ".join(name.split(".")[-1] for name in columns))
    for index, values in ((step - 1, before), (step, after)):
        print(f"{index:4} " + " ".join(f"{number(values[name]):>{len(name.split('.')[-1])}}" for name in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
