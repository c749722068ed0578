import gzip
import re

# LIBERTY
# Only what the ECO scripts need: each cell's pins, directions and output functions, and whether it holds state.


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        depth = 0
        pin_depth = None
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match and cell is not None and depth == 2:
                    pin = match.group(2)
                    direction = None
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                        if direction == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs.setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and direction == "output":
                        cell.outputs[pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


# FUNCTIONS
# A Liberty function becomes a Python expression over integers used as bit vectors; M is the all-ones mask.
# Precedence from high to low: ! and postfix ', then ^, then * & or juxtaposition, then + |.


def _tokens(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]", function)


def function_expression(function):
    tokens = _tokens(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
            value = f"({inner})"
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function!r}")
    return expression


_compiled = {}


def evaluate(function, values, mask):
    code = _compiled.get(function)
    if code is None:
        code = _compiled[function] = compile(function_expression(function), function, "eval")
    return eval(code, {"M": mask, "v": values})


def kind_of(master):
    # A cell's function is its master name without the kit suffix and the drive strength.
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x\d*(p\d+)?f?$", "", name)


# VERILOG
# A flat gate-level netlist: ports, wires and instances with named connections, as synthesis and the router
# write them. A connection is a net, a bit of a bus, a constant, or a concatenation of those.


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}


_token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;.:=]")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path):
    text = _strip_comments(open(path).read())
    netlist = Netlist()
    tokens = [(match.group(0), match.start(), match.end()) for match in _token.finditer(text)]
    position = 0

    def net_bits(index):
        # One connection expression, as a list of bit names with the most significant first.
        token = tokens[index][0]
        if token == "{":
            bits = []
            index += 1
            while tokens[index][0] != "}":
                part, index = net_bits(index)
                bits += part
                if tokens[index][0] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = unescape(token)
        if tokens[index + 1][0] == "[":
            high = int(tokens[index + 2][0])
            if tokens[index + 3][0] == ":":
                low = int(tokens[index + 4][0])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 6
            return [f"{name}[{high}]"], index + 4
        width = netlist.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 1
        return [name], index + 1

    while position < len(tokens):
        token, start, _ = tokens[position]
        if token == "module":
            netlist.module = unescape(tokens[position + 1][0])
            while tokens[position][0] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][0] == "[":
                width = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
                position += 5
            while tokens[position][0] != ";":
                if tokens[position][0] != ",":
                    name = unescape(tokens[position][0])
                    if width:
                        netlist.widths[name] = width
                    if token == "input":
                        netlist.inputs.append(name)
                    elif token == "output":
                        netlist.outputs.append(name)
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        else:
            instance = Instance(token, unescape(tokens[position + 1][0]), start, None)
            position += 2
            if tokens[position][0] != "(":
                raise ValueError(f"{path}: cannot read instance {instance.name}")
            position += 1
            while tokens[position][0] != ")":
                if tokens[position][0] == ".":
                    pin = tokens[position + 1][0]
                    position += 3
                    if tokens[position][0] == ")":
                        instance.pins[pin] = []
                    else:
                        instance.pins[pin], position = net_bits(position)
                    position += 1
                else:
                    position += 1
            position += 1
            instance.end = tokens[position][2]
            position += 1
            netlist.instances[instance.name] = instance
    return netlist


def port_bits(netlist, names):
    bits = []
    for name in names:
        width = netlist.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


# CONNECTIVITY
# Each net's driver (instance, pin, bit) and loads, with the directions taken from the Liberty cells.


def connectivity(netlist, cells):
    drivers = {}
    loads = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            raise ValueError(f"no Liberty cell {instance.master} for {instance.name}")
        for pin, bits in instance.pins.items():
            width = len(bits)
            for offset, net in enumerate(bits):
                bit = width - 1 - offset
                if pin in cell.outputs:
                    drivers[net] = (instance.name, pin, bit)
                else:
                    loads.setdefault(net, []).append((instance.name, pin, bit))
    return drivers, loads
