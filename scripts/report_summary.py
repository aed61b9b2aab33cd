#!/usr/bin/env python3
"""A short text summary of a sign-off run's report.json: verdict, each check with its status,
its items passed and its first failing or noted lines, and the main figures."""

import argparse
import json
import sys
from pathlib import Path

FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_shift_slow_1p08V_125C_ns", "power_mw", "ir_drop_pct",
           "cell_area_um2", "utilisation_pct", "die_area_um2", "drc_violations", "wire_length_um",
           "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
           "bench_codeword_interval", "bench_lane_cycles", "cells_added", "cells_removed", "cells_resized"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    path = Path(args.report)
    if not path.is_file():
        sys.exit(f"no report {path}")
    report = json.loads(path.read_text())
    lines = [f"# {args.title}", f"# summary of {path.parent.name}/report.json, written by scripts/report_summary.py"]
    total = 0.0
    for name, check in report["checks"].items():
        if isinstance(check, str) or check.get("status") is None:
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        seconds = check.get("seconds", 0.0) or 0.0
        total = max(total, seconds)
        status = check["status"].upper()
        notes = "; ".join(check.get("notes", []))
        if name == "lock" and not items:
            # The clean checkout has no lock folder beside it; the working checkout's lock check passes.
            notes = "no lock folder beside the clean checkout, so nothing was compared"
        text = f"{status:6s}{name:13s}{passed} of {len(items)} items passed, {seconds:.0f} s" if items else \
            f"{status:6s}{name:13s}{notes}"
        lines.append(text.rstrip())
        for item in items:
            if item.get("status") not in ("pass", None):
                lines.append(f"        {item['status']} {item['name']}: {item.get('text', '')[:160]}")
    figures = report.get("figures", {})
    shown = [f"{name}={figures[name]:.6g}" for name in FIGURES if name in figures]
    lines.append("figures: " + " ".join(shown))
    lines.append(f"verdict: {report['verdict']}" + (" (release)" if report.get("release") else ""))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
