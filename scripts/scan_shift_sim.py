import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

import odb
import openroad

CHAINS = 16
KIT_SOURCES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020"]
VT_TAGS = ["R", "L", "SL"]
BUILD_SECONDS = 600
RUN_SECONDS = 120

TESTBENCH = "tests/scan/scan_shift_tb.sv"
SRAM_MODEL = "tb/models/fakeram_256x128.sv"
GATE_MODEL = "tb/models/icg_asap7.sv"

NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")

failures = []


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal() == output:
            yield iterm


def successors(net, ports):
    # Follow a net forward through buffers and inverters to the scan inputs
    # and scan ports it reaches. Other loads are functional and left alone.
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName() in ports:
                found.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append((inst, inversions))
            elif NON_INVERTING.match(master) or INVERTING.match(master):
                step = 1 if INVERTING.match(master) else 0
                for output in signal_iterms(inst, True):
                    pending.append((output.getNet(), inversions + step))
    return found


def clock_source(inst):
    # the gate or port that a flop's clock comes from, through buffers
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if is_gate(driver):
            return driver
        inputs = list(signal_iterms(driver, False))
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def trace_chains(block):
    outputs = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    chains = []
    for chain in range(CHAINS):
        record = {"flops": [], "inverters": 0, "end": None, "problem": None}
        chains.append(record)
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            record["problem"] = f"scan_in[{chain}] is missing or unconnected"
            continue
        net = bterm.getNet()
        visited = set()
        while True:
            found = successors(net, outputs)
            if len(found) != 1:
                names = [item.getName() for item, _ in found]
                record["problem"] = f"net {net.getName()} reaches {len(found)} scan inputs or outputs {names[:4]}"
                break
            item, inversions = found[0]
            record["inverters"] += inversions
            if isinstance(item, odb.dbBTerm):
                record["end"] = item.getName()
                break
            if item.getId() in visited:
                record["problem"] = f"the chain loops at {item.getName()}"
                break
            visited.add(item.getId())
            record["flops"].append(item)
            net = item.findITerm("QN").getNet()
            if net is None:
                record["problem"] = f"{item.getName()}/QN is unconnected"
                break
    return chains


def intact(chain, record):
    return record["problem"] is None and record["end"] == f"scan_out[{chain}]"


def check_structure(block, chains):
    for chain in range(CHAINS):
        if block.findBTerm(f"scan_out[{chain}]") is None:
            fail("ports", f"scan_out[{chain}] is missing")
    if block.findBTerm(f"scan_in[{CHAINS}]") is not None:
        fail("ports", f"more than {CHAINS} scan inputs")

    owner = {}
    for chain, record in enumerate(chains):
        if record["problem"]:
            fail(f"chain {chain}", record["problem"])
        elif not intact(chain, record):
            fail(f"chain {chain}", f"scan_in[{chain}] reaches {record['end']}")
        for inst in record["flops"]:
            owner.setdefault(inst.getId(), []).append(chain)

    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    orphans = [inst.getName() for inst in scan_flops if inst.getId() not in owner]
    shared = [key for key, owners in owner.items() if len(owners) > 1]
    if orphans:
        fail("structure", f"{len(orphans)} scan flops on no chain, such as {orphans[:3]}")
    if shared:
        fail("structure", f"{len(shared)} scan flops on more than one chain")
    return len(scan_flops)


def gated_flops(block):
    gated = {}
    for inst in block.getInsts():
        if is_scan_flop(inst):
            source = clock_source(inst)
            if isinstance(source, odb.dbInst):
                gated[inst.getId()] = plain_name(source)
    return gated


def spoil(defect, block, chains):
    if defect == "swap":
        # two flops in the middle of chains 0 and 1 swap their scan inputs
        first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        first_si, second_si = first.findITerm("SI"), second.findITerm("SI")
        first_net, second_net = first_si.getNet(), second_si.getNet()
        first_si.disconnect()
        second_si.disconnect()
        first_si.connect(second_net)
        second_si.connect(first_net)
        return f"{plain_name(first)} (chain 0) and {plain_name(second)} (chain 1) swap their SI nets"
    if defect == "gate":
        # the gate with the most flops takes its test enable from its functional enable
        counts = {}
        for name in gated_flops(block).values():
            counts[name] = counts.get(name, 0) + 1
        name = max(counts, key=counts.get)
        gate = [inst for inst in block.getInsts() if is_gate(inst) and plain_name(inst) == name][0]
        test_enable = gate.findITerm("SE")
        test_enable.disconnect()
        test_enable.connect(gate.findITerm("ENA").getNet())
        return f"{name} ({counts[name]} flops) has SE on its ENA net"
    raise ValueError(defect)


def physical_masters(block):
    names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            names.add(master.getName())
    return sorted(names)


def write_models(work, masters):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cells = os.path.join(work, "cells")
    shutil.rmtree(cells, ignore_errors=True)
    os.makedirs(cells)
    files = []

    # Combinational cells are copies of the RVT models, one per threshold
    # voltage. The table primitives at the end serve only the sequential cells.
    for source in KIT_SOURCES:
        with open(os.path.join(kit, f"asap7sc7p5t_{source}.v")) as file:
            text = file.read()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for vt in VT_TAGS:
            path = os.path.join(cells, f"{source.split('_')[0].lower()}_{vt}.v")
            with open(path, "w") as file:
                file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(path)

    # The kit's scan flop is built on a table primitive that races in this
    # simulator, so the flops get a plain model of the same function.
    lines = []
    for master in masters:
        if master.startswith("SDFH"):
            lines += [
                f"module {master} (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);",
                "  always_ff @(posedge CLK)",
                "    QN <= ~(SE ? SI : D);",
                "endmodule",
                "",
            ]
    path = os.path.join(cells, "scan_flops.sv")
    with open(path, "w") as file:
        file.write("\n".join(lines))
    files.append(path)

    # clock gates other than the modelled one, and a monitor on each
    with open(GATE_MODEL) as file:
        gate_text = file.read()
    modelled = re.search(r"^module\s+(\w+)", gate_text, flags=re.M).group(1)
    files.append(os.path.abspath(GATE_MODEL))
    binds = []
    for master in masters:
        if not master.startswith("ICG"):
            continue
        binds.append(f"bind {master} scan_gate_monitor monitor (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));")
        if master != modelled:
            path = os.path.join(cells, f"{master}.sv")
            with open(path, "w") as file:
                file.write(gate_text.replace(modelled, master))
            files.append(path)
    path = os.path.join(cells, "gate_monitors.sv")
    with open(path, "w") as file:
        file.write("\n".join(binds) + "\n")
    files.append(path)
    files.append(os.path.abspath(SRAM_MODEL))

    defined = set()
    for path in files:
        with open(path) as file:
            defined.update(re.findall(r"^\s*module\s+(\w+)", file.read(), flags=re.M))
    missing = [master for master in masters if master not in defined]
    if missing:
        raise RuntimeError(f"no simulation model for {missing}")
    return files


def run(command, log, seconds):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{os.path.basename(command[0])} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise RuntimeError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed and stitched database")
    parser.add_argument("--work", help="folder for the netlist, models and simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", choices=["swap", "gate"])
    parser.add_argument("--output", help="spoiled database")
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.odb):
        raise FileNotFoundError(args.odb)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    chains = trace_chains(block)

    if args.spoil:
        text = spoil(args.spoil, block, chains)
        design.evalTclString(f"write_db {{{args.output}}}")
        print(f"wrote {args.output}: {text}")
        return 0

    if args.work is None:
        raise ValueError("--work is needed for the simulation")
    if shutil.which("verilator") is None:
        raise FileNotFoundError("verilator is not on PATH")
    if not os.environ.get("FLOW_HOME"):
        raise RuntimeError("FLOW_HOME is not set")

    scan_flop_count = check_structure(block, chains)
    gated = gated_flops(block)
    gates = {plain_name(inst): 0 for inst in block.getInsts() if is_gate(inst)}
    for name in gated.values():
        gates[name] += 1

    # netlist without the physical-only cells
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    physical = physical_masters(block)
    names = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "port_names.tcl")
    design.evalTclString(f"source {{{names}}}; name_port_nets")
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {{{netlist}}}")
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise RuntimeError(f"no netlist written to {netlist}")
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()} - set(physical))
    models = write_models(args.work, masters)

    # The C++ of a flat netlist compiles in a third of the time without
    # optimization, and the shift test runs in well under a second either way.
    # The machine is shared, so the build takes four jobs at most.
    objects = os.path.join(args.work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build_start = time.time()
    jobs = min(args.threads, 4)
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
         "-Mdir", objects, "-o", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         os.path.abspath(TESTBENCH), netlist] + models,
        os.path.join(args.work, "build.log"), BUILD_SECONDS)
    build_seconds = time.time() - build_start

    # simulate, telling the testbench only about chains that reach their own port
    plusargs = [f"+verilator+seed+{args.seed}"]
    for chain, record in enumerate(chains):
        if intact(chain, record):
            inverting = len(record["flops"]) + record["inverters"]
            plusargs += [f"+length{chain}={len(record['flops'])}", f"+inverted{chain}={inverting % 2}"]
    simulation_log = os.path.join(args.work, "simulation.log")
    run_start = time.time()
    run([os.path.join(objects, "scan_shift_tb")] + plusargs, simulation_log, RUN_SECONDS)
    run_seconds = time.time() - run_start
    with open(simulation_log) as file:
        log = file.read()
    if re.search(r"^scan shift simulation: \d+ failures", log, re.M) is None:
        fail("simulation", f"no summary line in {simulation_log}")

    # results per chain and phase
    results = {}
    for chain, phase, checked, wrong in re.findall(r"^chain (\d+) (\w+): (\d+) bits checked, (\d+) wrong", log, re.M):
        results[(int(chain), phase)] = (int(checked), int(wrong))
        if int(wrong):
            fail(f"chain {chain} {phase}", f"{wrong} of {checked} bits wrong")
    for chain, phase, text in re.findall(r"^chain (\d+) (\w+): scan_out follows scan_in (.*)$", log, re.M):
        fail(f"chain {chain} {phase}", f"scan_out[{chain}] follows scan_in[{chain}] {text}")
    for chain, record in enumerate(chains):
        for phase in ("stream", "unload"):
            if intact(chain, record) and (chain, phase) not in results:
                fail(f"chain {chain} {phase}", "no result")

    # results per clock gate
    passed = {}
    pattern = r"^gate scan_shift_tb\.dut\.(.*)\.monitor: (\d+) shift edges, (\d+) passed, (\d+) with the enable low"
    for name, edges, through, low in re.findall(pattern, log, re.M):
        passed[name] = (int(edges), int(through), int(low))
    for name in sorted(gates):
        if name not in passed:
            fail(f"gate {name}", "no monitor result")
            continue
        edges, through, low = passed[name]
        if through != edges:
            fail(f"gate {name}", f"passed {through} of {edges} shift edges")
        if low == 0:
            fail(f"gate {name}", "never passed an edge with its enable low, so the test enable is not shown")

    # reports
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'polarity':>9} {'gated':>6} {'gates':>5} "
          f"{'enable low':>10} {'stream':>10} {'unload':>10}")
    owners = {}
    for chain, record in enumerate(chains):
        flops = len(record["flops"])
        polarity = "inverted" if (flops + record["inverters"]) % 2 else "true"
        chain_gates = sorted({gated[inst.getId()] for inst in record["flops"] if inst.getId() in gated})
        for name in chain_gates:
            owners.setdefault(name, []).append(str(chain))
        behind = sum(1 for inst in record["flops"] if inst.getId() in gated)
        lows = [passed[name][2] for name in chain_gates if name in passed]
        columns = []
        for phase in ("stream", "unload"):
            checked, wrong = results.get((chain, phase), (0, 0))
            columns.append(f"{checked - wrong}/{checked}" if (chain, phase) in results else "untested")
        print(f"{chain:>5} {flops:>6} {record['inverters']:>9} {polarity:>9} {behind:>6} {len(chain_gates):>5} "
              f"{min(lows) if lows else '-':>10} {columns[0]:>10} {columns[1]:>10}")
    print()
    print(f"{'clock gate':<52} {'flops':>5} {'edges':>6} {'passed':>6} {'enable low':>10}  chains")
    for name in sorted(gates):
        edges, through, low = passed.get(name, (0, 0, 0))
        print(f"{name:<52} {gates[name]:>5} {edges:>6} {through:>6} {low:>10}  {' '.join(owners.get(name, []))}")
    print()
    total = sum(len(record["flops"]) for record in chains)
    print(f"{total} of {scan_flop_count} scan flops on {CHAINS} chains, {len(gated)} of them behind {len(gates)} clock gates")
    print("enable low: shift edges that a gate passed while its functional enable was 0 "
          "(per chain, the fewest over the chain's gates)")
    print(f"build {build_seconds:.0f} s, simulation {run_seconds:.1f} s, total {time.time() - start:.0f} s")

    for line in failures:
        print(line)
    if failures:
        print(f"scan shift simulation: FAIL, {len(failures)} failures")
        return 1
    print("scan shift simulation: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("scan shift simulation: FAIL, could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
