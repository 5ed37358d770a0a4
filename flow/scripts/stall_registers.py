import os
import sys

from pyosys import libyosys as ys

# stall-controlled enables
# the queue write and read enables, the issue stage's take and the readout
# read. every register whose next state depends on one of them in the same
# cycle is listed, by the names that synthesis gives its flops.
ENABLES = [
    "u_ingest.push",
    "u_ingest.pop",
    "u_ingest.entry_write",
    "u_ingest.head_load",
    "u_ingest.row_load",
    "u_issue.edge_take",
    "u_issue.issue",
    "u_window.fill_write",
    "u_merge.flush_valid",
    "u_merge.flush_read",
    "u_merge.readout_read",
    "u_output.beat_valid",
    "u_output.pop",
]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
BITWISE = {"$mux", "$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}


def fail(message):
    print(f"stall registers: FAIL, {message}")
    sys.exit(1)


design = ys.Design()
top = os.environ["DESIGN_NAME"]
for library in os.environ["SLOW_LIB_FILES"].split():
    ys.run_pass(f"read_liberty -lib {library}", design)
defines = " ".join(f"-D {define}" for define in os.environ.get("RTL_DEFINES", "").split())
ys.run_pass(f"read_slang --top {top} --keep-hierarchy --ignore-assertions {defines} {os.environ['RTL_FILES']}",
            design)
ys.run_pass(f"hierarchy -check -top {top}", design)
ys.run_pass("chformal -remove", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_merge", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

# nets
# a bit is named by its wire and offset. aliases are joined, so that a
# cell port and the wire that the source calls an enable meet.
parent = {}


def key(bit):
    return None if bit.wire is None else (bit.wire.name.str(), bit.offset)


def find(node):
    root = node
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(node, node) != root:
        parent[node], node = root, parent[node]
    return root


def bits(signal):
    return [key(bit) for bit in signal.to_sigbit_vector()]


for left, right in module.connections():
    for a, b in zip(bits(left), bits(right)):
        if a is not None and b is not None:
            parent[find(a)] = find(b)

# cone
sinks = {}
for name, cell in module.cells_.items():
    kind = cell.type.str()
    if kind.startswith("$mem"):
        fail(f"memory cell {name.str()} cannot be traced")
    ports = {port.str(): [None if b is None else find(b) for b in bits(signal)]
             for port, signal in cell.connections_.items()}
    inputs = [port.str() for port in cell.connections_ if cell.input(port)]
    outputs = [port.str() for port in cell.connections_ if cell.output(port)]
    if kind in FLOPS:
        width = len(ports["\\Q"])
        for port in inputs:
            if port == "\\CLK":
                continue
            for index, net in enumerate(ports[port]):
                if net is None:
                    continue
                targets = [("Q", cell, index)] if port == "\\D" and len(ports[port]) == width \
                    else [("Q", cell, i) for i in range(width)]
                sinks.setdefault(net, []).extend(targets)
        continue
    if not kind.startswith("$"):
        continue
    same_width = all(len(ports[p]) == len(ports[outputs[0]]) for p in inputs if p != "\\S") \
        if outputs else False
    for port in inputs:
        for index, net in enumerate(ports[port]):
            if net is None:
                continue
            for output in outputs:
                if kind in BITWISE and same_width and port != "\\S":
                    targets = [ports[output][index]]
                else:
                    targets = ports[output]
                sinks.setdefault(net, []).extend(("net", target) for target in targets if target is not None)

starts = []
for enable in ENABLES:
    wire = module.wire(ys.IdString("\\" + enable))
    if wire is None:
        fail(f"no wire {enable} in the design")
    starts.extend(find((wire.name.str(), offset)) for offset in range(wire.width))

reached = set()
registers = {}
queue = list(starts)
seen = set(queue)
while queue:
    net = queue.pop()
    for target in sinks.get(net, []):
        if target[0] == "Q":
            cell, index = target[1], target[2]
            registers.setdefault(cell.name.str(), (cell, set()))[1].add(index)
            continue
        if target[1] not in seen:
            seen.add(target[1])
            queue.append(target[1])

# names
# synthesis names a flop after the wire on its output, with the index of the
# bit for a vector, and adds _reg. every public alias is given.
aliases = {}
for name, wire in module.wires_.items():
    if not name.str().startswith("\\"):
        continue
    for offset in range(wire.width):
        index = wire.start_offset + (wire.width - 1 - offset if wire.upto else offset)
        label = name.str()[1:] if wire.width == 1 else f"{name.str()[1:]}[{index}]"
        aliases.setdefault(find((name.str(), offset)), []).append(label + "_reg")

lines = []
for cell_name, (cell, indices) in sorted(registers.items()):
    q = [find(b) for b in bits(cell.connections_[ys.IdString("\\Q")])]
    for index in sorted(indices):
        names = sorted(set(aliases.get(q[index], [])))
        if not names:
            fail(f"bit {index} of {cell_name} has no public name")
        lines.append(" ".join(names))

output = os.environ["STALL_REGISTERS"]
with open(output, "w") as stream:
    stream.write(f"# enables {' '.join(ENABLES)}\n")
    stream.write("# one register bit a line, by every name that its flop can take\n")
    stream.write("\n".join(lines) + "\n")
print(f"stall registers: {len(lines)} register bits of {len(registers)} registers in the fan-out of "
      f"{len(ENABLES)} enables, written to {output}")
