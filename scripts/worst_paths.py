#!/usr/bin/env python3
"""Start point, end point and slack of each path in an OpenSTA path report.

Used for the run records. Fails on a report that holds no path or a path
without a slack line.
"""
import re
import sys


def paths(text):
    found = []
    current = None
    for line in text.splitlines():
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            current = {"start": match.group(1)}
            continue
        match = re.match(r"^Endpoint: (\S+)", line)
        if match and current is not None:
            current["end"] = match.group(1)
            continue
        match = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and current is not None:
            current["slack"] = float(match.group(1))
            found.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"path from {current['start']} has no slack line")
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: worst_paths.py REPORT [SCALE]")
    scale = float(sys.argv[2]) if len(sys.argv) > 2 else 1000.0
    with open(sys.argv[1]) as stream:
        found = paths(stream.read())
    if not found:
        raise SystemExit(f"{sys.argv[1]}: no path")
    for path in found:
        print(f"{path['slack'] * scale:8.1f}  {path['start']}  ->  {path['end']}")


if __name__ == "__main__":
    main()
