#!/usr/bin/env python3
"""Times the routed block with the hand-off views' constraints and with the project's, mode by mode and corner by
corner, and compares every port's slack. The views' constraints name one reference clock pin for all corners, where
the project's take the pin nearest the mean arrival at the corner being timed. Both pins lie within a fraction of a
ps of the mean, midway between early and late, but their early and late arrivals may each differ by about 1 ps, so
the limit is 2 ps."""
import argparse
import csv
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_LIBS = {"ss": "SLOW_LIBS", "tt": "TYPICAL_LIBS", "ff": "FAST_LIBS"}
SLACKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def fail(reason):
    print(f"FAIL views_sdc_check: {reason}")
    sys.exit(1)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def run_session(tool, name, settings, build):
    output = build / f"{name}.csv"
    log = build / f"{name}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, PORT_TIMING_SESSION="flat", PORT_TIMING_OUTPUT_SLACK="1", PORT_TIMING_OUT=str(output), **settings)
    with open(log, "w") as stream:
        result = subprocess.run([*tool, "scripts/port_timing.tcl"], env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.is_file():
        last = [line for line in log.read_text().splitlines() if line.startswith("FAIL")]
        return name, None, f"the {name} session stopped ({last[-1] if last else 'no verdict'}), see {log}"
    figures = {}
    with open(output) as table:
        for row in csv.DictReader(table):
            if row["quantity"] in SLACKS or row["quantity"] == "constant":
                figures[(row["port"], row["quantity"])] = None if row["value"] == "none" else float(row["value"])
    return name, figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/twister/views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--view-sdc", action="append", default=[], help="MODE=PATH, constraints to judge in place of the views' own")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--build", default="build/checks/views_sdc")
    parser.add_argument("--tool", default="sta -no_splash -exit -threads 2")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    tool = shlex.split(arguments.tool)
    netlist = need_file(views / "twister.v")
    spef = need_file(views / "twister.spef")
    macro_libs = os.environ.get("MACRO_LIBS", "").split()
    if not macro_libs:
        fail("MACRO_LIBS is not set")
    replaced = {}
    for value in arguments.view_sdc:
        mode, _, path = value.partition("=")
        if mode not in arguments.modes or not path:
            fail(f"--view-sdc {value} is not MODE=PATH with a mode of {', '.join(arguments.modes)}")
        replaced[mode] = path

    sessions = {}
    for mode in arguments.modes:
        project = need_file(f"constraints/{mode}.sdc")
        view = need_file(replaced.get(mode, views / f"twister_{mode}.sdc"))
        if "/opt/signoff" in view.read_text():
            fail(f"{view} still sources the sign-off command's helper")
        for corner in arguments.corners:
            if corner not in CORNER_LIBS:
                fail(f"unknown corner {corner}")
            libs = os.environ.get(CORNER_LIBS[corner], "").split()
            if not libs:
                fail(f"{CORNER_LIBS[corner]} is not set")
            common = {"PORT_TIMING_LIBS": " ".join(libs + macro_libs), "PORT_TIMING_NETLIST": str(netlist),
                      "PORT_TIMING_TOP": "twister", "PORT_TIMING_SPEF": str(spef)}
            sessions[f"{mode}_{corner}_project"] = dict(common, PORT_TIMING_SDC=str(project))
            sessions[f"{mode}_{corner}_view"] = dict(common, PORT_TIMING_SDC=str(view))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: run_session(tool, item[0], item[1], build), sessions.items()))
    errors = [error for _, _, error in results if error]
    if errors:
        fail("; ".join(errors))
    figures = {name: found for name, found, _ in results}

    rows = []
    worst_overall = 0.0
    for mode in arguments.modes:
        for corner in arguments.corners:
            project = figures[f"{mode}_{corner}_project"]
            view = figures[f"{mode}_{corner}_view"]
            if set(project) != set(view):
                fail(f"{mode} {corner}: the sessions measured different ports, such as {sorted(set(project) ^ set(view))[:4]}")
            timed = [key for key in project if key[1] in SLACKS]
            untimed = sorted({port for port, quantity in timed if project[(port, quantity)] is None and view[(port, quantity)] is None})
            if not timed:
                fail(f"{mode} {corner}: no port slack was measured")
            worst = (0.0, "none")
            for key in sorted(timed):
                a, b = project[key], view[key]
                if a is None and b is None:
                    continue
                if a is None or b is None:
                    rows.append([mode, corner, *key, a, b, "missing"])
                    worst = (float("inf"), f"{key[0]} {key[1]}")
                    continue
                difference = b - a
                rows.append([mode, corner, *key, f"{a:.2f}", f"{b:.2f}", f"{difference:+.2f}"])
                if abs(difference) > worst[0]:
                    worst = (abs(difference), f"{key[0]} {key[1]}")
            worst_overall = max(worst_overall, worst[0])
            print(f"{mode} {corner}: {len(timed)} port slacks, {len(untimed)} untimed in both, worst difference {worst[0]:.2f} ps at {worst[1]}")
            print(f"FIGURE views_sdc_{mode}_{corner}_ps {worst[0]:.2f}")

    table = build / "views_sdc_check.csv"
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "port", "quantity", "project_ps", "view_ps", "difference_ps"])
        writer.writerows(rows)
    misses = [row for row in rows if row[6] == "missing" or abs(float(row[6])) > arguments.limit]
    if misses:
        for row in misses[:20]:
            print("  " + " ".join(str(value) for value in row))
        fail(f"{len(misses)} port slacks differ by more than {arguments.limit:.1f} ps or are timed by one side only")
    print(f"PASS views_sdc_check: every port slack within {arguments.limit:.1f} ps in {', '.join(arguments.modes)} at {', '.join(arguments.corners)}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"stopped: {type(error).__name__}: {error}")
