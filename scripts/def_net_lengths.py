#!/usr/bin/env python3
import argparse
import re
import sys


def routed_lengths(path, names):
    # Wire length of each named net, from the points of its routed segments; a point's * repeats the one before.
    lengths = {}
    units = 1000.0
    with open(path) as text:
        inside = False
        statement = []
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text_of_net = " ".join(statement)
            statement = []
            name = text_of_net.split()[1]
            if name not in names:
                continue
            total = 0.0
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text_of_net)[1:]:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    if previous is not None:
                        total += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            lengths[name] = total / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Routed length of nets in a base DEF and a patched one.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()
    names = set(arguments.nets)
    base = routed_lengths(arguments.base, names)
    eco = routed_lengths(arguments.eco, names)
    missing = [name for name in arguments.nets if name not in eco and name not in base]
    if missing:
        sys.exit(f"no such net in either DEF: {', '.join(missing)}")
    print(f"{'net':40s} {'base um':>9s} {'eco um':>9s} {'added um':>9s}")
    for name in arguments.nets:
        before = base.get(name)
        after = eco.get(name)
        added = (after or 0.0) - (before or 0.0)
        print(f"{name:40s} {before if before is not None else float('nan'):9.2f} "
              f"{after if after is not None else float('nan'):9.2f} {added:9.2f}")


if __name__ == "__main__":
    main()
