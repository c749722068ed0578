#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import BUFFER, CLOCK_GATE, INVERTER, MACRO, REGISTER, Netlist, NetlistError, is_output  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLCELL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|input|output|clkgate_enable|wire|max_length|fanout|buffer)\d+$")
ROW_TOLERANCE = 1e-9          # W, between a row's parts and its total
TOTAL_TOLERANCE_MW = 0.01     # between the table and a total it must match


class BreakdownFailure(Exception):
    pass


def fail(reason):
    raise BreakdownFailure(reason)


# TABLES
class Row:
    __slots__ = ("cell", "internal", "switching", "leakage", "total")

    def __init__(self, cell, internal, switching, leakage, total):
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total


def read_table(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            # Internal power may come out a little below zero from the kit's tables; the other parts may not.
            if any(value != value for value in values) or values[1] < 0 or values[2] < 0:
                fail(f"{path} line {number} holds an undefined power or a negative switching or leakage power")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE + 1e-6 * total:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            name = fields[index["instance"]]
            if name in rows:
                fail(f"{path} line {number}: {name} appears twice")
            rows[name] = Row(fields[index["cell"]], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_report_total(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            try:
                return 1000 * float(words[4])
            except ValueError:
                break
    fail(f"{path} has no total line")


def added_figures(limits, overrides):
    figures = {}
    if limits:
        path = Path(limits)
        if not path.is_file():
            fail(f"{path} is missing")
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        figures.update(data.get("power", {}).get("macro_mw", {}))
    for item in overrides:
        if "=" not in item:
            fail(f"--add-mw takes CELL=MW, not {item}")
        cell, value = item.split("=", 1)
        figures[cell] = float(value)
    return figures


# CLOCK NETWORK
# From the clock port through buffers, inverters and clock gates to the register and SRAM clock pins.
def clock_network(netlist):
    if "clk" not in netlist.ports:
        fail("the netlist has no clk port")
    tree = set()
    gates = set()
    children = defaultdict(set)     # clock cell -> cells it clocks
    gated = set()                   # cells behind a clock gate
    pending = deque([("clk", None, False)])
    seen_nets = set()
    while pending:
        net, parent, behind_gate = pending.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if parent is not None:
                children[parent].add(instance)
            if behind_gate:
                gated.add(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                tree.add(instance)
                pending.append((netlist.pins[instance]["Y"], instance, behind_gate))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                gates.add(instance)
                pending.append((netlist.pins[instance]["GCLK"], instance, True))
    return tree, gates, children, gated


# UNITS
def unit_of_name(name):
    if "." not in name:
        return None
    match = re.match(r"^u_datapath\.group\[(\d+)\]\.", name)
    if match:
        group = int(match.group(1))
        # Release 1.0 kept the v2c values in a delay line, release 1.1 in one register a slot.
        if ".u_lane.v2c_delay" in name or ".u_lane.store[" in name:
            return f"lane group {group}, v2c store"
        return f"lane group {group}"
    if name.startswith("u_datapath.u_rotate_read."):
        return "read rotator"
    if name.startswith("u_datapath.u_rotate_write."):
        return "write rotator"
    if name.startswith("u_datapath.u_check_store."):
        return "check store"
    match = re.match(r"^u_bank_(\d+)\.", name)
    if match:
        return f"bank {match.group(1)}"
    for prefix, unit in (("u_scheduler.", "scheduler"), ("u_ingress.", "ingress"), ("u_egress.", "egress"),
                         ("u_reset.", "reset")):
        if name.startswith(prefix):
            return unit
    if name.startswith("u_datapath."):
        return "datapath, shared registers"
    return None


def port_unit(port):
    if port.startswith("out_"):
        return "egress"
    if port.startswith("in_"):
        return "ingress"
    if port.startswith("scan_"):
        return "scan ports"
    return "ports"


def common_unit(units):
    if len(units) == 1:
        return next(iter(units))
    groups = {re.sub(r", v2c store$", "", unit) for unit in units}
    if len(groups) == 1:
        return next(iter(groups))
    return "clock root, shared"


def assign_units(netlist, tree, gates, children):
    unit = {}
    for instance in netlist.masters:
        master = netlist.masters[instance]
        if REGISTER.match(master) or MACRO.match(master):
            named = unit_of_name(instance)
            if named is None:
                fail(f"register or SRAM {instance} has a name that belongs to no unit")
            unit[instance] = named

    # Clock cells belong to the unit of what they clock, leaves first.
    def clocked_units(cell, memo):
        if cell in memo:
            return memo[cell]
        memo[cell] = set()
        found = set()
        for child in children.get(cell, ()):
            if child in tree or child in gates:
                found |= clocked_units(child, memo)
            elif child in unit:
                found.add(unit[child])
        memo[cell] = found
        return found

    memo = {}
    for cell in sorted(tree | gates):
        units = clocked_units(cell, memo)
        unit[cell] = common_unit(units) if units else (unit_of_name(cell) or "clock root, shared")

    # Logic belongs to the unit of the nearest register, SRAM, clock gate or port that it feeds.
    pending = deque()
    for instance in sorted(unit):
        if instance not in tree:
            pending.append(instance)
    port_seeds = []
    for port, direction in sorted(netlist.ports.items()):
        if direction == "output":
            port_seeds.append((port, port_unit(port)))
    for port, port_owner in port_seeds:
        driver = netlist.drivers.get(port)
        if driver and driver[0] not in unit:
            unit[driver[0]] = port_owner
            pending.append(driver[0])
    while pending:
        instance = pending.popleft()
        for pin, net in netlist.pins[instance].items():
            if is_output(pin.split("[")[0]):
                continue
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] in unit:
                continue
            unit[driver[0]] = unit[instance]
            pending.append(driver[0])

    # What feeds nothing takes the unit of its own driver.
    pending = deque(sorted(unit))
    while pending:
        instance = pending.popleft()
        for pin, net in netlist.pins[instance].items():
            if not is_output(pin.split("[")[0]):
                continue
            for load, _ in netlist.loads.get(net, []):
                if load not in unit:
                    unit[load] = unit[instance]
                    pending.append(load)
    for instance in netlist.masters:
        unit.setdefault(instance, "unattributed")
    return unit


# KINDS
def register_output_inverters(netlist):
    found = set()
    for instance, master in netlist.masters.items():
        if not INVERTER.match(master):
            continue
        driver = netlist.drivers.get(netlist.pins[instance].get("A"))
        if driver and REGISTER.match(netlist.masters[driver[0]]) and driver[1] == "QN":
            found.add(instance)
    return found


def kind_of(instance, master, tree, gates, inverters):
    if MACRO.match(master):
        return "SRAMs, Liberty"
    if instance in tree:
        return "clock tree buffers"
    if instance in gates or CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if HOLD_BUFFER.match(instance):
        return "hold buffers"
    if (BUFFER.match(master) or INVERTER.match(master)) and REPAIR_NAME.match(instance):
        return "repair buffers"
    if instance in inverters:
        return "register output inverters"
    return "combinational logic"


def register_group(instance):
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


# ACTIVITY
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def read_register_activity(path, registers):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    duration = None
    scale = None
    toggles = {}
    instance = None
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.strip("()").split()[1])
        elif text.startswith("(TIMESCALE"):
            scale = text.strip("()").split()[1]
        elif text.startswith("(INSTANCE "):
            name = text.split(None, 1)[1]
            instance = name if name in registers else None
        elif instance is not None:
            match = ENTRY.match(text)
            if match and match.group(1) in ("CLK", "QN"):
                toggles[(instance, match.group(1))] = int(match.group(7))
    if duration is None or scale != "1ps":
        fail(f"{path} has no DURATION in picoseconds")
    missing = [name for name in registers if (name, "CLK") not in toggles or (name, "QN") not in toggles]
    if missing:
        fail(f"{len(missing)} registers have no clock or output activity in {path}, such as {missing[0]}")
    return duration, toggles


# PRINTING
def mw(value):
    return f"{1000 * value:9.3f}"


def print_rows(title, rows, total, extra_header="", extra=None):
    print()
    print(title)
    print(f"{'':44} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}{extra_header}")
    for name, parts in rows:
        count, internal, switching, leakage, row_total = parts
        share = 100 * row_total / total if total else 0.0
        line = f"{name:44.44} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(row_total)} {share:5.1f}%"
        if extra:
            line += extra(name)
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance table: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-pins", help="the registers' table with only their clock pins switching")
    parser.add_argument("--activity", help="pin activity of the run, for the registers' load rates")
    parser.add_argument("--period-ps", type=float, default=941.0)
    parser.add_argument("--limits", default="signoff/twister.limits.toml", help="gives the SRAMs' added IR figures")
    parser.add_argument("--add-mw", action="append", default=[], help="CELL=MW added to every such SRAM")
    parser.add_argument("--report", help="power report whose total the table must match")
    parser.add_argument("--expect-total-mw", type=float, help="total with the added figures that the table must match")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"{netlist_path} is missing")
    try:
        netlist = Netlist(netlist_path)
    except NetlistError as error:
        fail(str(error))
    figures = added_figures(arguments.limits, arguments.add_mw)

    # TABLE AGAINST NETLIST
    physical = 0
    for name, row in table.items():
        if name in netlist.masters:
            if row.cell != netlist.masters[name]:
                fail(f"{name} is a {row.cell} in the table and a {netlist.masters[name]} in the netlist")
            continue
        if PHYSICAL.match(row.cell) and row.total == 0:
            physical += 1
            continue
        fail(f"{name} ({row.cell}) is in the table but not in the netlist")
    absent = [name for name in netlist.masters if name not in table]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the table, such as {absent[0]}")

    # TOTALS
    liberty_w = sum(row.total for row in table.values())
    macros = [name for name in netlist.masters if MACRO.match(netlist.masters[name])]
    added_mw = 0.0
    for name in macros:
        cell = netlist.masters[name]
        if cell not in figures:
            fail(f"no added IR figure for the SRAM {cell}")
        added_mw += figures[cell]
    total_mw = 1000 * liberty_w + added_mw
    if arguments.report:
        report_mw = read_report_total(arguments.report)
        if abs(report_mw - 1000 * liberty_w) > TOTAL_TOLERANCE_MW:
            fail(f"the table adds up to {1000 * liberty_w:.3f} mW and the report to {report_mw:.3f} mW")
    if arguments.expect_total_mw is not None:
        if abs(arguments.expect_total_mw - total_mw) > TOTAL_TOLERANCE_MW:
            fail(f"the table with the added figures gives {total_mw:.3f} mW, not {arguments.expect_total_mw:.3f} mW")

    # CLASSES
    tree, gates, children, gated = clock_network(netlist)
    inverters = register_output_inverters(netlist)
    unit = assign_units(netlist, tree, gates, children)
    registers = [name for name in netlist.masters if REGISTER.match(netlist.masters[name])]

    clock_pin = {}
    if arguments.clock_pins:
        clock_table = read_table(arguments.clock_pins)
        for name in registers:
            if name not in clock_table:
                fail(f"register {name} is not in {arguments.clock_pins}")
            clock_pin[name] = clock_table[name].internal
            # Held data pins keep their duty only to a hundredth, so the clock pin alone may come out a little
            # above the whole register; much more means that the tables come from different runs.
            if clock_pin[name] > 1.05 * table[name].internal + 1e-9:
                fail(f"{name} takes more internal power on its clock pin alone than in the whole table")

    # GROUPS
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(bucket, count, internal, switching, leakage):
        bucket[0] += count
        bucket[1] += internal
        bucket[2] += switching
        bucket[3] += leakage
        bucket[4] += internal + switching + leakage

    for name, master in netlist.masters.items():
        row = table[name]
        kind = kind_of(name, master, tree, gates, inverters)
        if kind == "registers" and clock_pin:
            add(kinds["registers, clock pins"], 1, clock_pin[name], 0.0, 0.0)
            add(kinds["registers, data and internal"], 1, row.internal - clock_pin[name], row.switching, row.leakage)
        else:
            add(kinds[kind], 1, row.internal, row.switching, row.leakage)
    order = ["clock tree buffers", "clock gates", "registers, clock pins", "registers, data and internal",
             "registers", "register output inverters", "combinational logic", "hold buffers", "repair buffers",
             "SRAMs, Liberty"]
    missing_kinds = [kind for kind in kinds if kind not in order]
    if missing_kinds:
        fail(f"unordered groups {missing_kinds}")
    rows = [(kind, kinds[kind]) for kind in order if kind in kinds]
    rows.append((f"SRAMs, added IR figures", [len(macros), 0.0, 0.0, 0.0, added_mw / 1000]))
    grand = sum(parts[4] for _, parts in rows)
    if abs(1000 * grand - total_mw) > TOTAL_TOLERANCE_MW:
        fail(f"the groups add up to {1000 * grand:.3f} mW, not {total_mw:.3f} mW")

    print(f"table {arguments.table}: {len(table) - physical} instances with power, {physical} physical cells")
    print(f"FIGURE power_liberty_mw {1000 * liberty_w:.3f}")
    print(f"FIGURE power_sram_added_mw {added_mw:.3f}")
    print(f"FIGURE power_total_mw {total_mw:.3f}")
    cell_leakage = sum(table[name].leakage for name in netlist.masters if not MACRO.match(netlist.masters[name]))
    cell_total = sum(table[name].total for name in netlist.masters if not MACRO.match(netlist.masters[name]))
    print(f"FIGURE power_cells_mw {1000 * cell_total:.3f}")
    print(f"FIGURE power_cell_leakage_mw {1000 * cell_leakage:.3f}")
    if not clock_pin:
        print("registers are not split: no clock-pin table was given")
    print_rows("BY GROUP (mW)", rows, grand)

    # UNITS
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    sram_units = defaultdict(float)
    for name, master in netlist.masters.items():
        row = table[name]
        if MACRO.match(master):
            sram_units[unit[name]] += row.total
            continue
        add(units[unit[name]], 1, row.internal, row.switching, row.leakage)

    def unit_order(name):
        match = re.match(r"lane group (\d+)(, v2c store)?$", name)
        if match:
            return (0, int(match.group(1)), 1 if match.group(2) else 0)
        fixed = ["read rotator", "write rotator", "bank 0", "bank 1", "bank 2", "bank 3", "check store",
                 "scheduler", "ingress", "egress", "reset", "datapath, shared registers", "clock root, shared",
                 "scan ports", "ports", "unattributed"]
        return (1, fixed.index(name) if name in fixed else len(fixed), name)

    unit_rows = [(name, units[name]) for name in sorted(set(units) | set(sram_units), key=unit_order)]
    cells_sum = sum(parts[4] for _, parts in unit_rows)
    print_rows("BY UNIT, STANDARD CELLS (mW), with each unit's SRAMs on Liberty beside", unit_rows, cells_sum,
               f" {'SRAMs':>9}", lambda name: f" {mw(sram_units[name])}" if name in sram_units else "")
    lanes = [parts for name, parts in unit_rows if name.startswith("lane group")]
    v2c = [parts for name, parts in unit_rows if name.endswith("v2c store")]
    print(f"all lane groups {1000 * sum(p[4] for p in lanes):.3f} mW, of which v2c stores {1000 * sum(p[4] for p in v2c):.3f} mW")
    print(f"SRAMs on Liberty {1000 * sum(sram_units.values()):.3f} mW, added IR figures {added_mw:.3f} mW")

    activity = None
    if arguments.activity:
        duration, toggles = read_register_activity(arguments.activity, set(registers))
        activity = (duration / arguments.period_ps, toggles)

    def clocked_share(members):
        cycles, toggles = activity
        return sum(toggles[(name, "CLK")] / 2 / cycles for name in members) / len(members) if members else 0.0

    # CLOCK GATING
    # Registers and tree buffers behind a clock gate against those on the free-running clock. The share of cycles
    # in which the clock pins have an edge comes from the activity.
    print()
    print("CLOCK GATING (mW)")
    for behind, title in ((True, "behind a clock gate"), (False, "on the free-running clock")):
        members = [name for name in registers if (name in gated) == behind]
        buffers = [name for name in tree if (name in gated) == behind]
        line = f"registers {title}: {len(members)}, {1000 * sum(table[name].total for name in members):.3f} mW"
        if clock_pin:
            line += f", clock pins {1000 * sum(clock_pin[name] for name in members):.3f} mW"
        if activity:
            line += f", clocked in {100 * clocked_share(members):.1f}% of cycles"
        line += f"; tree buffers {len(buffers)}, {1000 * sum(table[name].total for name in buffers):.3f} mW"
        print(line)
    print(f"clock gates: {len(gates)}, {1000 * sum(table[name].total for name in gates):.3f} mW")

    # REGISTER GROUPS
    groups = defaultdict(list)
    for name in registers:
        groups[register_group(name)].append(name)

    def group_power(members):
        return sum(table[name].total for name in members)

    ranked = sorted(groups.items(), key=lambda item: -group_power(item[1]))
    print()
    print("BY REGISTER GROUP (mW), largest first")
    if activity:
        print(f"Load rates over {activity[0]:.0f} cycles of {arguments.period_ps:.0f} ps: for each register bit, the share"
              " of cycles in which its output changes (loads) and in which its clock pin has a rising edge (clocked),"
              " averaged over the group, and the share of the group's busiest bit.")
    header = f"{'':64} {'bits':>6} {'total':>9} {'clock pin':>9}"
    if activity:
        header += f" {'loads':>7} {'clocked':>7} {'busiest':>7}"
    print(header)
    listed = ranked[:arguments.groups]
    for group, members in listed:
        line = f"{group:64.64} {len(members):6d} {mw(group_power(members))}"
        line += f" {mw(sum(clock_pin[name] for name in members))}" if clock_pin else f" {'':>9}"
        if activity:
            cycles, toggles = activity
            changes = [toggles[(name, 'QN')] / cycles for name in members]
            line += f" {100 * sum(changes) / len(members):6.1f}% {100 * clocked_share(members):6.1f}%"
            line += f" {100 * max(changes):6.1f}%"
        print(line)
    rest = ranked[arguments.groups:]
    if rest:
        bits = sum(len(members) for _, members in rest)
        print(f"{len(rest)} smaller groups, {bits} bits, {1000 * sum(group_power(m) for _, m in rest):.3f} mW")
    print("PASS power_breakdown")


if __name__ == "__main__":
    try:
        main()
    except BreakdownFailure as failure:
        print(f"FAIL power_breakdown: {failure}")
        sys.exit(1)
