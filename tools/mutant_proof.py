#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck_job import without_ports


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant's copy of the RTL equal to the RTL, from reset, "
                                                 "with the equivalence checker.")
    parser.add_argument("--name", required=True, help="mutant, a patch of that name in tests/mutants")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--box", action="append", default=[], help="module left out of both designs")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--threads", default="1")
    parser.add_argument("--budget", default="900", help="wall-clock budget in seconds")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="read the kit's clock gates as enables, for a mutant that changes when a gate opens")
    parser.add_argument("--expect", choices=["equal", "different"], default="equal",
                        help="different: the copy is one that the bench catches, and the checker must find it")
    arguments = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs one below.
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    design = json.load(open("design.json"))
    rtl = [os.path.realpath(path) for path in design["files"]]
    copy = subprocess.run(["python3", "scripts/mutant_copy.py", f"tests/mutants/{arguments.name}.patch",
                           os.path.join(folder, "copy")], check=True, capture_output=True, text=True)
    mutant_rtl = copy.stdout.split()
    boxes = []
    for module in arguments.box:
        boxes += ["--blackbox", module]

    # GOLDEN
    reference = ["gatesyn", "ref", "--top", "twister", "--remove-port", "scan_out", "--boxes-by-parameters",
                 "--threads", arguments.threads, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(folder, "findings.txt"), *boxes]
    for lib in arguments.lib:
        reference += ["--lib", os.path.realpath(lib)]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        subprocess.run(reference + rtl, check=True, stdout=log, stderr=subprocess.STDOUT)

    # CANDIDATE
    synthesis = os.path.join(folder, "synth")
    os.makedirs(synthesis)
    environment = dict(os.environ, MUTANT_OUT=synthesis, MUTANT_TOP="twister", MUTANT_RTL=" ".join(mutant_rtl),
                       MUTANT_BOXES=" ".join(arguments.box), THREADS=arguments.threads)
    with open(os.path.join(folder, "synth.log"), "w") as log:
        subprocess.run(["gatesyn", "tools/mutant_synth.tcl"], check=True, env=environment, stdout=log,
                       stderr=subprocess.STDOUT)
    without_ports(os.path.join(synthesis, "net.v"), os.path.join(inputs, "net.v"), ["scan_out"])
    shutil.copytree(os.path.join(synthesis, "stages"), os.path.join(inputs, "stages"))

    # JOB
    # Registers are free, since the mutated register holds other values than the RTL's. Both designs are compared
    # from the end of a reset of the given length, and the reset stays a free input after it. Undriven and free
    # values of the RTL let any value pass, as in the project's equivalence check.
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in arguments.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'twister'",
        "verilog_design2_top: 'twister'",
        f"liberty_files: [{libraries}]",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        "mode: reset",
        "reset: {rst_n: 0}",
        f"reset_cycles: {arguments.reset_cycles}",
        "golden_x: dont_care",
        "coarse_cells: true",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
        *(["clock_gates: as_enables"] if arguments.gates_as_enables else []),
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")

    # Only exit 0 is a proof, and only exit 1 a difference; no answer fails either way.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    open(os.path.join(folder, "run.log"), "w").write(result.stdout + result.stderr)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line or "diagnosis" in line]
    print("\n".join(verdicts))
    wanted = 0 if arguments.expect == "equal" else 1
    passed = result.returncode == wanted
    outcome = {0: "equal", 1: "different"}.get(result.returncode, "undecided")
    print(f"MUTANT {arguments.name}: {outcome} (exit {result.returncode}), expected {arguments.expect}: "
          f"{'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
