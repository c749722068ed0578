#!/usr/bin/env python3
"""Draws the routed block from its DEF as a PNG: the SRAM macros, the standard cells coloured by what they are
(registers by unit, logic, clock tree, hold buffers, spare cells), the supply straps on M8 and M9, and the signal pins. Fillers and
taps are left out, so the empty part of each row shows as background. Sizes come from the LEF files."""
import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (24, 24, 28)
CORE = (40, 40, 46)
MACRO = (95, 100, 110)
MACRO_EDGE = (170, 175, 185)
COLOURS = {
    "lane group, even": (55, 95, 200),
    "lane group, odd": (100, 200, 235),
    "bank": (215, 140, 60),
    "check store": (80, 170, 105),
    "centre": (160, 110, 210),
    "logic": (120, 122, 132),
    "clock tree": (250, 250, 250),
    "hold buffer": (230, 70, 70),
    "spare cells": (255, 60, 220),
}
STRAPS = {"M8": (230, 200, 90), "M9": (230, 200, 90)}
STRAP_ALPHA = 0.28
PIN = (255, 235, 60)


def fail(reason):
    print(f"FAIL block_picture: {reason}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def kind_of(name, master):
    name = name.replace("\\", "")
    if master.startswith(("FILLER", "TAPCELL")):
        return None
    if name.startswith(("clkbuf", "clock_root", "clone", "clkgate")) or master.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("spare_"):
        return "spare cells"
    group = re.match(r"u_datapath\.group\[(\d)\]\.", name)
    if group:
        return "lane group, even" if int(group.group(1)) % 2 == 0 else "lane group, odd"
    if name.startswith("u_bank_"):
        return "bank"
    if name.startswith("u_datapath.u_check_store"):
        return "check store"
    if name.startswith("u_"):
        return "centre"
    return "logic"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units = None
    die = None
    core = None
    components = []
    straps = []
    pins = []
    section = None
    pin = None
    last_point = None
    with open(arguments.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "power": False}
                    pins.append(pin)
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    pin["power"] = True
                shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    pin["box"] = tuple(int(value) for value in shape.groups()[1:])
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "SPECIALNETS":
                wire = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if wire:
                    layer, width = wire.group(1), int(wire.group(2))
                    x1, y1 = int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                    straps.append((layer, width, x1, y1, x2, y2))
    if units is None or die is None:
        fail(f"{arguments.def_file} gives no units or die area")
    if not components or not straps or not pins:
        fail(f"{arguments.def_file}: {len(components)} components, {len(straps)} straps on M8 and M9, {len(pins)} pins")

    # Drawn at twice the size and then averaged down, so that rows of cells smaller than a pixel blend.
    supersample = 2
    scale = arguments.width * supersample / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    height -= height % supersample
    width = arguments.width * supersample
    image = numpy.zeros((height, width, 3), dtype=numpy.float32)
    image[:, :] = BACKGROUND

    def box(x1, y1, x2, y2):
        left = int((min(x1, x2) - die[0]) * scale)
        right = max(left + 1, int(round((max(x1, x2) - die[0]) * scale)))
        bottom = int((min(y1, y2) - die[1]) * scale)
        top = max(bottom + 1, int(round((max(y1, y2) - die[1]) * scale)))
        return slice(max(0, height - top), max(0, height - bottom)), slice(max(0, left), max(0, right))

    # Rows mark the core.
    counts = {kind: 0 for kind in COLOURS}
    macros = []
    unknown = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        x2, y2 = x + w * units, y + h * units
        if master.startswith("fakeram"):
            macros.append((x, y, x2, y2))
            continue
        if master.startswith(("FILLER", "TAPCELL")):
            rows, columns = box(x, y, x2, y2)
            image[rows, columns] = CORE
    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    # Spare cells come last and at least three pixels tall, so that their clusters show over the logic.
    spares = []
    for name, master, x, y, orientation in components:
        kind = kind_of(name, master)
        if kind is None or master.startswith("fakeram"):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        counts[kind] += 1
        if kind == "spare cells":
            spares.append((x, y, x + w * units, y + h * units))
            continue
        rows, columns = box(x, y, x + w * units, y + h * units)
        image[rows, columns] = COLOURS[kind]
    for x1, y1, x2, y2 in spares:
        rows, columns = box(x1, y1, x2, y2)
        rows = slice(max(0, rows.start - 1), rows.stop + 1)
        image[rows, columns] = COLOURS["spare cells"]
    for x1, y1, x2, y2 in macros:
        rows, columns = box(x1, y1, x2, y2)
        image[rows, columns] = MACRO_EDGE
        inset = 0.8 * units
        rows, columns = box(x1 + inset, y1 + inset, x2 - inset, y2 - inset)
        image[rows, columns] = MACRO

    # Straps are laid over the cells, half seen through.
    overlay = numpy.zeros((height, width), dtype=bool)
    colour = numpy.zeros((height, width, 3), dtype=numpy.float32)
    for layer, strap_width, x1, y1, x2, y2 in straps:
        half = strap_width / 2
        if x1 == x2:
            rows, columns = box(x1 - half, y1, x1 + half, y2)
        else:
            rows, columns = box(x1, y1 - half, x2, y1 + half)
        overlay[rows, columns] = True
        colour[rows, columns] = STRAPS[layer]
    image[overlay] = image[overlay] * (1 - STRAP_ALPHA) + colour[overlay] * STRAP_ALPHA

    # Signal pins, drawn larger than they are so that their clusters show.
    signal_pins = [pin for pin in pins if not pin["power"] and "at" in pin]
    for pin in signal_pins:
        x, y = pin["at"]
        rows, columns = box(x - 0.6 * units, y - 2.5 * units, x + 0.6 * units, y + 2.5 * units)
        image[rows, columns] = PIN

    small = image.reshape(height // supersample, supersample, width // supersample, supersample, 3).mean(axis=(1, 3))
    write_png(arguments.png, numpy.clip(small + 0.5, 0, 255).astype(numpy.uint8))
    print(f"PICTURE {arguments.png}: {len(macros)} macros, {sum(counts.values())} cells "
          f"({', '.join(f'{count} {kind}' for kind, count in counts.items())}), {len(straps)} strap segments on M8 and M9, "
          f"{len(signal_pins)} signal pins")


if __name__ == "__main__":
    main()
