#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

HEIGHT_STEP = 2.16
TAP_PITCH_FACTOR = 2


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if "=" in line:
                key, value = line.split("=", 1)
                settings[key.strip()] = value.strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_cell_counts(path):
    counts = {}
    pattern = re.compile(r"^\s*(\d+)\s+\S+\s+(\S+_ASAP7_\S+|fakeram\S*)\s*$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        raise ValueError(f"no cell counts in {path}")
    return counts


def tap_area(width, height, settings, macro_row, tap_size):
    # endcaps at both ends of every row segment and taps at twice the tap distance
    row_height = tap_size[1]
    rows = int(round(height / row_height))
    split_rows = int(math.ceil((float(settings["MACRO_HALO_Y"]) + macro_row[1]) / row_height))
    end_width = (width - macro_row[0]) / 2 - float(settings["MACRO_HALO_X"])
    pitch = TAP_PITCH_FACTOR * float(settings["TAP_DISTANCE"])
    full = (rows - split_rows) * (2 + width / pitch)
    split = split_rows * 2 * (2 + math.floor(end_width / pitch))
    return (full + split) * tap_size[0] * tap_size[1]


def main():
    parser = argparse.ArgumentParser(description="core size from the synthesis area report")
    parser.add_argument("report", help="yosys stat report, such as BUILD/reports/synth_stat.txt")
    parser.add_argument("--settings", default="flow/floorplan.cfg")
    parser.add_argument("--lef", nargs="*", help="LEF files, default those of flow/config.mk in the environment")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = args.lef or (os.environ.get("SC_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
    if not lefs:
        sys.exit("no LEF files: give --lef or run from make")
    sizes = read_lef_sizes(lefs)
    counts = read_cell_counts(args.report)

    cell_area = macro_area = swap_area = 0.0
    flops = macros = 0
    macro_size = None
    for cell, count in counts.items():
        if cell not in sizes:
            sys.exit(f"{cell} is in no LEF")
        width, height = sizes[cell]
        if height > 10 * sizes[settings["PLACE_SITE"]][1]:
            macro_area += count * width * height
            macros += count
            macro_size = (width, height)
            continue
        cell_area += count * width * height
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            scan = sizes[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
            swap_area += count * (scan[0] * scan[1] - width * height)
            flops += count
        elif re.match(r"^(DFF|SDF)", cell):
            sys.exit(f"{cell} has no scan twin of the same footprint")

    channels = float(settings["MACRO_CHANNEL"])
    gaps = float(settings["MACRO_GAP"])
    row_width = macros * macro_size[0] + (macros // 2) * channels + (macros // 2 - 1) * gaps
    macro_row = (row_width, macro_size[1])

    utilization = float(settings["CORE_UTILIZATION"]) / 100
    aspect = float(settings["CORE_ASPECT_RATIO"])
    tap_size = sizes[settings["TAP_CELL"]]
    site = sizes[settings["PLACE_SITE"]][0]

    taps = 0.0
    for _ in range(10):
        core_area = (cell_area + swap_area + taps + macro_area) / utilization
        width = math.sqrt(core_area * aspect)
        height = core_area / width
        taps = tap_area(width, height, settings, macro_row, tap_size)

    height = round(height / HEIGHT_STEP) * HEIGHT_STEP
    width = round(core_area / height / site) * site
    taps = tap_area(width, height, settings, macro_row, tap_size)
    total = cell_area + swap_area + taps + macro_area
    end_margin = (width - row_width) / 2

    print(f"standard cells  {cell_area:10.1f} um2")
    print(f"scan swap       {swap_area:10.1f} um2 ({flops} flops)")
    print(f"taps, estimated {taps:10.1f} um2")
    print(f"macros          {macro_area:10.1f} um2 ({macros})")
    print(f"utilization     {100 * total / (width * height):10.2f} %")
    print(f"aspect ratio    {width / height:10.3f}")
    print(f"macro row       {row_width:10.2f} um, {end_margin:.2f} um to spare at each end")
    print(f"CORE_WIDTH = {width:.3f}")
    print(f"CORE_HEIGHT = {height:.2f}")

    if end_margin < float(settings["MACRO_HALO_X"]) + 1.0:
        sys.exit("the macro row does not fit the core width")


if __name__ == "__main__":
    main()
