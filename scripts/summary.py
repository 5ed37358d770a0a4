#!/usr/bin/env python3
"""Summary of a full sign-off: the signoff verdict and the project's own checks."""
import argparse
import json
import pathlib
import sys

FIGURES = [
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_skew_ns",
    "clock_slew_ps",
    "port_skew_ns",
    "cells",
    "core_area_um2",
    "utilization_pct",
    "power_mw",
    "ir_drop_pct",
    "bench_macs_per_cycle",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the signoff run")
    parser.add_argument("status", help="folder with CHECK.status files of the own checks")
    args = parser.parse_args()

    problems = []
    report_path = pathlib.Path(args.report)
    if not report_path.is_file():
        print(f"FAIL signoff: no report at {report_path}")
        return 1
    report = json.loads(report_path.read_text())

    # sign-off
    print(f"signoff {report['version']}: {report['verdict']}")
    for name, check in report["checks"].items():
        status = check["status"]
        print(f"  {status.upper():8s} {name}")
        if status not in ("pass", "n/a", "na"):
            for item in check.get("items", []):
                if item.get("status") != "pass":
                    print(f"           {item['name']}: {item.get('text', '')}")
    for name in report.get("not_run", []):
        print(f"  NOT RUN  {name}")
    if report["verdict"] not in ("PASS", "OPEN"):
        problems.append(f"signoff verdict {report['verdict']}")

    figures = report.get("figures", {})
    shown = [name for name in FIGURES if name in figures]
    if shown:
        print("figures")
        for name in shown:
            print(f"  {name:24s} {figures[name]}")

    # own checks
    status_dir = pathlib.Path(args.status)
    files = sorted(status_dir.glob("*.status"))
    if not files:
        problems.append(f"no own check ran (no status in {status_dir})")
    print("own checks")
    for path in files:
        text = path.read_text().strip()
        if not text.isdigit():
            problems.append(f"{path.stem}: unreadable status '{text}'")
            continue
        passed = int(text) == 0
        print(f"  {'PASS' if passed else 'FAIL':8s} {path.stem} (log {path.with_suffix('.log')})")
        if not passed:
            problems.append(f"{path.stem} failed")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
