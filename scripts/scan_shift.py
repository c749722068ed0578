#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# CELL MODELS
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv"]
BENCH = "tb/twister_scan_tb.sv"

# CHAIN CELLS
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckFailure(Exception):
    pass


def fail(reason):
    raise CheckFailure(reason)


# NETLIST
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


def identifier(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    masters = {}
    loads = {}
    pins = {}
    aliases = {}
    for statement in statements(path.read_text()):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                fail(f"unparsed line in {path}: {statement.strip()[:80]}")
            aliases.setdefault(identifier(match.group(2)), []).append(identifier(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement.strip()[:80]}")
        master, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        masters[name] = master
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if net.strip().startswith("{"):
                continue
            connections[pin] = identifier(net)
        pins[name] = connections
        for pin, net in connections.items():
            if not output_pin(master, pin):
                loads.setdefault(net, []).append((name, pin))
    return masters, pins, loads, aliases


def output_pin(master, pin):
    if master.startswith("fakeram"):
        return pin == "rd_out"
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


# CHAIN TRACE
# From a net, follow buffers and inverters until scan inputs or the chain's output port are reached.
def next_hops(net, port, netlist):
    masters, pins, loads, aliases = netlist
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inversions))
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        for inst, pin in loads.get(net, []):
            master = masters[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = pins[inst].get("Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(chain, netlist):
    _, pins, _, _ = netlist
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        hops = next_hops(net, port, netlist)
        if len(hops) != 1:
            where = f"after {length} flops" if length else "at its scan input"
            if not hops:
                fail(f"chain {chain} stops {where}")
            fail(f"chain {chain} branches {where} to {len(hops)} ends")
        kind, item, hop_inversions = hops[0]
        inversions += hop_inversions
        if kind == "port":
            return length, inversions % 2, visited
        if item in visited:
            fail(f"chain {chain} meets {item} twice")
        visited.add(item)
        length += 1
        inversions += 1
        net = pins[item].get("QN")
        if net is None:
            fail(f"chain {chain} flop {item} has no output net")


# MODELS
# The kit ships behavioural models of its RVT cells only. The L and SL cells have the same function, so each
# run writes renamed copies into its build folder. The copies keep the function and drop the timing checks,
# which the simulator would otherwise build for every one of the hundred thousand instances.
# A register's table primitive updates at once, so a register on a gated or buffered clock would take its
# neighbour's new value in the same edge. The copies store the state with a nonblocking assignment instead.
REGISTER = re.compile(r"^\s*altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);", re.M)
REGISTER_CHECK = re.compile(r"^\s*altos_dff_err \(xcr_0, \w+, \w+\);\n", re.M)


def functional_module(match):
    module = match.group(0)
    inputs = set()
    for declaration in re.findall(r"\binput\s+([^;]*);", module):
        inputs.update(name.strip() for name in declaration.split(","))
    module = re.sub(r"\n\s*// Timing.*?endspecify", "", module, flags=re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)\b", module)))
    links = [f"\tassign delayed_{name} = {name};\n" for name in delayed if name in inputs]
    module = REGISTER_CHECK.sub("", module)
    module = REGISTER.sub(r"\treg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;", module)
    return module.replace("endmodule", "".join(links) + "endmodule")


def write_cell_models(folder):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            fail(f"cell model {path} is missing")
        cells = re.sub(r"\bmodule\b.*?\bendmodule\b", functional_module, path.read_text(), flags=re.S)
        for flavour in FLAVOURS:
            copy = folder / f"{Path(name).stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
            files.append(copy)
    return files


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/twister/eco.v")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pattern", type=int, default=256, help="cycles of pattern shifted into each chain")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator is not on the path")
    for model in MACRO_MODELS + [BENCH]:
        if not Path(model).is_file():
            fail(f"{model} is missing")

    # The layout may write a new netlist during the run, so the check reads and simulates one copy.
    build = Path(arguments.build)
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    snapshot = build / "netlist.v"
    shutil.copyfile(netlist_path, snapshot)
    netlist = read_netlist(snapshot)
    lengths = []
    polarities = []
    chained = set()
    for chain in range(arguments.chains):
        length, inverted, members = trace_chain(chain, netlist)
        lengths.append(length)
        polarities.append(inverted)
        chained |= members
        print(f"chain {chain} length {length} {'inverting' if inverted else 'non-inverting'} in the netlist")

    # Spare flops stay off the chains, and every other scan flop is on one.
    flops = [inst for inst, master in netlist[0].items() if SCAN_FLOP.match(master)]
    spares = [inst for inst in flops if SPARE.match(inst)]
    scan_flops = len(flops) - len(spares)
    print(f"FIGURE scan_chained_flops {sum(lengths)}")
    print(f"FIGURE scan_flops {scan_flops}")
    print(f"FIGURE scan_spare_flops {len(spares)}")
    chained_spares = sorted(chained.intersection(spares))
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops lie on a chain, first {chained_spares[0]}")
    if sum(lengths) != scan_flops:
        fail(f"{scan_flops - sum(lengths)} scan flops lie on no chain")

    cells = write_cell_models(build / "cells")
    command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "twister_scan_tb", "-Mdir", str(build / "obj"), "-o", "scan_tb",
        BENCH, str(snapshot), *MACRO_MODELS, *map(str, cells),
    ]
    with open(build / "compile.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not compile, see {build / 'compile.log'}")

    plusargs = [f"+chains={arguments.chains}", f"+pattern={arguments.pattern}", "+verilator+rand+reset+2"]
    for chain in range(arguments.chains):
        plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={polarities[chain]}"]
    run = subprocess.run([str(build / "obj" / "scan_tb"), *plusargs], capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)

    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) first (-?\d+) mismatches (\d+)", line)
        if match:
            chain, length, first, mismatches = map(int, match.groups())
            results[chain] = (length, first, mismatches)
    faults = []
    passing = 0
    for chain in range(arguments.chains):
        if chain not in results:
            faults.append(f"chain {chain} not reported by the bench")
            continue
        length, first, mismatches = results[chain]
        state = "pass" if mismatches == 0 else f"{mismatches} mismatches from cycle {first}"
        print(f"chain {chain} length {length} shifted {arguments.pattern} cycles: {state}")
        if mismatches:
            faults.append(f"chain {chain} {mismatches} mismatches from cycle {first}")
        else:
            passing += 1
    if run.returncode != 0 and not faults:
        faults.append(f"the bench exited with {run.returncode}")
    print(f"FIGURE scan_chains_passing {passing}")
    print(f"FIGURE scan_longest_chain {max(lengths)}")
    if faults:
        fail("; ".join(faults))
    print("PASS scan_shift")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL scan_shift: {failure}")
        sys.exit(1)
