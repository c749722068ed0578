#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from scan_shift import CheckFailure, write_cell_models

# FILES
BENCH = "tb/twister_xcheck_tb.sv"
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv"]
CLOCK_GATE_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
PORTS = ["in_ready", "out_valid", "out_last", "out_type", "out_chain", "scan_out", "out_data"]


def fail(reason):
    raise CheckFailure(reason)


def source_files(arguments, build):
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            fail(f"netlist {netlist} is missing")
        snapshot = build / "netlist.v"
        shutil.copyfile(netlist, snapshot)
        return [str(snapshot), *map(str, write_cell_models(build / "cells"))]

    # The RTL's clock gate is the kit's cell, so its model comes along.
    design = json.loads(Path("design.json").read_text())
    cell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CLOCK_GATE_MODEL
    if not cell.is_file():
        fail(f"cell model {cell} is missing")
    return [*design["files"], str(cell)]


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command, to which the file list is appended")
    parser.add_argument("--netlist", help="a netlist to check instead of the RTL")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--case", default="tests/cases/single/input.hex")
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--bench", default=BENCH)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    for path in [arguments.bench, arguments.case, *MACRO_MODELS]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    command = shlex.split(arguments.simulate)
    if not command or shutil.which(command[0]) is None:
        fail(f"the simulator {command[0] if command else '(none)'} is not on the path")

    files = [*source_files(arguments, build), *MACRO_MODELS, arguments.bench]
    file_list = build / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    plusargs = [f"+case={arguments.case}", f"+cycles={arguments.cycles}"]
    run = subprocess.run([*command, str(file_list), *plusargs], capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)

    # BENCH LINES
    unknown = {}
    first = {}
    summary = None
    for line in run.stdout.splitlines():
        match = re.match(r"XCHECK port (\w+) unknown (\d+) first (-?\d+)", line)
        if match:
            unknown[match.group(1)] = int(match.group(2))
            first[match.group(1)] = int(match.group(3))
        match = re.match(r"XCHECK checked_cycles (\d+) unknown_control (\d+) unknown_data (\d+) beats_in (\d+) beats_out (\d+)", line)
        if match:
            summary = dict(zip(["checked", "control", "data", "beats_in", "beats_out"], map(int, match.groups())))
        if line.startswith("XCHECK handshake open"):
            print(line)
    if summary is None or sorted(unknown) != sorted(PORTS):
        fail(f"the bench did not finish (exit {run.returncode}), see {build / 'run.log'}")

    print(f"checked {summary['checked']} cycles, {summary['beats_in']} beats in, {summary['beats_out']} beats out")
    for port in PORTS:
        state = f"unknown in {unknown[port]} cycles from cycle {first[port]}" if unknown[port] else "known"
        print(f"{port} {state}")
        print(f"FIGURE xcheck_unknown_{port} {unknown[port]}")
    print(f"FIGURE xcheck_unknown_control_cycles {summary['control']}")
    if summary["beats_out"] == 0:
        fail("no output beat came out after reset")
    faults = []
    if summary["control"]:
        ports = ", ".join(port for port in PORTS[:-1] if unknown[port]) or "a handshake open in reset"
        faults.append(f"{summary['control']} cycles with an unknown control output ({ports})")
    if summary["data"]:
        faults.append(f"{summary['data']} output beats with unknown data")
    if run.returncode != 0 and not faults:
        faults.append(f"the simulator exited with {run.returncode}")
    if faults:
        fail("; ".join(faults))
    print("PASS reset_xcheck")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL reset_xcheck: {failure}")
        sys.exit(1)
