#!/usr/bin/env python3
"""Scan shift check of one level's stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCHES = {"gccd": "gccd_scan_tb", "gccd_lane": "gccd_lane_scan_tb"}
DEFAULT_NETLISTS = {
    "gccd": ["build/gccd/4_place.v", "build/gccd_lane/4_place.v"],
    "gccd_lane": ["build/gccd_lane/4_place.v"],
}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def used_spares(path):
    """Spare instances that a metal fix takes into use, from its INSTANCE PIN NET lines."""
    names = set()
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 3 and words[0].replace("\\", "").startswith("spare_"):
            names.add(words[0].replace("\\", ""))
        elif words and len(words) != 3:
            raise ValueError(f"{path}: not INSTANCE PIN NET: {line}")
    return names


def instance_counts(paths, fixed_module=None, used=frozenset(), seen=None):
    """Masters instantiated in each module, with their counts."""
    modules = {}
    current = module = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if words and words[0] == "module":
                module = re.split(r"[\s(;]", line.strip()[7:].strip())[0]
                current = modules.setdefault(module, {})
            elif words and words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                # Spare flops of the ECO are on no chain until a metal fix of this level takes one into use.
                instance = match.group(2).lstrip("\\")
                in_use = module == fixed_module and instance in used
                if instance.startswith("spare_") and not in_use:
                    continue
                if in_use and seen is not None:
                    seen[instance] = match.group(1)
                current[match.group(1)] = current.get(match.group(1), 0) + 1
    return modules


def scan_flops(modules, name):
    total = 0
    for master, count in modules.get(name, {}).items():
        if SCAN_FLOP.match(master):
            total += count
        elif master in modules:
            total += count * scan_flops(modules, master)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--netlist", action="append",
                        help="stitched netlist; give the lane's too at the top (default the placed netlists)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="simulator command line, {top} standing for the testbench (default $SIMULATOR)")
    parser.add_argument("--work", help="folder for the log (default build/checks/scan/LEVEL)")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--fix", help="connections of a metal fix, whose spare flops count as chain flops")
    args = parser.parse_args()

    name = f"scan {args.level}"
    work = Path(args.work) if args.work else ROOT / "build" / "checks" / "scan" / args.level
    work.mkdir(parents=True, exist_ok=True)
    log = work / "scan.log"

    def fail(reason):
        print(f"FAIL {name}: {reason}")
        sys.exit(1)

    if not args.simulator:
        fail("no simulator command (SIMULATOR or --simulator)")
    netlists = [ROOT / path for path in (args.netlist or DEFAULT_NETLISTS[args.level])]
    missing = [str(path) for path in netlists if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Scan flops of the level, each lane instance counted
    used = set()
    if args.fix:
        try:
            used = used_spares(args.fix)
        except (OSError, ValueError) as error:
            fail(f"unreadable connections: {error}")
    seen = {}
    modules = instance_counts(netlists, args.level, used, seen)
    if used - set(seen):
        fail(f"the fix uses {', '.join(sorted(used - set(seen)))}, which the netlists lack")
    if args.level not in modules:
        fail(f"no module {args.level} in the netlists")
    flops = scan_flops(modules, args.level)
    if flops == 0:
        fail("no scan flops in the netlists, so they are not stitched")
    print(f"SCAN {flops} scan flops in {', '.join(str(path) for path in netlists)}")
    if args.fix:
        spare_flops = sorted(name for name, master in seen.items() if SCAN_FLOP.match(master))
        print(f"SCAN {len(spare_flops)} of them spare flops in use: {' '.join(spare_flops) or 'none'}")

    bench = BENCHES[args.level]
    command = shlex.split(args.simulator.replace("{top}", bench))
    command += [str(path) for path in netlists]
    command += [str(HERE / "gccd_scan_shift.sv"), str(HERE / f"{bench}.sv"), f"+scan_flops={flops}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")

    # Run
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s (log {log})")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start

    # Verdict: the last SCAN line must be a pass, and the simulator must exit cleanly
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("SCAN")]
    for line in results:
        print(line)
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"the simulator exited with {result.returncode} (log {log})")
    if not results or results[-1] != "SCAN PASS" or any("SCAN FAIL" in line for line in results):
        fail(f"no SCAN PASS line (log {log})")
    print(f"PASS {name} in {seconds:.0f} s (log {log})")


if __name__ == "__main__":
    main()
