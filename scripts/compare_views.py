import argparse
import os
import re
import subprocess
import sys
import time
import traceback

import klayout.db as kdb
import odb

CORNERS = {"ss": "SLOW_LIB_FILES", "ff": "FAST_LIB_FILES"}
INPUT_PATTERN = re.compile(r"^(in_valid|out_ready|in_data\[\d+\])$")
OUTPUT_PATTERN = re.compile(r"^(out_valid|in_ready|out_data\[\d+\])$")
INPUT_PORTS = "in_valid out_ready in_data[*]"
OUTPUT_PORTS = "out_valid in_ready out_data[*]"
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
SUPPLY_LAYERS = ["M8", "M9"]
SESSION_SECONDS = 1800

failures = []
sessions = {}


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")


def tolerance(value):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))


def bus_name(port):
    return port.split("[")[0]


# liberty

class ParseError(Exception):
    pass


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name):
        values = self.attributes.get(name)
        if values is None or len(values) != 1:
            return None
        return unquote(values[0])

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def unquote(text):
    if isinstance(text, list):
        return [unquote(item) for item in text]
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|\\\r?\n|\n|[{}();:,]|[^\s{}();:,"\\]+|[ \t\r]+|.', re.S)


def liberty_tokens(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == "\n":
            tokens.append((token, line))
        elif token.startswith("/*") or token.startswith("\\"):
            pass
        elif token.isspace():
            pass
        elif len(token) == 1 and token in '"\\':
            raise ParseError(f"{path} line {line}: unparsed character {token!r}")
        else:
            tokens.append((token, line))
        line += token.count("\n")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek(newlines=False):
        nonlocal position
        if not newlines:
            while position < len(tokens) and tokens[position][0] == "\n":
                position += 1
        return tokens[position] if position < len(tokens) else ("", tokens[-1][1] if tokens else 0)

    def take(newlines=False):
        nonlocal position
        token = peek(newlines)
        position += 1
        return token

    def unparsed(token, expected):
        raise ParseError(f"{path} line {token[1]}: unparsed {token[0]!r} where {expected} was expected")

    def statement(parent):
        name, line = take()
        if not re.match(r"^[A-Za-z_][\w.]*$", name):
            unparsed((name, line), "an attribute or group name")
        token = take()
        if token[0] == ":":
            value = take()
            if value[0] in ("", "\n") or value[0] in "{}();:,":
                unparsed(value, "a value")
            end = peek(newlines=True)
            if end[0] in (";", "\n"):
                take(newlines=True)
            elif end[0] != "}":
                unparsed(end, "';'")
            parent.attributes.setdefault(name, []).append(value[0])
            return
        if token[0] != "(":
            unparsed(token, "':' or '('")
        args = []
        while True:
            token = take()
            if token[0] == ")":
                break
            if token[0] in ("", ",") or token[0] in "{}();:":
                unparsed(token, "an argument")
            args.append(token[0])
            token = take()
            if token[0] == ")":
                break
            if token[0] != ",":
                unparsed(token, "',' or ')'")
        end = peek(newlines=True)
        if end[0] == "{" or (end[0] == "\n" and peek()[0] == "{"):
            take()
            group = Group(name, unquote(args))
            body(group)
            parent.groups.append(group)
            return
        if end[0] in (";", "\n"):
            take(newlines=True)
        elif end[0] != "}":
            unparsed(end, "'{' or ';'")
        parent.attributes.setdefault(name, []).append(args)

    def body(group):
        while True:
            token = peek()
            if token[0] == "}":
                take()
                return
            if token[0] == "":
                raise ParseError(f"{path}: ends inside group {group.name}")
            statement(group)

    root = Group("", [])
    statement(root)
    if peek()[0] != "":
        unparsed(peek(), "the end of the file")
    if len(root.groups) != 1 or root.groups[0].name != "library":
        raise ParseError(f"{path}: no library group")
    return root.groups[0]


def table_value(library, table, load):
    values = table.attributes.get("values")
    if values is None or len(values) != 1:
        raise ParseError(f"table {table.name} has no single values list")
    numbers = [float(item) for text in unquote(values[0]) for item in text.split(",")]
    if table.args == ["scalar"]:
        if len(numbers) != 1:
            raise ParseError(f"scalar table {table.name} holds {len(numbers)} values")
        return numbers[0]
    index = table.attributes.get("index_1")
    if index is None:
        templates = [group for group in library.children("lu_table_template") if group.args == table.args]
        if len(templates) != 1 or templates[0].attributes.get("index_1") is None:
            raise ParseError(f"table {table.name}({table.args}) has no index")
        index = templates[0].attributes["index_1"]
        variable = templates[0].value("variable_1")
    else:
        templates = [group for group in library.children("lu_table_template") if group.args == table.args]
        variable = templates[0].value("variable_1") if len(templates) == 1 else None
    if variable != "total_output_net_capacitance":
        raise ParseError(f"table {table.name}({table.args}) is not indexed by load ({variable})")
    loads = [float(item) for text in unquote(index[0]) for item in text.split(",")]
    if len(loads) != len(numbers) or len(loads) < 2:
        raise ParseError(f"table {table.name} has {len(loads)} loads and {len(numbers)} values")
    # linear between the two nearest points and beyond the ends, as the timer does
    segment = 0
    while segment < len(loads) - 2 and load > loads[segment + 1]:
        segment += 1
    low, high = loads[segment], loads[segment + 1]
    share = (load - low) / (high - low)
    return numbers[segment] + share * (numbers[segment + 1] - numbers[segment])


def read_liberty_view(path, design):
    library = parse_liberty(path)
    if library.value("time_unit") != "1ps":
        raise ParseError(f"{path}: time unit {library.value('time_unit')}, not 1ps")
    load_unit = library.attributes.get("capacitive_load_unit")
    if not load_unit or [item.strip('"').lower() for item in load_unit[0]] != ["1", "ff"]:
        raise ParseError(f"{path}: capacitive load unit {load_unit}, not 1 fF")
    cells = [group for group in library.children("cell") if group.args == [design]]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {design}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.name == "pin" else group.children("pin") if group.name == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return library, pins


def liberty_check(pin, timing_type):
    timings = [group for group in pin.children("timing")
               if group.value("timing_type") == timing_type and group.value("related_pin") == "clk"]
    if len(timings) != 1:
        raise ParseError(f"pin {pin.args[0]} has {len(timings)} {timing_type} arcs from clk")
    result = {}
    for edge in ("rise", "fall"):
        tables = timings[0].children(f"{edge}_constraint")
        if len(tables) != 1:
            raise ParseError(f"pin {pin.args[0]} {timing_type} has no {edge}_constraint")
        if tables[0].args != ["scalar"]:
            raise ParseError(f"pin {pin.args[0]} {timing_type} {edge}_constraint is a table, not a scalar")
        result[edge] = table_value(None, tables[0], 0.0)
    return result


def liberty_clock_to_output(library, pin, external_load):
    timings = [group for group in pin.children("timing")
               if group.value("timing_type") == "rising_edge" and group.value("related_pin") == "clk"]
    if len(timings) != 1:
        raise ParseError(f"pin {pin.args[0]} has {len(timings)} rising_edge arcs from clk")
    capacitance = pin.value("capacitance")
    if capacitance is None:
        raise ParseError(f"pin {pin.args[0]} has no capacitance")
    # The timer at the top adds the view's own pin capacitance to the net's
    # load, so the table is read there and not at the external load alone.
    load = float(capacitance) + external_load
    result = {}
    for edge in ("rise", "fall"):
        tables = timings[0].children(f"cell_{edge}")
        if len(tables) != 1:
            raise ParseError(f"pin {pin.args[0]} has no cell_{edge}")
        result[edge] = table_value(library, tables[0], load)
    return result


# block timing, one openroad session a corner

STA_SCRIPT = r"""
set_thread_count $threads
read_db $odb_file
foreach lib $libraries {
  read_liberty $lib
}

read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

set inputs [get_ports $input_ports]
set outputs [get_ports $output_ports]
set_output_delay 0 -clock clk $outputs
set dump [open $dump_file w]

foreach port $outputs {
  puts $dump "load [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]"
}

proc clock_to_output {dump pass ports} {
  foreach port $ports {
    foreach edge {rise fall} {
      set value none
      foreach end [find_timing_paths -${edge}_to $port -path_delay max] {
        if {[[[[$end path] start_path] pin] is_top_level_port]} {
          set value from_input
          break
        }
        set value [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]
      }
      puts $dump "$pass output [get_full_name $port] $edge $value"
    }
  }
}

proc input_checks {dump pass ports} {
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set value none
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay] {
          if {![$end is_check] && ![$end is_gated_clock]} {
            continue
          }
          set latency [$end target_clk_delay]
          set arrival [$end data_arrival_time]
          if {$check eq "setup"} {
            set margin [expr {$arrival - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $arrival + [$end margin]}]
          }
          set margin [sta::time_sta_ui $margin]
          if {$value eq "none" || $margin > $value} {
            set value $margin
          }
        }
        if {$value ne "none"} {
          set value [format %.4f $value]
        }
        puts $dump "$pass $check [get_full_name $port] $edge $value"
      }
    }
  }
}

# with the sign-off derates
clock_to_output $dump derated $outputs
set_input_delay 0 -clock clk $inputs
input_checks $dump derated $inputs

# without derates, as write_timing_model times the block
unset_timing_derate
input_checks $dump model $inputs
clock_to_output $dump model $outputs

close $dump
puts "done"
"""


def drop_statements(text, commands):
    kept = []
    dropping = False
    for line in text.split("\n"):
        if re.match(rf"^\s*({'|'.join(commands)})\b", line):
            dropping = True
        if not dropping:
            kept.append(line)
        if dropping and not line.rstrip().endswith("\\"):
            dropping = False
    return "\n".join(kept) + "\n"


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def start_session(corner, args, work, threads):
    libraries = os.environ.get(CORNERS[corner], "").split()
    if not libraries:
        raise RuntimeError(f"{CORNERS[corner]} is not set")
    for path in libraries:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)

    # The block is timed as the view was written, so the driving cells and the
    # port budgets go, and every compared port gets a delay of zero.
    with open(args.sdc) as file:
        text = drop_statements(file.read(), ["set_driving_cell", "set_input_delay", "set_output_delay"])
    if re.search(r"\b(set_driving_cell|set_input_delay|set_output_delay)\b", text):
        raise RuntimeError(f"cannot drop the driving cells and port delays of {args.sdc}")
    sdc = os.path.join(work, f"block_{corner}.sdc")
    with open(sdc, "w") as file:
        file.write(text)

    dump = os.path.join(work, f"block_{corner}.txt")
    if os.path.exists(dump):
        os.remove(dump)
    settings = {
        "threads": str(threads),
        "odb_file": os.path.abspath(args.odb),
        "spef_file": os.path.abspath(f"{args.spef}_{corner}.spef"),
        "sdc_file": os.path.abspath(sdc),
        "dump_file": os.path.abspath(dump),
        "input_ports": INPUT_PORTS,
        "output_ports": OUTPUT_PORTS,
    }
    for name in ("odb_file", "spef_file"):
        if not os.path.isfile(settings[name]):
            raise FileNotFoundError(settings[name])
    header = [f"set {name} {{{value}}}" for name, value in settings.items() if name.endswith("ports")]
    header += [f"set {name} {tcl_word(value)}" for name, value in settings.items() if not name.endswith("ports")]
    header.append("set libraries [list " + " ".join(tcl_word(path) for path in libraries) + "]")
    script = os.path.join(work, f"block_{corner}.tcl")
    with open(script, "w") as file:
        file.write("\n".join(header) + "\n" + STA_SCRIPT)

    log = open(os.path.join(work, f"block_{corner}.log"), "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                               stdout=log, stderr=subprocess.STDOUT)
    return {"process": process, "log": log, "dump": dump, "start": time.time()}


def finish_session(corner, session):
    process = session["process"]
    try:
        status = process.wait(timeout=max(1, SESSION_SECONDS - (time.time() - session["start"])))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        session["log"].close()
        raise RuntimeError(f"the {corner} timing session ran over {SESSION_SECONDS} s")
    session["log"].close()
    if status != 0:
        raise RuntimeError(f"the {corner} timing session failed (exit {status}), log {session['log'].name}")
    results = {}
    loads = {}
    with open(session["dump"]) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "load":
                loads[words[1]] = float(words[2])
            elif len(words) == 5 and words[0] in ("derated", "model") and words[1] in ("setup", "hold", "output"):
                results[(words[0], words[1], words[2], words[3])] = words[4]
            else:
                raise ParseError(f"{session['dump']} line {number}: unparsed {line.strip()!r}")
    return results, loads, time.time() - session["start"]


def compare_timing(corner, view, design, ports, inputs, outputs, results, loads, detail):
    library, pins = read_liberty_view(view, design)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(f"timing {corner} pins", f"ports missing from the view {missing[:5]}, pins not in the database {extra[:5]}")
    rows = []
    for port in inputs + outputs:
        pin = pins.get(port)
        if pin is None:
            fail(f"timing {corner} {port}", f"{os.path.basename(view)} has no pin {port}")
            continue
        if port in outputs and port not in loads:
            fail(f"timing {corner} {port}", "no external load from the block's constraints")
            continue
        try:
            if port in inputs:
                arcs = [("setup", liberty_check(pin, "setup_rising")), ("hold", liberty_check(pin, "hold_rising"))]
            else:
                arcs = [("output", liberty_clock_to_output(library, pin, loads[port]))]
        except ParseError as error:
            fail(f"timing {corner} {port}", str(error))
            continue
        for check, values in arcs:
            for edge in ("rise", "fall"):
                block = results.get(("model", check, port, edge))
                derated = results.get(("derated", check, port, edge))
                name = f"timing {corner} {'clock-to-output' if check == 'output' else check} {port} {edge}"
                if block is None or derated is None:
                    fail(name, "missing from the block's timing dump")
                    continue
                if "from_input" in (block, derated):
                    fail(name, "the block's worst path to the port starts at an input, which the view has no arc for")
                    continue
                if block == "none" or derated == "none":
                    fail(name, "the view has the arc, the block has no path")
                    continue
                block, derated = float(block), float(derated)
                difference = values[edge] - block
                rows.append((check, port, edge, values[edge], block, difference, derated))
                if abs(difference) > tolerance(block):
                    fail(name, f"liberty {values[edge]:.2f} ps, block {block:.2f} ps, "
                               f"difference {difference:+.2f} ps over {tolerance(block):.2f}")

    with open(detail, "w") as file:
        file.write(f"{'arc':8} {'port':16} {'edge':5} {'liberty':>10} {'block':>10} {'diff':>8} {'derated':>10}\n")
        for check, port, edge, value, block, difference, derated in rows:
            file.write(f"{check:8} {port:16} {edge:5} {value:10.2f} {block:10.2f} {difference:+8.2f} {derated:10.2f}\n")

    # one line per port group and edge: the port that agrees least
    print(f"{'arc':16} {'port':16} {'edge':5} {'ports':>5} {'liberty':>9} {'block':>9} {'diff':>7} {'derated':>9}")
    for check in ("setup", "hold", "output"):
        groups = {}
        for row in rows:
            if row[0] == check:
                groups.setdefault((bus_name(row[1]), row[2]), []).append(row)
        for (group, edge), members in sorted(groups.items()):
            worst = max(members, key=lambda row: abs(row[5]))
            label = "clock-to-output" if check == "output" else check
            print(f"{label:16} {worst[1]:16} {edge:5} {len(members):5d} {worst[3]:9.2f} {worst[4]:9.2f} "
                  f"{worst[5]:+7.2f} {worst[6]:9.2f}")
    return len(rows)


# abstract

def lef_tokens(path):
    tokens = []
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((word, line_number))
    return tokens


def parse_lef(path):
    tokens = lef_tokens(path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise ParseError(f"{path}: ends early")
        return tokens[position]

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def statement():
        words = []
        while True:
            word, line = take()
            if word == ";":
                return words, line
            words.append(word)

    def unparsed(word, line, where):
        raise ParseError(f"{path} line {line}: unparsed {word!r} in {where}")

    def shapes(where, end_words):
        found = []
        layer = None
        while True:
            word, line = peek()
            if word == "END":
                take()
                if end_words and take()[0] != end_words:
                    unparsed(word, line, where)
                return found
            words, line = statement()
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if len(numbers) != 4:
                    unparsed(" ".join(words), line, where)
                found.append((layer, tuple(float(number) for number in numbers)))
            else:
                unparsed(" ".join(words), line, where)

    lef = {"units": None, "macros": {}}
    while position < len(tokens):
        word, line = tokens[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            take()
            words, line = statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                unparsed(" ".join(words), line, "UNITS")
            lef["units"] = float(words[2])
            if take()[0] != "END" or take()[0] != "UNITS":
                unparsed(word, line, "UNITS")
        elif word == "MACRO":
            take()
            name = take()[0]
            macro = {"pins": {}, "obstructions": [], "size": None, "foreign": None, "origin": (0.0, 0.0), "class": None}
            while True:
                word, line = peek()
                if word == "END":
                    take()
                    if take()[0] != name:
                        unparsed(word, line, f"MACRO {name}")
                    break
                if word == "PIN":
                    take()
                    pin_name = take()[0]
                    pin = {"direction": None, "use": None, "shapes": []}
                    while True:
                        word, line = peek()
                        if word == "END":
                            take()
                            if take()[0] != pin_name:
                                unparsed(word, line, f"PIN {pin_name}")
                            break
                        if word == "PORT":
                            take()
                            pin["shapes"] += shapes(f"PIN {pin_name}", None)
                            continue
                        words, line = statement()
                        if words[0] == "DIRECTION" and len(words) == 2:
                            pin["direction"] = words[1]
                        elif words[0] == "USE" and len(words) == 2:
                            pin["use"] = words[1]
                        elif words[0] == "SHAPE" and len(words) == 2:
                            pass
                        else:
                            unparsed(" ".join(words), line, f"PIN {pin_name}")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    take()
                    macro["obstructions"] += shapes("OBS", None)
                else:
                    words, line = statement()
                    if words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "FOREIGN" and len(words) in (2, 4):
                        macro["foreign"] = (words[1], *(float(number) for number in words[2:]))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] in ("SYMMETRY", "SITE"):
                        pass
                    else:
                        unparsed(" ".join(words), line, f"MACRO {name}")
            lef["macros"][name] = macro
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
            if position != len(tokens):
                unparsed(tokens[position][0], tokens[position][1], "the end of the file")
        else:
            unparsed(word, line, "the library")
    return lef


def layer_map(path):
    # the LEF/DEF layer map of the kit's technology file, name to layer/datatype
    with open(path) as file:
        text = file.read()
    found = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block):
            found[name] = (int(layer), int(datatype))
    if "M1" not in found:
        raise ParseError(f"{path}: no LEF/DEF layer map")
    return found


def routing_layers(path):
    with open(path) as file:
        text = file.read()
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n(?:(?!^\s*END\b).*\n)*?\s*TYPE\s+ROUTING\s*;", text, re.M)
    if not layers:
        raise ParseError(f"{path}: no routing layers")
    return layers


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    terms = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terms[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": boxes}
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in SUPPLY_LAYERS:
                    continue
                straps.setdefault(net.getName(), []).append(
                    (wire.getTechLayer().getName(), (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())))
    return {"units": units, "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()), "terms": terms,
            "straps": straps}


def to_dbu(rect, units, offset):
    return tuple(round(value * units) + offset[index % 2] for index, value in enumerate(rect))


def inside(rect, area):
    return rect[0] >= area[0] and rect[1] >= area[1] and rect[2] <= area[2] and rect[3] <= area[3]


def compare_abstract(lef_path, gds_path, design, block):
    lef = parse_lef(lef_path)
    if design not in lef["macros"] or len(lef["macros"]) != 1:
        raise ParseError(f"{lef_path}: macros {sorted(lef['macros'])}, not {design} alone")
    macro = lef["macros"][design]
    units = block["units"]
    die = block["die"]
    offset = (die[0], die[1])

    # outline
    if macro["size"] is None:
        fail("abstract size", "the LEF has no SIZE")
    else:
        size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
        die_size = (die[2] - die[0], die[3] - die[1])
        print(f"size {macro['size'][0]:g} x {macro['size'][1]:g} um, die {die_size[0] / units:g} x "
              f"{die_size[1] / units:g} um at ({die[0] / units:g}, {die[1] / units:g})")
        if size != die_size:
            fail("abstract size", f"LEF {macro['size']} um against the die {die_size[0] / units} x {die_size[1] / units} um")
    if macro["origin"] != (0.0, 0.0) or (macro["foreign"] and tuple(macro["foreign"][1:]) not in ((), (0.0, 0.0))):
        fail("abstract origin", f"ORIGIN {macro['origin']} and FOREIGN {macro['foreign']} are not at 0 0")
    if macro["class"] != "BLOCK":
        fail("abstract class", f"CLASS {macro['class']}, not BLOCK")

    # signal pins against the database's ports
    terms = block["terms"]
    missing = sorted(set(terms) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(terms))
    if missing:
        fail("abstract pins", f"{len(missing)} ports of the database are not in the LEF: {missing[:5]}")
    if extra:
        fail("abstract pins", f"{len(extra)} LEF pins are not ports of the database: {extra[:5]}")
    signal_count = 0
    for name in sorted(set(terms) & set(macro["pins"])):
        pin = macro["pins"][name]
        term = terms[name]
        if pin["direction"] != term["direction"]:
            fail(f"abstract pin {name}", f"direction {pin['direction']} in the LEF, {term['direction']} in the database")
        if pin["use"] != term["use"]:
            fail(f"abstract pin {name}", f"use {pin['use']} in the LEF, {term['use']} in the database")
        if term["use"] in ("POWER", "GROUND"):
            continue
        signal_count += 1
        lef_shapes = sorted((layer, to_dbu(rect, units, offset)) for layer, rect in pin["shapes"])
        if lef_shapes != sorted(term["shapes"]):
            fail(f"abstract pin {name}", f"LEF {lef_shapes[:2]} against the database {sorted(term['shapes'])[:2]} (dbu)")
    print(f"signal pins: {signal_count} compared by name, direction, use, layer and rectangle")

    # supply pins against the straps
    obstructions = {}
    for layer, rect in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(to_dbu(rect, units, offset))
    supplies = sorted(name for name, term in terms.items() if term["use"] in ("POWER", "GROUND"))
    if not supplies:
        fail("abstract supply", "the database has no supply ports")
    for name in supplies:
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        straps = block["straps"].get(name, [])
        lef_shapes = [(layer, to_dbu(rect, units, offset)) for layer, rect in pin["shapes"]]
        if sorted(lef_shapes) != sorted(terms[name]["shapes"]):
            fail(f"abstract supply {name}", "the LEF's rectangles differ from the port's pins in the database")
        for layer in SUPPLY_LAYERS:
            on_layer = sorted(rect for strap_layer, rect in straps if strap_layer == layer)
            in_lef = sorted(rect for lef_layer, rect in lef_shapes if lef_layer == layer)
            if in_lef:
                if in_lef != on_layer:
                    fail(f"abstract supply {name} {layer}",
                         f"{len(in_lef)} LEF rectangles against {len(on_layer)} straps, not the same rectangles")
                else:
                    print(f"supply {name} on {layer}: {len(in_lef)} LEF rectangles, the same {len(on_layer)} straps")
            elif on_layer:
                covered = [rect for rect in on_layer if any(inside(rect, area) for area in obstructions.get(layer, []))]
                if len(covered) != len(on_layer):
                    fail(f"abstract supply {name} {layer}",
                         f"{len(on_layer) - len(covered)} of {len(on_layer)} straps are neither pins nor obstructed")
                else:
                    print(f"supply {name} on {layer}: {len(on_layer)} straps, no pins, inside the {layer} obstruction")
        other = sorted({layer for layer, _ in lef_shapes} - set(SUPPLY_LAYERS))
        if other:
            fail(f"abstract supply {name}", f"LEF rectangles on {other}, where the database has no straps")

    # obstructions against the layout
    layers = layer_map(os.environ["LAYER_MAP"])
    routing = routing_layers(os.environ["TECH_LEF"])
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    if top is None:
        raise ParseError(f"{gds_path} has no cell {design}")
    scale = units * layout.dbu

    def gds_box(rect):
        return kdb.Box(*(round(value / scale) for value in rect))

    outline = gds_box(die)
    if not top.bbox().inside(outline):
        fail("abstract layout", f"the GDS extent {top.dbbox()} reaches outside the die")
    else:
        print(f"GDS extent {top.dbbox()} um, inside the die")

    used = []
    for layer in routing:
        indexes = [layout.find_layer(*layers[name]) for name in (layer, f"{layer}.PIN") if name in layers]
        indexes = [index for index in indexes if index is not None and not top.bbox_per_layer(index).empty()]
        if indexes:
            used.append((layer, indexes))
    used_names = [layer for layer, _ in used]
    obstructed = [layer for layer in routing if layer in obstructions]
    print(f"routing layers drawn in the GDS: {' '.join(used_names)}")
    print(f"routing layers obstructed in the LEF: {' '.join(obstructed)}")
    if used_names != obstructed:
        fail("abstract obstructions", f"the GDS draws {used_names}, the LEF obstructs {obstructed}")

    clean = True
    for layer, indexes in used:
        shapes = kdb.Region()
        for index in indexes:
            shapes.insert(top.begin_shapes_rec(index))
        cover = kdb.Region()
        for rect in obstructions.get(layer, []):
            cover.insert(gds_box(rect))
        for pin in macro["pins"].values():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer:
                    cover.insert(gds_box(to_dbu(rect, units, offset)))
        outside = shapes - cover
        if not outside.is_empty():
            fail(f"abstract obstruction {layer}",
                 f"{outside.count()} pieces of the GDS lie outside the obstruction and pins, within {outside.bbox()}")
            clean = False
    if clean:
        print(f"GDS shapes outside the obstructions and pins: none on {' '.join(used_names)}")

    # every pin rectangle of the LEF on a pin shape of the GDS
    pin_shapes = {}
    for layer in routing:
        name = f"{layer}.PIN"
        index = layout.find_layer(*layers[name]) if name in layers else None
        if index is not None:
            pin_shapes[layer] = {shape.bbox() for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()}
    unmatched = []
    count = 0
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            count += 1
            if gds_box(to_dbu(rect, units, offset)) not in pin_shapes.get(layer, set()):
                unmatched.append(f"{name} {layer}")
    if unmatched:
        fail("abstract pins in the GDS", f"{len(unmatched)} of {count} LEF rectangles have no pin shape: {unmatched[:5]}")
    print(f"LEF pin rectangles found as pin shapes of the GDS: {count - len(unmatched)} of {count}")

    implants = sorted(set(obstructions) - set(routing))
    cuts = sorted(name for name in layers if re.match(r"^V\d+$", name)
                  and layout.find_layer(*layers[name]) is not None
                  and not top.bbox_per_layer(layout.find_layer(*layers[name])).empty())
    print(f"not compared: obstructions on {' '.join(implants) or 'no other layer'}, "
          f"cut layers of the GDS ({' '.join(cuts)}), front-end layers")


# self-test defects

def spoil(defect, views, output, design):
    os.makedirs(output, exist_ok=True)
    for name in os.listdir(views):
        target = os.path.join(output, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(views, name)), target)
    if defect == "liberty":
        name = f"{design}_ss.lib"
        with open(os.path.join(views, name)) as file:
            text = file.read()
        match = re.search(r'pin\("out_valid"\)\s*\{.*?cell_rise\([^)]*\)\s*\{.*?values\("([^"]*)"\)', text, re.S)
        if match is None:
            raise RuntimeError(f"no cell_rise of out_valid in {name}")
        scaled = ",".join(f"{float(value) * 1.1:.5f}" for value in match.group(1).split(","))
        text = text[:match.start(1)] + scaled + text[match.end(1):]
        text_note = "the clock-to-output rise of out_valid at ss scaled by 1.1"
    else:
        name = f"{design}.lef"
        with open(os.path.join(views, name)) as file:
            text = file.read()
        match = re.search(r"PIN in_valid\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
        if match is None:
            raise RuntimeError(f"no rectangle of in_valid in {name}")
        moved = f"{match.group(1)} {float(match.group(2)) + 1.08:g} {match.group(3)} {float(match.group(4)) + 1.08:g}"
        text = text[:match.start(1)] + moved + text[match.end(4):]
        text_note = "pin in_valid moved 1.08 um north"
    os.remove(os.path.join(output, name))
    with open(os.path.join(output, name), "w") as file:
        file.write(text)
    print(f"wrote {os.path.join(output, name)}: {text_note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", help="the block's final database")
    parser.add_argument("--spef", help="parasitics, without _CORNER.spef")
    parser.add_argument("--work", help="folder for the timing sessions")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--checks", nargs="+", default=["timing", "abstract"], choices=["timing", "abstract"])
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "1")))
    parser.add_argument("--spoil", choices=["liberty", "lef"])
    parser.add_argument("--output", help="folder for the spoiled views")
    args = parser.parse_args()
    start = time.time()

    design = os.environ.get("DESIGN_NAME")
    if not design:
        raise RuntimeError("DESIGN_NAME is not set")
    if args.spoil:
        spoil(args.spoil, args.views, args.output, design)
        return 0
    for name in ("odb", "spef", "work"):
        if getattr(args, name) is None:
            raise ValueError(f"--{name} is needed")
    args.sdc = os.path.join(args.views, f"{design}_func.sdc")
    lef = os.path.join(args.views, f"{design}.lef")
    gds = os.path.join(args.views, f"{design}.gds")
    required = [args.odb, args.sdc]
    if "timing" in args.checks:
        required += [os.path.join(args.views, f"{design}_{corner}.lib") for corner in args.corners]
        required += [f"{args.spef}_{corner}.spef" for corner in args.corners]
    if "abstract" in args.checks:
        required += [lef, gds, os.environ.get("LAYER_MAP", "LAYER_MAP unset"), os.environ.get("TECH_LEF", "TECH_LEF unset")]
    absent = [path for path in required if not os.path.isfile(path)]
    for path in absent:
        fail("files", f"missing {path}")
    if absent:
        print("\n".join(failures))
        print(f"compare views: FAIL, {len(failures)} failures")
        return 1
    os.makedirs(args.work, exist_ok=True)
    print(f"views in {args.views}, block {args.odb}")
    print(f"tolerance on each arc: {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the block's value, "
          f"whichever is larger")

    # The corners time in sessions of their own while the abstract is checked.
    if "timing" in args.checks:
        threads = max(1, args.threads // (len(args.corners) + 1))
        for corner in args.corners:
            sessions[corner] = start_session(corner, args, args.work, threads)

    block = read_block(args.odb)
    ports = sorted(block["terms"])
    inputs = [port for port in ports if INPUT_PATTERN.match(port)]
    outputs = [port for port in ports if OUTPUT_PATTERN.match(port)]
    for name in ("in_valid", "out_ready", "in_data", "out_valid", "in_ready", "out_data"):
        if not any(bus_name(port) == name for port in inputs + outputs):
            fail("timing ports", f"the database has no port {name}")

    if "abstract" in args.checks:
        print()
        print(f"abstract: {os.path.basename(lef)} against {os.path.basename(args.odb)} and {os.path.basename(gds)}")
        abstract_start = time.time()
        try:
            compare_abstract(lef, gds, design, block)
        except ParseError as error:
            fail("abstract", str(error))
        print(f"abstract checked in {time.time() - abstract_start:.0f} s")

    for corner in sessions:
        view = os.path.join(args.views, f"{design}_{corner}.lib")
        print()
        try:
            results, loads, seconds = finish_session(corner, sessions[corner])
        except (RuntimeError, ParseError, OSError) as error:
            fail(f"timing {corner}", str(error))
            continue
        print(f"timing {corner}: {os.path.basename(view)} against {os.path.basename(args.odb)} with "
              f"{os.path.basename(args.spef)}_{corner}.spef, session {seconds:.0f} s")
        print("setup and hold at zero input delay and slew, clock-to-output at the view's pin capacitance "
              "plus the constraints' load; block without derates, as the view is written; derated: "
              "the block with the sign-off derates, for information")
        detail = os.path.join(args.work, f"arcs_{corner}.txt")
        try:
            count = compare_timing(corner, view, design, ports, inputs, outputs, results, loads, detail)
        except ParseError as error:
            fail(f"timing {corner}", str(error))
            continue
        print(f"{count} arcs compared, each listed in {detail}")

    print()
    print(f"run time {time.time() - start:.0f} s")
    for line in failures:
        print(line)
    if failures:
        print(f"compare views: FAIL, {len(failures)} failures")
        return 1
    print("compare views: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        for session in sessions.values():
            if session["process"].poll() is None:
                session["process"].kill()
        print("compare views: FAIL, could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
