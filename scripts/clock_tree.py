"""Clock insertion delay and skew of each level, from the register clock arrivals of the flat timing runs."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# Limits (ns)
# Within a level, the tree was built to a skew goal of 0.15 ns.
LEVEL_SKEW_NS = float(os.environ.get("GCCD_LEVEL_SKEW_NS", "0.15"))
# A hop's 3.0 ns output and 3.0 ns input budgets take 6.0 of the 6.25 ns that the 6.45 ns
# period leaves after 0.2 ns of setup uncertainty, so neighbouring lanes' port registers may
# be at most 0.25 ns apart.
LANE_SKEW_NS = float(os.environ.get("GCCD_LANE_SKEW_NS", "0.25"))


def read_arrivals(path):
    """Midway arrival (ns) of each register clock pin, by clock and block."""
    arrivals = defaultdict(list)
    ports = defaultdict(list)
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            time = (float(row["early_ns"]) + float(row["late_ns"])) / 2
            arrivals[(row["clock"], row["block"])].append(time)
            if row["hop_partner"]:
                ports[(row["block"], row["hop_partner"])].append(time)
    return arrivals, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "ARRIVALS"),
                        help="register clock arrivals that flat_timing.tcl wrote for a level and corner")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file of a level")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = [f"Clock tree of each level: skew limit {LEVEL_SKEW_NS:.3f} ns within a level, "
             f"{LANE_SKEW_NS:.3f} ns between neighbouring lanes' port registers",
             "arrival at register clock pins, midway between early and late, SRAM clocks left out (ns)",
             ""]
    failures = []

    # Clock slew
    # No constraint file limits the clock slew. One that did would need its own measurement.
    for path in arguments.sdc:
        with open(path) as stream:
            if re.search(r"^\s*set_max_transition\b", stream.read(), re.MULTILINE):
                failures.append(f"{path} sets a transition limit, which this check does not measure")
    lines.append(f"clock slew: no limit in {', '.join(arguments.sdc) or 'the constraints'}, none checked")
    lines.append("")

    lines.append(f"{'level':<9} {'corner':<6} {'clock':<5} {'registers':<10} {'count':>6} "
                 f"{'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  limit")
    hops = []
    for level, corner, path in arguments.run:
        if not os.path.isfile(path):
            failures.append(f"{level} {corner}: no arrivals in {path}")
            continue
        arrivals, ports = read_arrivals(path)
        if not arrivals:
            failures.append(f"{level} {corner}: {path} lists no register")
            continue
        for (clock, block), times in sorted(arrivals.items()):
            skew = max(times) - min(times)
            # Lanes in the flat run are shown, and judged in their own level's run.
            judged = block == "top"
            verdict = ""
            if judged:
                verdict = f"{LEVEL_SKEW_NS:.3f}"
                if skew > LEVEL_SKEW_NS:
                    verdict += " FAIL"
                    failures.append(f"{level} {corner} {clock} skew {skew:.3f} ns over {LEVEL_SKEW_NS:.3f} ns")
            name = level if block == "top" else block
            lines.append(f"{level:<9} {corner:<6} {clock:<5} {name:<10} {len(times):>6} {min(times):7.3f} "
                         f"{sum(times) / len(times):7.3f} {max(times):7.3f} {skew:7.3f}  {verdict}")
        lanes = sorted(block for clock, block in arrivals if block != "top" and clock == "clk")
        if len(lanes) > 1:
            means = [sum(arrivals[("clk", lane)]) / len(arrivals[("clk", lane)]) for lane in lanes]
            lines.append(f"{level:<9} {corner:<6} clk   mean arrival of the lanes from lowest to highest: "
                         f"{max(means) - min(means):.3f} ns")
        pairs = sorted({tuple(sorted(key)) for key in ports})
        if len(lanes) > 1 and not pairs:
            failures.append(f"{level} {corner}: no port registers between lanes")
        for first, second in pairs:
            near, far = ports.get((first, second), []), ports.get((second, first), [])
            if not near or not far:
                failures.append(f"{level} {corner}: port registers of {first} and {second} on one side only")
                continue
            difference = max(max(near) - min(far), max(far) - min(near))
            hops.append((level, corner, first, second, len(near), len(far), difference))

    if hops:
        lines.append("")
        lines.append(f"{'level':<9} {'corner':<6} {'neighbours':<18} {'port registers':>15} "
                     f"{'largest difference':>19}  limit")
        for level, corner, first, second, near_count, far_count, difference in hops:
            verdict = f"{LANE_SKEW_NS:.3f}"
            if difference > LANE_SKEW_NS:
                verdict += " FAIL"
                failures.append(f"{level} {corner} {first} and {second} port registers {difference:.3f} ns "
                                f"apart, over {LANE_SKEW_NS:.3f} ns")
            lines.append(f"{level:<9} {corner:<6} {first + ' ' + second:<18} {f'{near_count} + {far_count}':>15} "
                         f"{difference:19.3f}  {verdict}")

    lines.append("")
    lines.extend(f"failed: {reason}" for reason in failures)
    lines.append("CLOCK TREE FAIL" if failures else "CLOCK TREE PASS")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
