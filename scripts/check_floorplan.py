import argparse
import os
import re
import sys
import tomllib
import traceback

import odb

UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.03
CHANNEL_RANGE = (6.0, 8.0)
GAP_RANGE = (0.5, 1.5)
M4_HALF_PITCH = 0.024
SLVT_LIMIT = 28.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

WEST = re.compile(r"^in_(valid|ready|data\[\d+\])$")
EAST = re.compile(r"^out_(valid|ready|data\[\d+\])$")
SOUTH = re.compile(r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

misses = []


def miss(item, text):
    misses.append(f"MISS {item}: {text}")


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if "=" in line:
                key, value = line.split("=", 1)
                settings[key.strip()] = value.strip()
    return settings


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def row_key(name, order):
    for key in order:
        if re.search(rf"(^|[./\\]){re.escape(key)}([./\\]|$)", name):
            return key
    return None


def check_utilization(block, settings):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    if "UTILIZATION_CEILING" in os.environ:
        # the outline is held and the utilization follows the cells
        ceiling = float(os.environ["UTILIZATION_CEILING"])
        reason = os.environ.get("UTILIZATION_CEILING_REASON", "").strip()
        if not reason:
            miss("utilization", "the ceiling has no reason in the settings")
        print(f"utilization at floorplan {utilization:.2f}% of the fixed core {um(block, core.dx()):.3f} x "
              f"{um(block, core.dy()):.3f} um (ceiling {ceiling}%: {reason})")
        if utilization > ceiling:
            miss("utilization", f"{utilization:.2f}% is above the ceiling of {ceiling}%")
        return
    target = float(settings["CORE_UTILIZATION"])
    print(f"utilization at floorplan {utilization:.2f}% (target {target}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        miss("utilization", f"{utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {target}%")


def check_outline(block, settings):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    aspect = width / height
    target = float(settings["CORE_ASPECT_RATIO"])
    print(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {target})")
    if abs(aspect - target) > ASPECT_TOLERANCE:
        miss("aspect", f"{aspect:.3f} is not within {ASPECT_TOLERANCE} of {target}")
    for key, value in (("CORE_WIDTH", width), ("CORE_HEIGHT", height)):
        if abs(float(settings[key]) - value) > 0.001:
            miss("outline", f"{key} is {settings[key]} in the settings and {value:.3f} in the database")


def pin_edge_and_layers(block, bterm):
    die = block.getDieArea()
    edges, layers = set(), set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.xMin() <= die.xMin():
                edges.add("west")
            elif box.xMax() >= die.xMax():
                edges.add("east")
            elif box.yMin() <= die.yMin():
                edges.add("south")
            elif box.yMax() >= die.yMax():
                edges.add("north")
            else:
                edges.add("inside")
    return edges, layers


def pin_center(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_pins(block, settings, band_top):
    side_layers = set(settings["PIN_LAYERS_WEST_EAST"].split())
    south_layers = set(settings["PIN_LAYERS_SOUTH"].split())
    columns = {"west": [], "east": []}
    beside = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edges, layers = pin_edge_and_layers(block, bterm)
        if WEST.match(name):
            edge, allowed = "west", side_layers
        elif EAST.match(name):
            edge, allowed = "east", side_layers
        elif SOUTH.match(name):
            edge, allowed = "south", south_layers
        else:
            miss("pin", f"{name} has no specified edge")
            continue
        if edges != {edge}:
            miss("pin", f"{name} is on {sorted(edges) or 'no edge'}, not {edge}")
            continue
        if not layers or not layers <= allowed:
            miss("pin", f"{name} is on {sorted(layers)}, not within {sorted(allowed)}")
        x, y = pin_center(bterm)
        die = block.getDieArea()
        if edge == "south" and abs(x - (die.xMin() + die.xMax()) / 2) > die.dx() / 6:
            miss("pin", f"{name} is not in the middle third of the south edge")
        if edge in columns:
            if y > band_top:
                beside.append(name)
            columns[edge].append((name, y))
    if beside:
        miss("pin", f"{len(beside)} pins stand beside the macro row, such as {beside[:4]}")
    for edge, bus, width in (("west", "in_data", 512), ("east", "out_data", 256)):
        placed = dict(columns[edge])
        bits = [placed.get(f"{bus}[{bit}]") for bit in range(width)]
        if None in bits:
            continue
        if not all(upper > lower for lower, upper in zip(bits, bits[1:])):
            miss("pin", f"{bus} is not in bit order along the {edge} edge")
    count = sum(len(column) for column in columns.values())
    print(f"{count} west and east pins checked against the band top at {um(block, band_top):.2f} um")


def check_macros(block, settings):
    order = settings["MACRO_ORDER"].split()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    grid = max(1, block.getTech().getManufacturingGrid())
    m4 = block.getTech().findLayer("M4")
    m4_tracks = set(block.findTrackGrid(m4).getGridY())
    macros = macros_of(block)
    found = {}
    for inst in macros:
        key = row_key(inst.getName(), order)
        if key is None:
            miss("macro", f"{inst.getName()} is not in the row order")
        elif key in found:
            miss("macro", f"{key} matches two instances")
        else:
            found[key] = inst
    absent = [key for key in order if key not in found]
    if absent:
        miss("macro", f"not found: {absent}")
        return None
    row = [found[key] for key in order]
    boxes = [inst.getBBox() for inst in row]

    for index, (key, inst, box) in enumerate(zip(order, row, boxes)):
        # flush within the half M4 pitch that puts the upside-down pins on track
        if not 0 <= core.yMax() - box.yMax() <= M4_HALF_PITCH * block.getDbUnitsPerMicron():
            miss("macro", f"{key} top at {um(block, box.yMax()):.3f} um is not flush with the core top "
                 f"at {um(block, core.yMax()):.3f} um")
        if box.xMin() % grid or box.yMin() % grid:
            miss("macro", f"{key} is off the manufacturing grid")
        if (box.xMin() - core.xMin()) % site.getWidth() != 0:
            miss("macro", f"{key} at x {um(block, box.xMin()):.3f} um is off the placement grid")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            miss("macro", f"{key} is {inst.getPlacementStatus()}, not fixed")
        expected = "R180" if index % 2 == 0 else "MX"
        if inst.getOrient() != expected:
            miss("macro", f"{key} is {inst.getOrient()}, not {expected}")
        pin = inst.findITerm("rd_out[0]").getBBox()
        facing = "east" if pin.xMax() >= box.xMax() else "west" if pin.xMin() <= box.xMin() else "inside"
        wanted = "east" if index % 2 == 0 else "west"
        if facing != wanted:
            miss("macro", f"{key} pins face {facing}, not {wanted}")
        if (pin.yMin() + pin.yMax()) // 2 not in m4_tracks:
            miss("macro", f"{key} has its M4 pins off the M4 tracks")
        control = inst.findITerm("ce_in").getBBox()
        if control.yMin() - box.yMin() > box.yMax() - control.yMax():
            miss("macro", f"{key} has its address and enable pins away from the logic band")
        if index > 0 and boxes[index - 1].xMax() > box.xMin():
            miss("macro", f"{key} is not east of {order[index - 1]}")
    bottoms = {box.yMin() for box in boxes}
    if len(bottoms) != 1:
        miss("macro", "the macros do not stand in one row")

    for index in range(len(row) - 1):
        space = um(block, boxes[index + 1].xMin() - boxes[index].xMax())
        low, high = CHANNEL_RANGE if index % 2 == 0 else GAP_RANGE
        kind = "channel" if index % 2 == 0 else "gap"
        print(f"{kind} {order[index]} to {order[index + 1]}: {space:.3f} um")
        if not low <= space <= high:
            miss("macro", f"{kind} between {order[index]} and {order[index + 1]} is {space:.3f} um, "
                 f"not {low} to {high}")
    return boxes


def check_rows(block, boxes):
    row_lx = min(box.xMin() for box in boxes)
    row_ux = max(box.xMax() for box in boxes)
    row_ly = min(box.yMin() for box in boxes)
    row_uy = max(box.yMax() for box in boxes)
    crossing = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.xMax() > row_lx and box.xMin() < row_ux and box.yMax() > row_ly and box.yMin() < row_uy:
            crossing += 1
    print(f"{len(block.getRows())} rows, {crossing} in the macro row")
    if crossing:
        miss("rows", f"{crossing} rows reach into the macro row, its channels or gaps")


def check_layers(settings, limits_path):
    with open(limits_path, "rb") as file:
        limit = tomllib.load(file)["routing"]["top_layer"]
    top = settings["MAX_ROUTING_LAYER"]
    print(f"signal layers {settings['MIN_ROUTING_LAYER']} to {top} (limit {limit})")
    if LAYER_ORDER.index(top) > LAYER_ORDER.index(limit):
        miss("layers", f"signals may route up to {top}, above {limit}")


def check_scan(block, stage):
    scan, plain, open_pins = 0, [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan += 1
            for pin in ("SE", "SI"):
                if inst.findITerm(pin).getNet() is None:
                    open_pins.append(f"{inst.getName()}/{pin}")
        elif re.match(r"^(DFF|SDFL)", name):
            plain.append(f"{inst.getName()} ({name})")
    print(f"{stage}: {scan} scan flops, {len(plain)} other flops")
    if scan == 0:
        miss("scan", f"{stage} has no scan flop")
    if plain:
        miss("scan", f"{stage} has {len(plain)} flops without scan, such as {plain[:3]}")
    if open_pins:
        miss("scan", f"{stage} has {len(open_pins)} open scan pins, such as {open_pins[:3]}")


def chain_end(block, bterm):
    """The scan flop that drives a scan output, through buffers and inverters."""
    net = bterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def chain_start(block, bterm):
    """The scan flop whose scan input a scan input port reaches, through buffers and inverters."""
    nets = [bterm.getNet()]
    for _ in range(8):
        found, following = [], []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif re.match(r"^(BUF|INV|HB)", name):
                    following += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
        if found:
            return found[0] if len(found) == 1 else None
        nets = following
    return None


def check_chain_ends(block, reach):
    count, farthest = 0, (0.0, None)
    while block.findBTerm(f"scan_out[{count}]") is not None:
        count += 1
    for chain in range(count):
        for name, find in ((f"scan_in[{chain}]", chain_start), (f"scan_out[{chain}]", chain_end)):
            bterm = block.findBTerm(name)
            inst = find(block, bterm) if bterm is not None else None
            if inst is None:
                miss("chain", f"{name} reaches no single scan flop")
                continue
            box = inst.getBBox()
            x, y = pin_center(bterm)
            distance = um(block, abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y))
            farthest = max(farthest, (distance, name))
            if distance > reach:
                miss("chain", f"{name} is served by {inst.getName()}, {distance:.1f} um from its pin, beyond {reach} um")
    print(f"{2 * count} chain ends, the farthest {farthest[0]:.1f} um from its pin ({farthest[1]}), reach {reach} um")


def check_vt(block, stage):
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    print(f"{stage}: {slvt} of {len(cells)} cells SLVT, {share:.1f}% (limit {SLVT_LIMIT}%)")
    if share > SLVT_LIMIT:
        miss("slvt", f"{stage} has {share:.1f}% SLVT cells, above {SLVT_LIMIT}%")


def spoil(defect, placed, output):
    db, block = load(placed)
    if defect == "macro":
        inst = [inst for inst in macros_of(block) if re.search(r"u_mrg_2([./\\]|$)", inst.getName())][0]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y - 20 * block.getDbUnitsPerMicron())
        inst.setPlacementStatus("FIRM")
    elif defect == "pin":
        bterm = block.findBTerm("in_data[100]")
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        die = block.getDieArea()
        width, height = box.getDX(), box.getDY()
        odb.dbBox.destroy(box)
        x = die.xMax() // 2
        odb.dbBox_create(bpin, layer, x, die.yMax() - width, x + height, die.yMax())
    elif defect == "chain":
        inst = chain_end(block, block.findBTerm("scan_out[0]"))
        core = block.getCoreArea()
        inst.setLocation(core.xMax() - 20 * block.getDbUnitsPerMicron(), core.yMin() + 60 * block.getDbUnitsPerMicron())
    elif defect == "slvt":
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
            if twin is not None and twin.getName() != name:
                inst.swapMaster(twin)
    else:
        raise ValueError(defect)
    odb.write_db(db, output)
    print(f"wrote {output} with one {defect} out of place")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="2_floorplan.odb")
    parser.add_argument("--placed", required=True, help="4_2_dpl.odb")
    parser.add_argument("--settings", default="flow/floorplan.cfg")
    parser.add_argument("--limits", default="signoff/penghu_agg.limits.toml")
    parser.add_argument("--spoil", choices=["macro", "pin", "slvt", "chain"])
    parser.add_argument("--output")
    args = parser.parse_args()

    if args.spoil:
        spoil(args.spoil, args.placed, args.output)
        return 0

    settings = read_settings(args.settings)
    if args.floorplan is None:
        raise ValueError("the floorplan database is needed for the starting utilization")

    _, floorplan = load(args.floorplan)
    check_utilization(floorplan, settings)
    check_scan(floorplan, "floorplan")

    _, placed = load(args.placed)
    check_outline(placed, settings)
    boxes = check_macros(placed, settings)
    if boxes:
        height = macros_of(placed)[0].getMaster().getHeight()
        band_top = placed.getCoreArea().yMax() - height
        check_pins(placed, settings, band_top)
        check_rows(placed, boxes)
    check_layers(settings, args.limits)
    check_scan(placed, "placement")
    if "SCAN_END_REACH" in os.environ:
        check_chain_ends(placed, float(os.environ["SCAN_END_REACH"]))
    check_vt(placed, "placement")

    for line in misses:
        print(line)
    print(f"floorplan check: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("floorplan check: could not run")
        status = 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
