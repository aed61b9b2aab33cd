#!/usr/bin/env python3
"""Four-state reset check of one level, on its RTL or on a netlist."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PACKAGES = ["rtl/gccd_pkg.sv", "rtl/gccd_gf_pkg.sv", "rtl/gccd_bch_field_pkg.sv", "rtl/gccd_rs_pkg.sv"]
BENCHES = {"gccd": "gccd_xcheck_tb", "gccd_lane": "gccd_lane_xcheck_tb"}


def rtl_files(level):
    description = ROOT / "designs" / f"{level}.json"
    if description.exists():
        return json.loads(description.read_text())["files"]
    others = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    return PACKAGES + [name for name in others if name not in PACKAGES]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to run in place of the RTL; give the lane's too at the top")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="run with COPY in place of one RTL file")
    parser.add_argument("--case", default="tests/cases/lane_random.mem")
    parser.add_argument("--codeword", type=int, default=3)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="simulator command line, {top} standing for the testbench (default $SIMULATOR)")
    parser.add_argument("--work", help="folder for the log (default build/checks/xcheck/LEVEL_SOURCE)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    source = "netlist" if args.netlist else "rtl"
    name = f"xcheck {args.level} {source}"
    work = Path(args.work) if args.work else ROOT / "build" / "checks" / "xcheck" / f"{args.level}_{source}"
    work.mkdir(parents=True, exist_ok=True)
    log = work / "xcheck.log"

    def fail(reason):
        print(f"FAIL {name}: {reason}")
        sys.exit(1)

    if not args.simulator:
        fail("no simulator command (SIMULATOR or --simulator)")

    # Sources
    if args.netlist:
        files = args.netlist
        if args.replace:
            fail("--replace applies to the RTL only")
    else:
        files = rtl_files(args.level)
        for pair in args.replace:
            original, _, copy = pair.partition("=")
            if original not in files:
                fail(f"{original} is not a source of {args.level}")
            files = [copy if path == original else path for path in files]
    missing = [path for path in files + [args.case] if not (ROOT / path).is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    bench = BENCHES[args.level]
    command = shlex.split(args.simulator.replace("{top}", bench))
    command += [str(ROOT / path) for path in files]
    command += [str(HERE / f"{bench}.sv"), f"+case={ROOT / args.case}", f"+codeword={args.codeword}"]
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

    # Verdict: the last XCHECK line must be a pass, and the simulator must exit cleanly
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("XCHECK")]
    for line in results:
        print(line)
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"the simulator exited with {result.returncode} (log {log})")
    if not results or results[-1] != "XCHECK PASS" or any("XCHECK FAIL" in line for line in results):
        fail(f"no XCHECK PASS line (log {log})")
    print(f"PASS {name} in {seconds:.0f} s (log {log})")


if __name__ == "__main__":
    main()
