import re

# CELL PINS
# The kit's cells and the two SRAMs drive these pins; every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO = re.compile(r"^fakeram")


class NetlistError(Exception):
    pass


def identifier(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def is_output(pin):
    return pin in OUTPUT_PINS


# PARSER
# The routed netlist is flat: port and wire declarations, then one instance per statement, with single nets or
# concatenations (most significant bit first) on the pins. Anything else stops the parse.
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
NET_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?")


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.search(r"\\[^\s;]*;", text):
        raise NetlistError("an escaped name holds a semicolon")
    statements = text.split(";")
    rest = statements.pop().strip()
    if rest and rest != "endmodule":
        raise NetlistError(f"text after the last statement: {rest[:60]}")
    return statements


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        names = []
        for part in inner.split(","):
            part = part.strip()
            if not part:
                raise NetlistError(f"empty member in {expression[:60]}")
            names.append(part)
    else:
        names = [expression] if expression else []
    nets = []
    for name in names:
        if not NET_NAME.fullmatch(name.strip()):
            raise NetlistError(f"unparsed net {name.strip()[:60]}")
        nets.append(identifier(name))
    return nets


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}          # port bit name -> direction
        self.masters = {}        # instance -> cell
        self.pins = {}           # instance -> {pin bit name: net}
        self.drivers = {}        # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.read()

    def read(self):
        text = self.path.read_text()
        for statement in split_statements(text):
            words = statement.split()
            if not words:
                continue
            if words[0] == "module":
                self.module = words[1].split("(")[0]
                continue
            if words[0] == "endmodule":
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(statement)
                continue
            if words[0] in ("assign", "supply0", "supply1", "reg"):
                raise NetlistError(f"unexpected {words[0]} statement in {self.path}: {statement.strip()[:80]}")
            self.instance(statement)
        if self.module is None:
            raise NetlistError(f"no module in {self.path}")
        if not self.masters:
            raise NetlistError(f"no instance in {self.path}")

    def declare(self, statement):
        match = DECLARATION.match(statement)
        if not match:
            raise NetlistError(f"unparsed declaration in {self.path}: {statement.strip()[:80]}")
        kind, _, high, low, names = match.groups()
        if kind == "wire":
            return
        for name in names.split(","):
            name = identifier(name)
            if not name:
                raise NetlistError(f"empty port name in {self.path}: {statement.strip()[:80]}")
            if high is None:
                self.ports[name] = kind
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = kind

    def instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement in {self.path}: {statement.strip()[:80]}")
        master, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        if name in self.masters:
            raise NetlistError(f"instance {name} appears twice in {self.path}")
        connections = {}
        found = CONNECTION.findall(body)
        if body.strip() and not found:
            raise NetlistError(f"unparsed connections of {name} in {self.path}")
        for pin, expression in found:
            nets = net_list(expression)
            if len(nets) == 1 and not expression.strip().startswith("{"):
                bits = [(pin, nets[0])]
            else:
                width = len(nets)
                bits = [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]
            for bit, net in bits:
                connections[bit] = net
                base = bit.split("[")[0]
                if is_output(base):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers in {self.path}")
                    self.drivers[net] = (name, bit)
                else:
                    self.loads.setdefault(net, []).append((name, bit))
        self.masters[name] = master
        self.pins[name] = connections
