import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD"]
design = os.environ["DESIGN_NAME"]
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "^$")


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


# views
# The platform's technology file names its LEF relative to the DEF's folder,
# and a LEF that is not found costs every via it defines with only a warning.
# The LEF files are given here by absolute path instead, and each must exist.
lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
lef_files = [os.path.abspath(path) for path in lef_files]
gds_files = [os.path.abspath(path) for path in os.environ["GDS_FILES"].split()]
for path in [def_file, *lef_files, *gds_files]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# def and cells
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# The DEF reader fills each cell with its LEF view. Those are cleared, vias
# aside, and the kit's layout is read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# checks
errors = []
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"[WARNING] {cell.name} has no layout and stays empty")
        elif not cell.name.startswith("VIA_"):
            errors.append(f"{cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is an orphan cell")

# Every via of the DEF, arrays counted in full, must come out as an
# instance of a via cell in the top cell. A via is any name that follows a
# point in a routing statement, whether or not its definition was found.
via_names = set()
for path in lef_files:
    via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", open(path).read(), re.M))

keywords = {"NEW", "MASK", "RECT", "VIRTUAL"}
placed = re.compile(r"\)\s+([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
expected = 0
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("SPECIALNETS", "NETS"):
            for name, columns, rows in placed.findall(line):
                if name not in keywords:
                    expected += int(columns) * int(rows) if columns else 1

found = 0
for instance in merged_top.each_inst():
    if instance.cell.name.startswith("VIA_") or instance.cell.name in via_names:
        found += instance.size() if instance.is_regular_array() else 1
print(f"[INFO] vias: {expected} in the DEF, {found} in the GDS")
if expected == 0 or found != expected:
    errors.append(f"the GDS holds {found} vias where the DEF has {expected}")

for error in errors:
    print(f"[ERROR] {error}")
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"[INFO] wrote {gds_file}")
