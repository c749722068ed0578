#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn

# SPARE FUNCTIONS
# The spare kit of each cluster, by function, with the master that the patch names and its input pins in order.
SPARES = {
    "INV": ("INVx2_ASAP7_75t_R", ["A"]),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AND2": ("AND2x2_ASAP7_75t_R", ["A", "B"]),
    "OR2": ("OR2x2_ASAP7_75t_R", ["A", "B"]),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ["A", "B"]),
}
SPARES_PER_CLUSTER = {"INV": 2, "BUF": 2}

# MAPPING RULES
# A cell whose function has no spare becomes a few spare gates. Each step is (function, output, inputs), where
# the names are the cell's own pins or the rule's inner wires t1, t2, ...; the last step drives the output pin.
RULES = {
    "HB1": [("BUF", "Y", ["A"])],
    "HB2": [("BUF", "Y", ["A"])],
    "HB3": [("BUF", "Y", ["A"])],
    "HB4": [("BUF", "Y", ["A"])],
    "XNOR2": [("XOR2", "t1", ["A", "B"]), ("INV", "Y", ["t1"])],
    "AND3": [("AND2", "t1", ["A", "B"]), ("AND2", "Y", ["t1", "C"])],
    "AND4": [("AND2", "t1", ["A", "B"]), ("AND2", "t2", ["C", "D"]), ("AND2", "Y", ["t1", "t2"])],
    "AND5": [("AND2", "t1", ["A", "B"]), ("AND2", "t2", ["C", "D"]), ("AND2", "t3", ["t1", "t2"]),
             ("AND2", "Y", ["t3", "E"])],
    "OR3": [("OR2", "t1", ["A", "B"]), ("OR2", "Y", ["t1", "C"])],
    "OR4": [("OR2", "t1", ["A", "B"]), ("OR2", "t2", ["C", "D"]), ("OR2", "Y", ["t1", "t2"])],
    "OR5": [("OR2", "t1", ["A", "B"]), ("OR2", "t2", ["C", "D"]), ("OR2", "t3", ["t1", "t2"]),
            ("OR2", "Y", ["t3", "E"])],
    "NAND3": [("AND2", "t1", ["A", "B"]), ("NAND2", "Y", ["t1", "C"])],
    "NAND4": [("AND2", "t1", ["A", "B"]), ("AND2", "t2", ["C", "D"]), ("NAND2", "Y", ["t1", "t2"])],
    "NOR3": [("OR2", "t1", ["A", "B"]), ("NOR2", "Y", ["t1", "C"])],
    "NOR4": [("OR2", "t1", ["A", "B"]), ("OR2", "t2", ["C", "D"]), ("NOR2", "Y", ["t1", "t2"])],
    "AO21": [("AO22", "Y", ["A1", "A2", "B", "B"])],
    "OA21": [("OR2", "t1", ["A1", "A2"]), ("AND2", "Y", ["t1", "B"])],
    "AOI22": [("AO22", "t1", ["A1", "A2", "B1", "B2"]), ("INV", "Y", ["t1"])],
    "OAI22": [("OR2", "t1", ["A1", "A2"]), ("OR2", "t2", ["B1", "B2"]), ("NAND2", "Y", ["t1", "t2"])],
    "AO211": [("OR2", "t1", ["B", "C"]), ("AO22", "Y", ["A1", "A2", "t1", "t1"])],
    "AOI211": [("OR2", "t1", ["B", "C"]), ("AOI21", "Y", ["A1", "A2", "t1"])],
    "OA211": [("OR2", "t1", ["A1", "A2"]), ("AND2", "t2", ["B", "C"]), ("AND2", "Y", ["t1", "t2"])],
    "OAI211": [("AND2", "t1", ["B", "C"]), ("OAI21", "Y", ["A1", "A2", "t1"])],
    "OA22": [("OR2", "t1", ["A1", "A2"]), ("OR2", "t2", ["B1", "B2"]), ("AND2", "Y", ["t1", "t2"])],
    "AO221": [("AO22", "t1", ["A1", "A2", "B1", "B2"]), ("OR2", "Y", ["t1", "C"])],
    "AO222": [("AO22", "t1", ["A1", "A2", "B1", "B2"]), ("AO22", "Y", ["C1", "C2", "t1", "t1"])],
    "AO32": [("AND2", "t1", ["A1", "A2"]), ("AO22", "Y", ["t1", "A3", "B1", "B2"])],
    "AO33": [("AND2", "t1", ["A1", "A2"]), ("AND2", "t2", ["B1", "B2"]), ("AO22", "Y", ["t1", "A3", "t2", "B3"])],
    "MAJ": [("OR2", "t1", ["A", "B"]), ("AO22", "Y", ["A", "B", "C", "t1"])],
}

# The suffix that synthesis gives a register's name after its kind, such as $_DFF_P_ or $_SDFFE_PP0P_.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def plain(name):
    return REGISTER_SUFFIX.sub("", name.replace("\\", ""))


def port_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# CUT POINTS
# Register, macro and clock-gate outputs and the input ports start the combinational logic; their inputs and the
# output ports end it. Both are keyed by names that hold between two syntheses of the same RTL.


def cut_points(netlist, cells):
    starts = {}
    ends = {}
    for bit in gn.port_bits(netlist, netlist.inputs):
        starts[bit] = f"port {bit}"
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if not (cell.sequential or any(function is None for function in cell.outputs.values())):
            continue
        for pin, bits in instance.pins.items():
            width = len(bits)
            for offset, net in enumerate(bits):
                key = f"{plain(instance.name)}/{pin}" + (f"[{width - 1 - offset}]" if width > 1 else "")
                if pin in cell.outputs:
                    starts[net] = key
                else:
                    ends.setdefault(key, net)
    for bit in gn.port_bits(netlist, netlist.outputs):
        ends[f"port {bit}"] = bit
    return starts, ends


def simulate(netlist, cells, drivers, starts, values, mask):
    # Every net's value from the start points' values, gate by gate in the order of their inputs.
    nets = {"1'b0": 0, "1'b1": mask}
    for net, key in starts.items():
        nets[net] = values[key]
    order = []
    state = {}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.sequential or any(function is None for function in cell.outputs.values()):
            continue
        stack = [(instance.name, False)]
        while stack:
            name, expanded = stack.pop()
            if state.get(name) == 2:
                continue
            if expanded:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 1:
                raise ValueError(f"combinational loop through {name}")
            state[name] = 1
            stack.append((name, True))
            gate = netlist.instances[name]
            for pin in cells[gate.master].inputs:
                for net in gate.pins.get(pin, []):
                    driver = drivers.get(net)
                    if net in nets or driver is None:
                        continue
                    if state.get(driver[0]) != 2:
                        stack.append((driver[0], False))
    for name in order:
        gate = netlist.instances[name]
        cell = cells[gate.master]
        inputs = {}
        for pin in cell.inputs:
            bits = gate.pins.get(pin, [])
            inputs[pin] = nets.get(bits[0], 0) if bits else 0
        for pin, function in cell.outputs.items():
            for net in gate.pins.get(pin, []):
                nets[net] = gn.evaluate(function, inputs, mask)
    return nets


def changed_points(old, new, cells, rounds, seed):
    # The end points whose values differ between the two netlists for the same random start values.
    generator = random.Random(seed)
    mask = (1 << 256) - 1
    sides = []
    for netlist in (old, new):
        drivers, _ = gn.connectivity(netlist, cells)
        starts, ends = cut_points(netlist, cells)
        sides.append((netlist, drivers, starts, ends))
    keys = set(sides[0][2].values()) | set(sides[1][2].values())
    only = {
        "start points only in the old netlist": set(sides[0][2].values()) - set(sides[1][2].values()),
        "start points only in the new netlist": set(sides[1][2].values()) - set(sides[0][2].values()),
        "end points only in the old netlist": set(sides[0][3]) - set(sides[1][3]),
        "end points only in the new netlist": set(sides[1][3]) - set(sides[0][3]),
    }
    changed = set()
    for _ in range(rounds):
        values = {key: generator.getrandbits(256) for key in keys}
        results = []
        for netlist, drivers, starts, ends in sides:
            nets = simulate(netlist, cells, drivers, starts, values, mask)
            results.append({key: nets.get(net) for key, net in ends.items()})
        for key in set(results[0]) & set(results[1]):
            if results[0][key] != results[1][key]:
                changed.add(key)
    return sorted(changed), only


# CONE
# From a changed register's D pin back to register outputs, ports and constants.


def cone(netlist, cells, drivers, starts, net):
    gates = []
    inputs = []
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in starts or net.startswith("1'b") or net not in drivers:
            inputs.append(net)
            continue
        name = drivers[net][0]
        if name in gates:
            continue
        gates.append(name)
        gate = netlist.instances[name]
        for pin in cells[gate.master].inputs:
            stack += gate.pins.get(pin, [])
    return gates, inputs


def map_cone(netlist, cells, gates):
    # Each gate becomes one spare gate of its own function, or the spare gates of its rule.
    mapped = []
    for name in reversed(gates):
        gate = netlist.instances[name]
        kind = gn.kind_of(gate.master)
        cell = cells[gate.master]
        if len(cell.outputs) != 1:
            raise ValueError(f"{name} ({gate.master}) has several outputs, and no rule")
        output = next(iter(cell.outputs))
        if kind in SPARES:
            steps = [(kind, output, SPARES[kind][1])]
        elif kind in RULES:
            steps = RULES[kind]
        else:
            raise ValueError(f"{name} ({gate.master}): no spare function and no rule for {kind}")
        inner = {}
        for step, (function, target, operands) in enumerate(steps):
            nets = []
            for operand in operands:
                if operand in inner:
                    nets.append(inner[operand])
                else:
                    nets.append(gate.pins[operand][0])
            if target == output:
                out = gate.pins[output][0]
            else:
                out = inner[target] = f"{name}_{target}"
            mapped.append((f"{name}_{step}" if len(steps) > 1 else name, function, nets, out))
    return mapped


# PROOF
# The cone and its mapped form are compared over every assignment of the cone's inputs.


def truth_table(count):
    size = 1 << count
    mask = (1 << size) - 1
    columns = []
    for index in range(count):
        column = 0
        for row in range(size):
            if (row >> index) & 1:
                column |= 1 << row
        columns.append(column)
    return columns, mask


def evaluate_gates(gates, cells, nets, mask):
    # gates: (function cell, {pin: net}, {output pin: net}), in an order where each gate's inputs are known.
    for cell, connections, outputs in gates:
        inputs = {pin: nets[net] for pin, net in connections.items()}
        for pin, net in outputs.items():
            nets[net] = gn.evaluate(cell.outputs[pin], inputs, mask)
    return nets


def prove(netlist, cells, cone_gates, inputs, output, patch, patch_inputs, patch_output):
    constants = [net for net in inputs if net.startswith("1'b")]
    variables = [net for net in inputs if not net.startswith("1'b")]
    if len(variables) > 20:
        raise ValueError(f"{len(variables)} cone inputs are too many to enumerate")
    columns, mask = truth_table(len(variables))
    original = {net: column for net, column in zip(variables, columns)}
    original.update({net: (mask if net == "1'b1" else 0) for net in constants})
    gates = []
    for name in reversed(cone_gates):
        gate = netlist.instances[name]
        cell = cells[gate.master]
        gates.append((cell, {pin: gate.pins[pin][0] for pin in cell.inputs}, {pin: gate.pins[pin][0] for pin in cell.outputs}))
    original = evaluate_gates(gates, cells, original, mask)
    remapped = {patch_inputs[net]: column for net, column in zip(variables, columns)}
    gates = []
    for instance in patch.instances.values():
        cell = cells[instance.master]
        gates.append((cell, {pin: instance.pins[pin][0] for pin in cell.inputs}, {pin: instance.pins[pin][0] for pin in cell.outputs}))
    pending = gates
    while pending:
        ready = [gate for gate in pending if all(net in remapped for net in gate[1].values())]
        if not ready:
            raise ValueError("the patch has a loop or an undriven wire")
        remapped = evaluate_gates(ready, cells, remapped, mask)
        pending = [gate for gate in pending if gate not in ready]
    return original[output] == remapped[patch_output], len(variables)


def check_rules(cells):
    # Every rule against each cell of its function in the libraries, over all input values.
    results = []
    for master, cell in sorted(cells.items()):
        kind = gn.kind_of(master)
        if (kind not in RULES and kind not in SPARES) or len(cell.outputs) != 1:
            continue
        output = next(iter(cell.outputs))
        steps = RULES.get(kind) or [(kind, output, SPARES[kind][1])]
        if any(operand not in cell.inputs for _, _, operands in steps for operand in operands if not operand.startswith("t")):
            results.append((master, False))
            continue
        columns, mask = truth_table(len(cell.inputs))
        values = dict(zip(cell.inputs, columns))
        expected = gn.evaluate(cell.outputs[output], values, mask)
        nets = dict(values)
        for function, target, operands in steps:
            spare = cells[SPARES[function][0]]
            inputs = {pin: nets[operand] for pin, operand in zip(SPARES[function][1], operands)}
            nets[target] = gn.evaluate(spare.outputs["Y"], inputs, mask)
        results.append((master, nets.get(output) == expected))
    return results


# BASE LAYOUT
# Instance names and masters of the base layout's DEF, and the nets of its pins where a port is a cone input.


def def_components(path):
    components = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
    return components


def def_port_pin(path, port):
    # A load pin of the net on a block pin.
    with open(path) as text:
        inside = False
        statement = ""
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if re.search(r"\(\s*PIN\s+" + re.escape(port) + r"\s*\)", statement):
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                    if instance != "PIN":
                        return f"{instance}/{pin}"
            statement = ""
    return None


def dead_gates(netlist, cells, loads_pin):
    # Gates of the base netlist that feed the given load pins and nothing else.
    drivers, loads = gn.connectivity(netlist, cells)
    starts, _ = cut_points(netlist, cells)
    dead = []
    removed = set(loads_pin)
    stack = []
    for instance, pin in loads_pin:
        stack += netlist.instances[instance].pins[pin]
    while stack:
        net = stack.pop()
        if net in starts or net not in drivers:
            continue
        name = drivers[net][0]
        if name in dead:
            continue
        gate = netlist.instances[name]
        cell = cells[gate.master]
        outputs = [bit for pin in cell.outputs for bit in gate.pins.get(pin, [])]
        if all((load[0], load[1]) in removed for bit in outputs for load in loads.get(bit, [])):
            dead.append(name)
            for pin in cell.inputs:
                removed.add((name, pin))
                stack += gate.pins.get(pin, [])
    return dead


def main():
    parser = argparse.ArgumentParser(description="Write a metal-only patch from the changed registers' cones.")
    parser.add_argument("--old", help="synthesized netlist of the base RTL")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", help="DEF of the base layout")
    parser.add_argument("--base-netlist", help="routed netlist of the base layout, for its dead gates")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--macro-libs", default="")
    parser.add_argument("--name")
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-gates", type=int, default=12)
    parser.add_argument("--verify", action="store_true", help="prove the patch in --out instead of writing it")
    parser.add_argument("--check-rules", action="store_true", help="prove every mapping rule on the libraries' cells")
    arguments = parser.parse_args()

    cells = gn.read_liberty(arguments.libs.split() + arguments.macro_libs.split())
    if arguments.check_rules:
        results = check_rules(cells)
        for master, equal in results:
            print(f"{master}: {'equal' if equal else 'DIFFERENT'}")
        failed = [master for master, equal in results if not equal]
        print(f"RESULT {'FAIL' if failed or not results else 'PASS'}: {len(results) - len(failed)} of {len(results)} cells")
        sys.exit(1 if failed or not results else 0)
    for option in ("old", "new", "def_file", "name", "out", "report"):
        if getattr(arguments, option) is None:
            parser.error(f"--{option.replace('_file', '')} is needed")
    old = gn.read_verilog(arguments.old)
    new = gn.read_verilog(arguments.new)
    report = []

    # CHANGED REGISTERS
    changed, only = changed_points(old, new, cells, arguments.rounds, arguments.seed)
    for what, keys in only.items():
        if keys:
            sys.exit(f"{what}: {', '.join(sorted(keys)[:10])}")
    if not changed:
        sys.exit("no end point differs between the two netlists")
    report.append(f"changed end points: {len(changed)} ({arguments.rounds} rounds of 256 random starts)")
    report += [f"  {key}" for key in changed]
    registers = []
    for key in changed:
        name, _, pin = key.rpartition("/")
        if key.startswith("port ") or pin != "D":
            sys.exit(f"{key}: only registers' D pins can be patched")
        registers.append(name)

    # BASE NAMES
    components = def_components(arguments.def_file)
    by_plain = {}
    for name, master in components.items():
        by_plain.setdefault(plain(name), []).append(name)

    def base_instance(name):
        found = by_plain.get(plain(name), [])
        if len(found) != 1:
            sys.exit(f"{name}: {len(found)} instances of that name in the base layout")
        return found[0]

    # CONES AND MAPPING
    drivers, _ = gn.connectivity(new, cells)
    starts, ends = cut_points(new, cells)
    new_registers = {plain(instance.name): instance for instance in new.instances.values()}
    ports = {}
    port_pins = {}
    lines = []
    wires = []
    instances = []
    outputs = []
    cones = []
    for register in registers:
        instance = new_registers[register]
        net = instance.pins["D"][0]
        gates, inputs = cone(new, cells, drivers, starts, net)
        report.append(f"cone of {register}: {len(gates)} gates, inputs {', '.join(starts.get(n, n) for n in inputs)}")
        for name in reversed(gates):
            report.append(f"  {name} {new.instances[name].master}")
        mapped = map_cone(new, cells, gates)
        if not mapped:
            sys.exit(f"{register}: its D pin is driven by a start point, with no gate to patch")
        output = port_name(f"{register}_D")
        ports[net] = output
        outputs.append(output)
        port_pins[output] = [f"{base_instance(instance.name)}/D"]
        for source in inputs:
            if source in ports or source.startswith("1'b"):
                continue
            key = starts[source]
            if key.startswith("port "):
                pin = def_port_pin(arguments.def_file, key[5:])
                if pin is None:
                    sys.exit(f"{key}: no load pin on its net in the base layout")
            else:
                driver = new.instances[drivers[source][0]]
                pin = f"{base_instance(driver.name)}/{drivers[source][1]}"
            ports[source] = port_name(key.replace("port ", "", 1))
            port_pins[ports[source]] = [pin]
        cones.append((register, gates, inputs, net, mapped))

    placed = set()
    for register, gates, inputs, net, mapped in cones:
        for label, function, operands, out in mapped:
            if label in placed:
                continue
            placed.add(label)
            pins = SPARES[function][1]
            connections = [f".{pin}({ports.get(operand, 'w_' + port_name(operand))})" for pin, operand in zip(pins, operands)]
            target = ports.get(out, "w_" + port_name(out))
            if target.startswith("w_") and target not in wires:
                wires.append(target)
            connections.append(f".Y({target})")
            instances.append(f"  {SPARES[function][0]} g_{port_name(label)} ({', '.join(connections)});")
    total = len(instances)
    if total > arguments.max_gates:
        sys.exit(f"the patch has {total} gates, more than {arguments.max_gates}")

    inputs_ordered = [port for port in port_pins if port not in outputs]
    source = f"from {arguments.new} against {arguments.def_file}"
    lines.append(f"// Generated by scripts/eco_cone.py {source}.")
    lines.append(f"module eco_patch ({', '.join(inputs_ordered + outputs)});")
    lines += [f"  input {port};" for port in inputs_ordered]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines += instances
    lines.append("endmodule")
    pins = [f"# Generated by scripts/eco_cone.py {source}."]
    width = max(len(port) for port in port_pins)
    for port in inputs_ordered:
        pins.append(f"input   {port:<{width}}  {port_pins[port][0]}")
    for port in outputs:
        pins.append(f"output  {port:<{width}}  {' '.join(port_pins[port])}")

    # A patch that is only checked keeps its files; its pins must be those that the cones give.
    patch_path = os.path.join(arguments.out, "patch.v")
    pins_path = os.path.join(arguments.out, "patch.pins")
    passed = True
    if arguments.verify:
        def entries(text):
            return [line.split() for line in text.splitlines() if line.split("#")[0].strip()]
        if entries(open(pins_path).read()) != entries("\n".join(pins)):
            report.append(f"{pins_path} differs from the pins that the cones give")
            passed = False
    else:
        os.makedirs(arguments.out, exist_ok=True)
        open(patch_path, "w").write("\n".join(lines) + "\n")
        open(pins_path, "w").write("\n".join(pins) + "\n")

    # PROOF
    patch = gn.read_verilog(patch_path)
    for register, gates, inputs, net, mapped in cones:
        patch_inputs = {source: ports[source] for source in inputs if not source.startswith("1'b")}
        equal, count = prove(new, cells, gates, inputs, net, patch, patch_inputs, ports[net])
        report.append(f"proof for {register}: {'equal' if equal else 'DIFFERENT'} over all {1 << count} input values")
        passed &= equal
    counts = {}
    for instance in patch.instances.values():
        kind = gn.kind_of(instance.master)
        counts[kind] = counts.get(kind, 0) + 1
        if kind not in SPARES:
            report.append(f"{instance.name} ({instance.master}) has no spare of its function")
            passed = False
    if set(patch.inputs) != set(inputs_ordered) or set(patch.outputs) != set(outputs):
        report.append(f"{patch_path} has other ports than the cones give")
        passed = False
    report.append(f"patch: {len(patch.instances)} gates, " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for kind, count in counts.items():
        if count > SPARES_PER_CLUSTER.get(kind, 1):
            report.append(f"  {kind}: more than one cluster holds")

    # DEAD GATES
    if arguments.base_netlist:
        base = gn.read_verilog(arguments.base_netlist)
        loads_pin = [(gn.unescape(pin.rpartition("/")[0]).replace("\\", ""), pin.rpartition("/")[2])
                     for port in outputs for pin in port_pins[port]]
        dead = dead_gates(base, cells, loads_pin)
        report.append(f"base gates left dead, outputs open: {len(dead)}")
        report += [f"  {name} {base.instances[name].master}" for name in dead]

    report.append(f"RESULT {'PASS' if passed else 'FAIL'}: patch {'equals' if passed else 'differs from'} the cones")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
