#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNER_LIBS = {"ss": "SLOW_LIBS", "tt": "TYPICAL_LIBS", "ff": "FAST_LIBS"}
QUANTITY_NAMES = {
    "setup_rise": "setup slack, rising data",
    "setup_fall": "setup slack, falling data",
    "hold_rise": "hold slack, rising data",
    "hold_fall": "hold slack, falling data",
    "max_rise": "clock to output, latest rise",
    "max_fall": "clock to output, latest fall",
    "min_rise": "clock to output, earliest rise",
    "min_fall": "clock to output, earliest fall",
    "insertion_min_rise": "insertion, earliest rise",
    "insertion_max_rise": "insertion, latest rise",
    "insertion_min_fall": "insertion, earliest fall",
    "insertion_max_fall": "insertion, latest fall",
    "constant": "held by case analysis",
}

# Arc types with a worst difference each
ARC_TYPES = {
    "setup": ("setup_rise", "setup_fall"),
    "hold": ("hold_rise", "hold_fall"),
    "output_max": ("max_rise", "max_fall"),
    "output_min": ("min_rise", "min_fall"),
    "insertion": ("insertion_min_rise", "insertion_max_rise", "insertion_min_fall", "insertion_max_fall"),
}


def fail(reason):
    print(f"FAIL model_check: {reason}")
    sys.exit(1)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def corner_option(values, name):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNER_LIBS or not path:
            fail(f"--{name} {value} is not CORNER=PATH with a corner of {', '.join(CORNER_LIBS)}")
        found[corner] = path
    return found


# CONSTRAINTS
# The model has no registers to take a mean clock arrival from, so both sessions count the port delays from the
# clock pin. Everything else in the functional constraints stays as it is, the driving cells included.
def write_check_constraints(source, target):
    text, count = re.subn(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", need_file(source).read_text())
    target.write_text(text)
    print(f"constraints {source}, {count} port reference(s) counted from the clock pin")


# WRAPPER
# The model session times one instance of the model under a top with the block's own port names, so the same
# constraints find the same ports.
def write_wrapper(netlist, target):
    text = need_file(netlist).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{netlist} has no module header")
    name = header.group(1)
    ports = re.findall(r"\w+", header.group(2))
    body = text[header.end():]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        declarations.setdefault(match.group(3), f" {match.group(1)} {match.group(2) or ''} {match.group(3)};")
    missing = [port for port in ports if port not in declarations]
    if missing:
        fail(f"{netlist} declares no direction for {', '.join(missing)}")
    lines = [f"module {name}_top ({', '.join(ports)});"]
    lines += [declarations[port] for port in ports]
    lines.append(f" {name} u_{name} ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return name


# LIBERTY TABLES
def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("a Liberty group does not close")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(indices, values, at):
    if len(indices) == 1:
        return values[0]
    for index in range(1, len(indices)):
        if at <= indices[index] or index == len(indices) - 1:
            low, high = indices[index - 1], indices[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


# The clock pin's insertion arcs, as a table over the transition at the pin for each edge.
def clock_tree_tables(model, clock):
    text = need_file(model).read_text()
    templates = {"scalar": [0.0]}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)", text):
        group = liberty_group(text, match.start())
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', group)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(clock), text)
    if not pin:
        fail(f"{model} has no pin {clock}")
    pin_group = liberty_group(text, pin.start())
    tables = {}
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin_group):
        timing = liberty_group(pin_group, match.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        side = kind.group(1)[:3]
        for edge in ("rise", "fall"):
            table = re.search(r"cell_%s\s*\((\w+)\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % edge, timing)
            if not table or table.group(1) not in templates:
                fail(f"{model} gives {clock} no {side} insertion table for {edge}")
            tables[f"{side}_{edge}"] = (templates[table.group(1)], numbers(table.group(2)))
    if len(tables) != 4:
        fail(f"{model} gives {clock} {len(tables)} of 4 insertion tables")
    return tables


# SESSIONS
def run_session(tool, session, corner, settings, build):
    output = build / f"{corner}_{session}.csv"
    log = build / f"{corner}_{session}.log"
    environment = dict(os.environ, PORT_TIMING_SESSION=session, PORT_TIMING_OUT=str(output), **settings)
    with open(log, "w") as stream:
        result = subprocess.run([*tool, "scripts/port_timing.tcl"], env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.is_file():
        last = [line for line in log.read_text().splitlines() if line.startswith("FAIL")]
        fail(f"the {corner} {session} session stopped ({last[-1] if last else 'no verdict'}), see {log}")
    figures = {}
    with open(output) as table:
        for row in csv.DictReader(table):
            figures[(row["port"], row["quantity"])] = None if row["value"] == "none" else float(row["value"])
    return figures


# The insertion of the flat block is its own clock latency. The model's is the latency to its clock pin plus the
# pin's insertion arc at the transition there.
def insertions(figures, tables=None):
    found = {}
    clocks = sorted({port for port, quantity in figures if quantity == "slew_rise"})
    for clock in clocks:
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                latency = figures.get((clock, f"latency_{side}_{edge}"))
                if latency is None:
                    fail(f"no {side} latency for {clock} on the {edge}")
                if tables is not None:
                    slew = figures.get((clock, f"slew_{edge}"))
                    if slew is None:
                        fail(f"no transition at {clock} on the {edge}")
                    indices, values = tables[clock][f"{side}_{edge}"]
                    latency += interpolate(indices, values, slew)
                found[(clock, f"insertion_{side}_{edge}")] = latency
    return clocks, found


def port_figures(figures):
    return {key: value for key, value in figures.items() if not key[1].startswith(("slew_", "latency_"))}


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/twister/views", help="folder of the netlist, SPEF and models")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--model", action="append", default=[], help="CORNER=PATH, a model to judge in place of the corner's own")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, parasitics to time the flat block with")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--build", default="build/checks/model")
    parser.add_argument("--tool", default="sta -no_splash -exit -threads 4")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    models = corner_option(arguments.model, "model")
    spefs = corner_option(arguments.spef, "spef")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    tool = shlex.split(arguments.tool)
    netlist = need_file(views / "twister.v")
    macro_libs = os.environ.get("MACRO_LIBS", "").split()
    if not macro_libs:
        fail("MACRO_LIBS is not set")

    constraints = build / "check_func.sdc"
    write_check_constraints(arguments.sdc, constraints)
    wrapper = build / "wrapper.v"
    top = write_wrapper(netlist, wrapper)

    rows = []
    worst = {}
    for corner in arguments.corners:
        if corner not in CORNER_LIBS:
            fail(f"unknown corner {corner}")
        libs = os.environ.get(CORNER_LIBS[corner], "").split()
        if not libs:
            fail(f"{CORNER_LIBS[corner]} is not set")
        model = need_file(models.get(corner, views / f"twister_{corner}.lib"))
        spef = need_file(spefs.get(corner, views / "twister.spef"))
        common = {"PORT_TIMING_LIBS": " ".join(libs + macro_libs), "PORT_TIMING_SDC": str(constraints)}
        print(f"{corner}: flat {netlist} with {spef}, model {model}")
        flat = run_session(tool, "flat", corner, dict(common, PORT_TIMING_NETLIST=str(netlist), PORT_TIMING_TOP=top, PORT_TIMING_SPEF=str(spef)), build)
        abstract = run_session(tool, "model", corner, dict(common, PORT_TIMING_NETLIST=str(wrapper), PORT_TIMING_TOP=f"{top}_top", PORT_TIMING_MODEL=str(model)), build)

        clocks, flat_insertions = insertions(flat)
        model_clocks, model_insertions = insertions(abstract, {clock: clock_tree_tables(model, clock) for clock in clocks})
        if clocks != model_clocks or not clocks:
            fail(f"{corner}: the flat block has clocks {clocks} and the model {model_clocks}")
        flat_ports = {**port_figures(flat), **flat_insertions}
        model_ports = {**port_figures(abstract), **model_insertions}
        if set(flat_ports) != set(model_ports):
            fail(f"{corner}: the sessions measured different ports or quantities, such as {sorted(set(flat_ports) ^ set(model_ports))[:4]}")

        # Every port that is not held by case analysis must be timed in the flat block.
        untimed = sorted({port for (port, quantity), value in flat_ports.items() if value is None and quantity != "constant"})
        if untimed:
            fail(f"{corner}: the flat block leaves {len(untimed)} ports untimed, such as {', '.join(untimed[:4])}")

        for arc in ARC_TYPES:
            worst[(corner, arc)] = (0.0, 0.0, "none")
        counted = {arc: 0 for arc in ARC_TYPES}
        for (port, quantity) in sorted(flat_ports):
            flat_value = flat_ports[(port, quantity)]
            model_value = model_ports[(port, quantity)]
            arc = next((name for name, quantities in ARC_TYPES.items() if quantity in quantities), None)
            if flat_value is None and model_value is None:
                rows.append([port, corner, quantity, "none", "none", "0.0"])
                continue
            if flat_value is None or model_value is None:
                rows.append([port, corner, quantity, flat_value, model_value, "missing"])
                worst[(corner, arc)] = (float("inf"), float("inf"), f"{port} {quantity}")
                continue
            difference = model_value - flat_value
            rows.append([port, corner, quantity, f"{flat_value:.1f}", f"{model_value:.1f}", f"{difference:+.1f}"])
            counted[arc] += 1
            if abs(difference) >= worst[(corner, arc)][0]:
                worst[(corner, arc)] = (abs(difference), difference, f"{port} {quantity}")

        # Every arc type must have been compared somewhere.
        empty = [arc for arc, count in counted.items() if count == 0]
        if empty:
            fail(f"{corner}: no figure compared for {', '.join(empty)}")

    # TABLE
    table = build / "model_check.csv"
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "corner", "quantity", "flat_ps", "model_ps", "difference_ps"])
        writer.writerows(rows)
    print(f"table {table}, {len(rows)} rows")

    # VERDICT
    misses = [row for row in rows if row[5] == "missing" or abs(float(row[5])) > arguments.limit]
    for corner in arguments.corners:
        for arc in ARC_TYPES:
            size, difference, where = worst[(corner, arc)]
            print(f"FIGURE model_{arc}_{corner}_ps {size:.1f}")
            print(f"{corner} {arc}: worst difference {difference:+.1f} ps at {where}")
        print(f"FIGURE model_difference_{corner}_ps {max(worst[(corner, arc)][0] for arc in ARC_TYPES):.1f}")
    if misses:
        misses.sort(key=lambda row: float("inf") if row[5] == "missing" else abs(float(row[5])), reverse=True)
        print(f"{'port':<16} {'corner':<6} {'quantity':<32} {'flat':>9} {'model':>9} {'difference':>10}")
        for port, corner, quantity, flat_value, model_value, difference in misses[:40]:
            print(f"{port:<16} {corner:<6} {QUANTITY_NAMES[quantity]:<32} {flat_value!s:>9} {model_value!s:>9} {difference:>10}")
        fail(f"{len(misses)} port figures differ by more than {arguments.limit:.1f} ps")
    print(f"PASS model_check: every port within {arguments.limit:.1f} ps at {', '.join(arguments.corners)}")


# A crash is a failure with a verdict line of its own.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped: {type(error).__name__}: {error}")
