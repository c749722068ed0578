#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def without_ports(source, target, ports):
    # The scan outputs are tied low in the RTL, so they leave the netlist's port list too; their nets stay as wires.
    text = open(source).read()
    module = re.search(r"module\s+twister\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"{source}: no module twister")
    kept = [port for port in re.split(r"\s*,\s*", module.group(1).strip()) if port.strip("\\ ") not in ports]
    text = text[: module.start(1)] + ", ".join(kept) + text[module.end(1) :]
    for port in ports:
        declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Write and run the equivalence job of a netlist against the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of synthesis")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="6")
    parser.add_argument("--budget", default="1800", help="wall-clock budget in seconds")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs one below.
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
    without_ports(arguments.netlist, os.path.join(inputs, "net.v"), ["scan_out"])

    reference = [
        "gatesyn", "ref", "--top", "twister", "--remove-port", "scan_out",
        "--threads", arguments.threads,
        "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(folder, "findings.txt"),
    ]
    for lib in arguments.lib:
        reference += ["--lib", os.path.realpath(lib)]
    reference += [os.path.realpath(path) for path in arguments.rtl]
    subprocess.run(reference, check=True)

    # Undriven and free values of the RTL, which the findings name, let any value pass; that needs free registers.
    # Without them the registers pair one to one, which is the stricter claim.
    findings = open(os.path.join(folder, "findings.txt")).read().split()
    free_values = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))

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
        *(["mode: replace", "golden_x: dont_care"] if free_values else ["golden_x: free"]),
        "coarse_cells: true",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")

    # Only exit 0 is a pass; no answer counts as a failure.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"EQUIVALENCE {'PASS' if result.returncode == 0 else 'FAIL'} (exit {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
