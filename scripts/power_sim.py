#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import Netlist, NetlistError  # noqa: E402
from scan_shift import CheckFailure, write_cell_models  # noqa: E402

MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv"]

# BENCHES
# The workload is the locked testbench's own test, run inside a wrapper that opens the trace. The idle bench is
# the project's own and opens its trace after reset.
BENCHES = {
    "workload": {
        "top": "twister_trace",
        "files": ["tb/twister_trace.sv", "tb/twister_tb.sv"],
        "scope": ["twister_trace", "bench", "dut"],
        "verdict": "BENCH PASS",
    },
    "idle": {
        "top": "twister_idle_tb",
        "files": ["tb/twister_idle_tb.sv"],
        "scope": ["twister_idle_tb", "dut"],
        "verdict": "IDLE PASS",
    },
}


def fail(reason):
    raise CheckFailure(reason)


# TRACE SCOPE
# Only the netlist's own nets are traced, not the insides of the cell and SRAM models. The nets are put back on
# the cell pins afterwards, which keeps the simulator's trace code small.
# A module whose file is left out hides every instance below it too, so the testbench stays in; it adds little.
def write_trace_config(path, cell_folder):
    lines = ["`verilator_config", f'tracing_off -file "*{cell_folder}/*"']
    for model in MACRO_MODELS:
        lines.append(f'tracing_off -file "*{model}"')
    path.write_text("\n".join(lines) + "\n")


# SAIF
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
HEADER_KEYS = ("SAIFVERSION", "DIRECTION", "DIVIDER", "TIMESCALE", "DURATION")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape_pin(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def read_trace(path, scope, start):
    header = {}
    nets = {}
    stack = []
    in_net = False
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("//") or text == "(SAIFILE":
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1].strip())
            continue
        if text == "(NET":
            in_net = True
            continue
        if text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        match = ENTRY.match(text)
        if match and in_net:
            if stack == scope:
                values = [int(value) for value in match.groups()[1:]]
                if values[0] < start:
                    fail(f"{match.group(1)} in {path} spends less than the trace's start at 0")
                values[0] -= start
                nets[unescape(match.group(1))] = tuple(values)
            continue
        words = text.strip("()").split(None, 1)
        if not stack and words and words[0] in HEADER_KEYS:
            header[words[0]] = words[1].strip() if len(words) > 1 else ""
            continue
        if not stack and words and words[0] == "PROGRAM_NAME":
            continue
        fail(f"unparsed line in {path}: {text[:80]}")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            fail(f"{path} has no {key}")
    if not nets:
        fail(f"{path} holds no net under {'/'.join(scope)}")
    duration = int(header["DURATION"]) - start
    if duration <= 0:
        fail(f"{path} ends before the trace's start")
    header["DURATION"] = str(duration)
    for name, values in nets.items():
        if sum(values[:4]) != duration:
            fail(f"{name} in {path} does not cover the trace's {duration} time units")
    return header, nets


def header_scale(path):
    with open(path) as trace:
        for line in trace:
            match = re.match(r"\s*\(TIMESCALE\s+(\S+)\s*\)", line)
            if match:
                return match.group(1)
            if "(INSTANCE" in line:
                break
    fail(f"{path} has no TIMESCALE")


def entry_text(name, values):
    t0, t1, tz, tx, tb, tc = values
    return f"({name} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))"


# Every pin of every instance takes the activity of its net, and the ports take their own.
def write_pin_trace(path, header, nets, netlist):
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_sim.py")',
             "(DIVIDER / )", f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})",
             f" (INSTANCE {netlist.module}", "  (NET"]
    for port in netlist.ports:
        if port not in nets:
            missing.add(port)
            continue
        lines.append("   " + entry_text(escape_pin(port), nets[port]))
    lines.append("  )")
    pins = 0
    for instance, connections in netlist.pins.items():
        entries = []
        for pin, net in connections.items():
            if net not in nets:
                missing.add(net)
                continue
            entries.append("     " + entry_text(escape_pin(pin), nets[net]))
            pins += 1
        if entries:
            lines += [f"  (INSTANCE {instance}", "   (NET"] + entries + ["   )", "  )"]
    lines += [" )", ")"]
    if missing:
        example = ", ".join(sorted(missing)[:5])
        fail(f"{len(missing)} nets of the netlist are not in the trace, such as {example}")
    path.write_text("\n".join(lines) + "\n")
    return pins


# RUN
def run_logged(command, log_path, what):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "\n".join(log_path.read_text().splitlines()[-15:])
        fail(f"{what} failed with exit code {result.returncode}, see {log_path}\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", choices=sorted(BENCHES), required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", default="", help="further plusargs of the run")
    arguments = parser.parse_args()
    bench = BENCHES[arguments.bench]

    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator is not on the path")
    for source in MACRO_MODELS + bench["files"]:
        if not Path(source).is_file():
            fail(f"{source} is missing")

    # A build of the same netlist and sources is run again as it stands, since it takes most of the time.
    build = Path(arguments.build)
    stamp = build / "sources.sha"
    sources = [netlist_path, Path(__file__), Path(__file__).parent / "scan_shift.py", *map(Path, MACRO_MODELS),
               *map(Path, bench["files"])]
    digest = hashlib.sha256()
    for source in sources:
        digest.update(source.read_bytes())
    reuse = stamp.is_file() and stamp.read_text().strip() == digest.hexdigest() and (build / "obj" / "sim").is_file()
    if not reuse:
        if build.exists():
            shutil.rmtree(build)
        build.mkdir(parents=True)
    for output in ("raw.saif", "activity.saif", "run.log"):
        if (build / output).exists():
            (build / output).unlink()
    snapshot = build / "netlist.v"
    shutil.copyfile(netlist_path, snapshot)
    try:
        netlist = Netlist(snapshot)
    except NetlistError as error:
        fail(str(error))
    print(f"netlist {netlist_path}: {len(netlist.masters)} instances")

    # BUILD
    started = time.time()
    cell_folder = build / "cells"
    cells = write_cell_models(cell_folder)
    config = build / "trace.vlt"
    write_trace_config(config, cell_folder)
    command = [
        "verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
        "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--x-assign", "0", "--x-initial", "unique",
        "--top-module", bench["top"], "--Mdir", str(build / "obj"), "-o", "sim",
        str(config), *bench["files"], str(snapshot), *MACRO_MODELS, *map(str, cells),
    ]
    if reuse:
        print(f"the simulator's build in {build} is of the same sources and is run again")
    else:
        run_logged(command, build / "compile.log", "the simulator's build")
        stamp.write_text(digest.hexdigest() + "\n")
    compiled = time.time()
    print(f"FIGURE power_sim_build_s {compiled - started:.0f}")

    # SIMULATION
    raw_trace = build / "raw.saif"
    plusargs = [f"+trace={raw_trace}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    if arguments.bench == "workload":
        plusargs.insert(0, "+test=workload")
    plusargs += arguments.plusargs.split()
    log = build / "run.log"
    run_logged([str(build / "obj" / "sim"), "+verilator+quiet", *plusargs], log, "the simulation")
    simulated = time.time()
    output = log.read_text().splitlines()
    if not output or output[-1].strip() != bench["verdict"]:
        last = output[-1] if output else "nothing"
        fail(f"the {arguments.bench} run ended with '{last}', see {log}")
    for line in output:
        if line.startswith("FIGURE ") or line.startswith("idle ") or line.startswith("test "):
            print(line)
    print(f"FIGURE power_sim_run_s {simulated - compiled:.0f}")

    # PIN ACTIVITY
    if not raw_trace.is_file():
        fail(f"the run wrote no trace {raw_trace}")
    # The simulator counts the time before a late trace start as time at 0, which is taken off again here.
    start = 0
    for line in output:
        match = re.match(r"idle trace from (\d+) ps", line)
        if match:
            start = int(match.group(1))
    if arguments.bench == "idle" and start == 0:
        fail(f"the idle run did not say when its trace started, see {log}")
    if header_scale(raw_trace) != "1ps":
        fail(f"{raw_trace} is not in picoseconds")
    header, nets = read_trace(raw_trace, bench["scope"], start)
    pins = write_pin_trace(build / "activity.saif", header, nets, netlist)
    scale = header["TIMESCALE"]
    print(f"trace: {len(nets)} nets over {header['DURATION']} x {scale}, {pins} pins written to {build / 'activity.saif'}")
    print(f"FIGURE power_sim_total_s {time.time() - started:.0f}")
    print("PASS power_sim")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL power_sim: {failure}")
        sys.exit(1)
