#!/usr/bin/env python3
import argparse
import csv

# Pins sit every 20 M5 tracks, which leaves room for the wire that turns in under each one.
PIN_PITCH_UM = 0.96
M5_PITCH_UM = 0.048

# North edge, west to east: scan and reset, then the input stream's controls, the clock, and the LLR bus.
NORTH = [
    ("scan_in", 8, "input"),
    ("scan_out", 8, "output"),
    ("scan_en", 1, "input"),
    ("rst_n", 1, "input"),
    ("in_valid", 1, "input"),
    ("in_ready", 1, "output"),
    ("in_last", 1, "input"),
    ("in_type", 2, "input"),
    ("in_chain", 3, "input"),
    ("clk", 1, "input"),
    ("in_data", 40, "input"),
]

# South edge, west to east: the output stream.
SOUTH = [
    ("out_valid", 1, "output"),
    ("out_ready", 1, "input"),
    ("out_last", 1, "output"),
    ("out_type", 1, "output"),
    ("out_chain", 3, "output"),
    ("out_data", 16, "output"),
]


def expand(group):
    bits = []
    for name, width, direction in group:
        if width == 1:
            bits.append((name, direction))
        else:
            bits.extend((f"{name}[{index}]", direction) for index in range(width))
    return bits


def offsets(count):
    # Offsets from the die's centre line, centred as a group and on whole M5 tracks
    steps = round(PIN_PITCH_UM / M5_PITCH_UM)
    first = -((count - 1) * steps) // 2
    return [(first + position * steps) * M5_PITCH_UM for position in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the twister macro.")
    parser.add_argument("output", help="table to write")
    arguments = parser.parse_args()

    with open(arguments.output, "w", newline="") as table:
        table.write("# Written by flow/make_pins.py, which is the place to change it.\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["port", "direction", "edge", "layer", "offset_um"])
        for edge, group in (("north", NORTH), ("south", SOUTH)):
            bits = expand(group)
            for (port, direction), offset in zip(bits, offsets(len(bits))):
                writer.writerow([port, direction, edge, "M5", f"{offset:.3f}"])


if __name__ == "__main__":
    main()
