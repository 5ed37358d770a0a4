#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

MAX_BYTES = 200_000

# Cells are under a pixel at this scale, so they are shown as a placement
# density map on a grid of sixteen rows, with the macros drawn over it.
HIDDEN = [
    "Instances/Physical/Welltap",
    "Instances/Physical/Endcap",
    "Misc/Instances/Pins",
    "Misc/Scale bar",
]
DENSITY_GRID = 4.32


def render(odb, png, width, threads, routed):
    lines = [f"read_db {{{odb}}}", "set options {}"]
    if routed:
        # signal wires on M4 to M7 only, since the supply mesh on M8 and M9 covers
        # the block and the short wires below M4 blur at this scale
        lines.append("foreach layer [[ord::get_db_tech] getLayers] { if {[$layer getRoutingLevel] > 7 || ([$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 4)} "
                     '{ lappend options -display_option [list "Layers/[$layer getName]" false] } }')
        hidden = HIDDEN + ["Nets/Power", "Nets/Ground", "Instances/Physical/Fill cell"]
    else:
        lines += [f"gui::set_heatmap Placement {axis} {DENSITY_GRID}" for axis in ("GridX", "GridY")]
        lines.append("foreach layer [[ord::get_db_tech] getLayers] { if {[$layer getRoutingLevel] > 0} "
                     '{ lappend options -display_option [list "Layers/[$layer getName]" false] } }')
        lines.append('lappend options -display_option {"Heat Maps/Placement Density" true}')
        hidden = HIDDEN
    lines += [f'lappend options -display_option {{"{control}" false}}' for control in hidden]
    lines.append(f"save_image -width {width} {{*}}$options {{{png}}}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    # the renderer needs no display, only a private runtime folder
    runtime = tempfile.mkdtemp()
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", XDG_RUNTIME_DIR=runtime)
    try:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script.name],
                       check=True, env=environment, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(script.name)
        os.rmdir(runtime)


def main():
    parser = argparse.ArgumentParser(description="picture of a placed or routed database")
    parser.add_argument("odb")
    parser.add_argument("--routed", action="store_true", help="draw the signal wires instead of the cell density")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    threads = os.environ.get("NUM_THREADS", "4")
    width = args.width
    while True:
        render(os.path.abspath(args.odb), os.path.abspath(args.png), width, threads, args.routed)
        size = os.path.getsize(args.png)
        if size < MAX_BYTES or width < 300:
            break
        width = int(width * 0.8)
    print(f"{args.png}: {width} px wide, {size} bytes")
    return 0 if size < MAX_BYTES else 1


if __name__ == "__main__":
    sys.exit(main())
