#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import Netlist, NetlistError  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "power.tcl"
LEAST_ANNOTATED = 0.95


class PowerFailure(Exception):
    pass


def fail(reason):
    raise PowerFailure(reason)


# SRAM MODELS
# OpenSTA takes an output with a clock-edge arc for a register output and works out its activity itself, and for
# an SRAM it finds none, so the simulated read data would count for nothing. The power run reads copies of the
# SRAM models with the read-data timing groups taken out; their power groups stay as they are.
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in an SRAM model")


def write_macro_model(source, target):
    text = source.read_text()
    edited = []
    position = 0
    removed = 0
    for match in re.finditer(r"\b(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        kept = []
        cursor = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            if timing.start() < cursor:
                continue
            timing_end = group_end(body, timing.start())
            kept.append(body[cursor:timing.start()])
            cursor = timing_end
            removed += 1
        kept.append(body[cursor:])
        edited.append(text[position:match.start()])
        edited.append("".join(kept))
        position = end
    edited.append(text[position:])
    if removed == 0:
        fail(f"{source} has no output timing group to take out")
    target.write_text(f"/* Copy of {source.name} for the power run, without its output timing groups. */\n"
                      + "".join(edited))
    return removed


# REPORT
def report_total(path):
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            try:
                return [float(value) for value in words[1:5]]
            except ValueError:
                break
    fail(f"{path} has no total line")


# OpenSTA cuts a pin's activity to what the slew of its net allows, which on an unbuffered clock net of a placed
# block took out five sixths of the simulated clock edges. Every pin must keep the density of its simulation.
def check_activity(saif_path, used_path):
    duration = None
    simulated = {}
    instance = None
    for line in saif_path.read_text().splitlines():
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.strip("()").split()[1])
        elif text.startswith("(INSTANCE "):
            instance = text.split(None, 1)[1]
        elif instance and text.startswith("(") and "(TC " in text:
            pin = text[1:].split(" ", 1)[0].replace("\\[", "[").replace("\\]", "]")
            simulated[f"{instance}/{pin}"] = int(text.rsplit("(TC ", 1)[1].rstrip(")"))
    if not duration or not simulated:
        fail(f"{saif_path} has no duration or no pin")
    changed = []
    compared = 0
    for line in used_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"unparsed line in {used_path}: {line[:80]}")
        pin, density = fields[0], float(fields[1])
        if pin not in simulated:
            continue
        compared += 1
        expected = simulated[pin] / (duration * 1e-12)
        if abs(density - expected) > 1e-3 * expected + 1.0:
            changed.append((pin, expected, density))
    if compared == 0:
        fail(f"no pin of {used_path} is in {saif_path}")
    if changed:
        pin, expected, density = changed[0]
        fail(f"OpenSTA took another activity than the simulation's at {len(changed)} pins, such as {pin} "
             f"({density:.4g} against {expected:.4g} transitions per second)")
    return compared


def annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{path} has no count of unannotated pins")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return annotated, counts["unannotated"]


# A driver without parasitics is allowed only where its net has no load, as on an unused sum output or SRAM bit. A
# net of loads without them means that the parasitics belong to another layout.
def check_parasitics(path, netlist):
    section = None
    faults = []
    for line in path.read_text().splitlines():
        match = re.match(r"^Found (\d+) (partially )?unannotated drivers", line)
        if match:
            section = "partial" if match.group(2) else "none"
            continue
        driver = line.strip()
        if not driver or line.startswith("   ") or section is None:
            continue
        if section == "partial":
            faults.append(f"{driver} has part of its loads without parasitics")
            continue
        if "/" in driver:
            instance, pin = driver.rsplit("/", 1)
            if instance not in netlist.pins:
                faults.append(f"{instance} is not in the netlist")
                continue
            net = netlist.pins[instance].get(pin)
            if net is None:
                continue
        else:
            net = driver
        if netlist.loads.get(net):
            faults.append(f"{driver} drives {len(netlist.loads[net])} loads without parasitics")
    if section is None:
        fail(f"{path} has no count of unannotated drivers")
    if faults:
        fail(f"{len(faults)} drivers lack parasitics, such as {faults[0]}; see {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--def", dest="layout", default="")
    parser.add_argument("--libs", required=True, help="cell libraries at TT")
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--lefs", default="", help="technology, cell and macro LEF, for a DEF")
    parser.add_argument("--rc", default="", help="layer resistance and capacitance, for a DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock-slew", type=float, default=26.0,
                        help="slew of an ideal clock in ps, used where no parasitics are given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("power.rpt", "instances.tsv", "clock_pins.tsv", "annotation.txt", "parasitics.txt",
                 "activity_used.tsv"):
        if (out / name).exists():
            (out / name).unlink()
    started = time.time()

    macro_libs = []
    (out / "liberty").mkdir(exist_ok=True)
    for lib in arguments.macro_libs.split():
        source = Path(lib)
        if not source.is_file():
            fail(f"{source} is missing")
        target = out / "liberty" / source.name
        write_macro_model(source, target)
        macro_libs.append(str(target))

    tool = "openroad" if arguments.layout else "sta"
    if shutil.which(tool) is None:
        fail(f"{tool} is not on the path")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(arguments.libs.split() + macro_libs),
        "POWER_NETLIST": arguments.netlist,
        "POWER_SPEF": arguments.spef,
        "POWER_DEF": arguments.layout,
        "POWER_LEFS": arguments.lefs,
        "POWER_RC": arguments.rc,
        "POWER_SDC": arguments.sdc,
        "POWER_SAIF": arguments.saif,
        "POWER_CLOCK_SLEW": str(arguments.clock_slew),
        "POWER_OUT": str(out),
    })
    log_path = out / "power.log"
    with open(log_path, "w") as log:
        result = subprocess.run([tool, "-no_splash", "-exit", "-threads", str(arguments.threads), str(SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    lines = log_path.read_text().splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "PASS power":
        failure = [line for line in lines if line.startswith("FAIL") or "Error" in line]
        fail(f"the power script stopped ({failure[-1] if failure else 'no verdict'}), see {log_path}")
    for line in lines:
        if line.startswith("parasitics:"):
            print(line.split(", after")[0])

    if arguments.spef:
        try:
            check_parasitics(out / "parasitics.txt", Netlist(Path(arguments.netlist)))
        except NetlistError as error:
            fail(str(error))

    compared = check_activity(Path(arguments.saif), out / "activity_used.tsv")
    print(f"the report took the simulated activity at all {compared} pins compared")

    annotated, unannotated = annotation(out / "annotation.txt")
    share = annotated / (annotated + unannotated)
    print(f"FIGURE power_annotated_pct {100 * share:.2f}")
    if share < LEAST_ANNOTATED:
        fail(f"only {100 * share:.1f}% of the pins have simulated activity, see {out / 'unannotated.txt'}")
    internal, switching, leakage, total = report_total(out / "power.rpt")
    print(f"FIGURE power_liberty_mw {1000 * total:.3f}")
    print(f"internal {1000 * internal:.3f} mW, switching {1000 * switching:.3f} mW, leakage {1000 * leakage:.3f} mW")
    print(f"FIGURE power_report_s {time.time() - started:.0f}")
    print("PASS power_report")


if __name__ == "__main__":
    try:
        main()
    except PowerFailure as failure:
        print(f"FAIL power_report: {failure}")
        sys.exit(1)
