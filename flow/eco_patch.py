#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"x(\d+|\d*p\d+)f?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]|[().,;]|\S")
CONSTANT_LOW = {"1'b0", "1'B0"}


class PatchError(Exception):
    pass


def function(cell):
    return DRIVE.sub("", KIT_SUFFIX.sub("", cell))


def kit_cells(lefs):
    cells = set()
    for lef in lefs:
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    cells.add(words[1])
    return cells


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


# PATCH NETLIST
# One module, single-bit ports and wires, and cell instances with named connections.
def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise PatchError(f"{path}: '{expected}' expected, '{token}' found")
        return token

    if take() != "module" or identifier(take()) != "eco_patch":
        raise PatchError(f"{path}: the module must be eco_patch")
    ports = {}
    wires = set()
    gates = []
    header = []
    if tokens[position] == "(":
        take("(")
        direction = None
        while tokens[position] != ")":
            token = take()
            if token in ("input", "output"):
                direction = token
                continue
            if token == ",":
                continue
            if token in ("wire", "logic") or token == "[":
                raise PatchError(f"{path}: ports are single wires, without types or ranges")
            name = identifier(token)
            header.append(name)
            if direction is not None:
                ports[name] = direction
        take(")")
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "wire"):
            names = []
            while tokens[position] != ";":
                word = take()
                if word == "[":
                    raise PatchError(f"{path}: buses are not allowed, give each bit a name")
                if word != ",":
                    names.append(identifier(word))
            take(";")
            for name in names:
                if token == "wire":
                    wires.add(name)
                else:
                    ports[name] = token
            continue
        cell = token
        label = identifier(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                take()
                continue
            take(".")
            pin = take()
            take("(")
            net = take()
            if net == ")":
                raise PatchError(f"{path}: {label}.{pin} is left open")
            take(")")
            pins[pin] = net if net in CONSTANT_LOW else identifier(net)
        take(")")
        take(";")
        gates.append((label, cell, pins))
    for name in header:
        if name not in ports:
            raise PatchError(f"{path}: port {name} has no direction")
    return ports, wires, gates


# BOUNDARY
def read_pins(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in ("input", "output") or len(words) < 3:
            raise PatchError(f"{path}:{number}: 'input PORT INST/PIN' or 'output PORT INST/PIN ...' expected")
        if words[0] == "input" and len(words) != 3:
            raise PatchError(f"{path}:{number}: an input port joins exactly one base net")
        if words[1] in ports:
            raise PatchError(f"{path}:{number}: port {words[1]} is listed twice")
        for pin in words[2:]:
            if "/" not in pin:
                raise PatchError(f"{path}:{number}: {pin} is not INST/PIN")
        ports[words[1]] = (words[0], words[2:])
    return ports


def plan(arguments):
    ports, wires, gates = read_netlist(f"{arguments.patch}/patch.v")
    boundary = read_pins(f"{arguments.patch}/patch.pins")
    cells = kit_cells(arguments.lef)
    for name, direction in ports.items():
        if name not in boundary:
            raise PatchError(f"port {name} of patch.v is not in patch.pins")
        if boundary[name][0] != direction:
            raise PatchError(f"port {name} is an {direction} in patch.v and an {boundary[name][0]} in patch.pins")
    for name in boundary:
        if name not in ports:
            raise PatchError(f"port {name} of patch.pins is not in patch.v")
    if not gates:
        raise PatchError("patch.v holds no gate")
    lines = []
    driven = {}
    labels = set()
    for label, cell, pins in gates:
        if cell not in cells:
            raise PatchError(f"{label}: {cell} is not a kit cell")
        if label in labels:
            raise PatchError(f"{label} is named twice")
        labels.add(label)
        lines.append(f"gate {label} {cell} {function(cell)}")
        for pin, net in pins.items():
            if net in CONSTANT_LOW:
                lines.append(f"pin {label} {pin} tie -")
            elif net in ports:
                lines.append(f"pin {label} {pin} port {net}")
            elif net in wires:
                lines.append(f"pin {label} {pin} wire {net}")
            else:
                raise PatchError(f"{label}.{pin}: {net} is neither a port nor a wire of the patch")
    for name, (direction, pins) in boundary.items():
        lines.append(f"port {name} {direction} {' '.join(pins)}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ECO plan {arguments.out}: {len(gates)} gates, {len(boundary)} ports, {len(wires)} inner wires")


# REROUTED NETS
# A net counts as rerouted when its routing in the DEF differs from the base's, whichever step moved it.
def net_routes(path):
    routes = {}
    inside = False
    name = None
    digest = None
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    routes[name] = digest.hexdigest()
                name = stripped.split()[1]
                digest = hashlib.sha1()
                stripped = stripped.split("+", 1)[1] if "+" in stripped else ""
            digest.update(stripped.encode())
        if name is not None:
            routes[name] = digest.hexdigest()
    return routes


def rerouted(arguments):
    base = net_routes(arguments.base)
    patched = net_routes(arguments.eco)
    changed = sorted(name for name in patched if base.get(name) != patched[name])
    removed = sorted(name for name in base if name not in patched)
    with open(arguments.out, "w") as out:
        for name in changed:
            out.write(f"{'new' if name not in base else 'changed'} {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")
    print(f"ECO nets rerouted: {len(changed)} of {len(patched)} ({sum(name not in base for name in changed)} new), "
          f"{len(removed)} removed; list in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Plan a metal-only patch and list the nets that it rerouted.")
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan")
    planner.add_argument("--patch", required=True, help="folder with patch.v and patch.pins")
    planner.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    planner.add_argument("--out", required=True)
    differ = commands.add_parser("rerouted")
    differ.add_argument("--base", required=True, help="the base layout's DEF")
    differ.add_argument("--eco", required=True, help="the patched layout's DEF")
    differ.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "plan":
            plan(arguments)
        else:
            rerouted(arguments)
    except (PatchError, OSError) as error:
        print(f"ECO error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
