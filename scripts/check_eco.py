#!/usr/bin/env python3
"""ECO layout against its frozen start: no banned cell, and every SRAM and lane in the frozen
place and orientation."""

import argparse
import re
import sys
from pathlib import Path

MACRO_MASTERS = re.compile(r"RM_IHPSG13_\w+|gccd_lane")


def components(def_file):
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco check: no COMPONENTS section in {def_file}")
    found = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        found[fields[1]] = (fields[2], place.groups() if place else None)
    if not found:
        sys.exit(f"eco check: no components read from {def_file}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    banned = {line.strip() for line in Path(args.banned).read_text().splitlines()
              if line.strip() and not line.startswith("#")}
    frozen = components(args.frozen)
    eco = components(args.eco)
    failures = []

    # Banned cells
    counts = {}
    for name, (master, _) in eco.items():
        if master in banned:
            counts[master] = counts.get(master, 0) + 1
    for master in sorted(banned):
        print(f"{master:24s} {counts.get(master, 0):6d} in the ECO layout")
    for master, count in sorted(counts.items()):
        failures.append(f"{count} instances of banned {master}")

    # Macros
    frozen_macros = {name: value for name, value in frozen.items() if MACRO_MASTERS.fullmatch(value[0])}
    eco_macros = {name: value for name, value in eco.items() if MACRO_MASTERS.fullmatch(value[0])}
    if not frozen_macros:
        failures.append("no SRAM or lane in the frozen layout")
    for name, value in sorted(frozen_macros.items()):
        if name not in eco_macros:
            failures.append(f"macro {name} missing from the ECO layout")
        elif eco_macros[name] != value:
            failures.append(f"macro {name} moved: frozen {value}, ECO {eco_macros[name]}")
    for name in sorted(set(eco_macros) - set(frozen_macros)):
        failures.append(f"macro {name} is new in the ECO layout")
    print(f"{len(frozen_macros)} SRAMs and lanes compared, "
          f"{sum(1 for name in frozen_macros if eco_macros.get(name) == frozen_macros[name])} unchanged")

    for failure in failures:
        print(f"failed: {failure}")
    print("ECO CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
