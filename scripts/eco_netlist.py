#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn


def read_pins(path):
    ports = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        if line[0] not in ("input", "output") or len(line) < 3 or (line[0] == "input" and len(line) != 3):
            sys.exit(f"{path}: cannot read {' '.join(line)}")
        ports[line[1]] = (line[0], line[2:])
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Apply a patch of gates to a routed netlist as a netlist edit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    base = gn.read_verilog(arguments.netlist)
    patch = gn.read_verilog(arguments.patch)
    pins = read_pins(arguments.pins)
    patch_ports = set(patch.inputs + patch.outputs)
    if set(pins) != patch_ports:
        sys.exit(f"ports of {arguments.patch} and {arguments.pins} differ: {sorted(set(pins) ^ patch_ports)}")

    def base_pin(reference):
        # The pins file names instances as the layout's DEF holds them, with brackets escaped.
        instance, _, pin = reference.rpartition("/")
        instance = instance.replace("\\", "")
        if instance not in base.instances or pin not in base.instances[instance].pins:
            sys.exit(f"{reference}: no such pin in {arguments.netlist}")
        return base.instances[instance], pin

    # NETS OF THE PATCH
    nets = {}
    for port, (direction, references) in pins.items():
        if direction == "input":
            instance, pin = base_pin(references[0])
            nets[port] = instance.pins[pin][0]
        else:
            nets[port] = f"eco_{arguments.name}_{port}"
    for instance in patch.instances.values():
        for bits in instance.pins.values():
            for net in bits:
                if net not in nets:
                    nets[net] = f"eco_{arguments.name}_{net}"

    # REWIRED LOADS
    # Each listed load pin leaves its net for the patch's output, edited in place in its instance's statement.
    edits = []
    for port, (direction, references) in pins.items():
        if direction != "output":
            continue
        for reference in references:
            instance, pin = base_pin(reference)
            statement = text[instance.start:instance.end]
            connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
            found = connection.findall(statement)
            if len(found) != 1:
                sys.exit(f"{reference}: {len(found)} connections of pin {pin}")
            statement = connection.sub(f".{pin}({escaped(nets[port])})", statement)
            edits.append((instance.start, instance.end, statement))
            print(f"{reference}: {found[0].strip()} -> {nets[port]}")
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    # NEW WIRES AND GATES
    # The wires are declared ahead of the first instance, since a net used before its declaration is declared twice.
    wires = [f"  wire {escaped(net)};" for port, net in nets.items() if port not in pins or pins[port][0] == "output"]
    gates = []
    for instance in patch.instances.values():
        connections = ", ".join(f".{pin}({escaped(nets[bits[0]])})" for pin, bits in instance.pins.items())
        gates.append(f"  {instance.master} eco_{arguments.name}_{instance.name} ({connections});")
        print(f"gate eco_{arguments.name}_{instance.name} {instance.master}: {connections}")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(gates) + "\n" + text[end:]
    first = min(instance.start for instance in base.instances.values())
    first = text.rindex("\n", 0, first) + 1
    text = text[:first] + "\n".join(wires) + "\n" + text[first:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
