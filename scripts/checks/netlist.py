import os
import re

# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)

# CELL KINDS
FILLER_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLY_PINS = {"VDD", "VSS"}
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: text ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def constant_bits(text):
    width, _, digits = text.partition("'")
    if not digits:
        return ["1'b0" if int(width) == 0 else "1'b1"]
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * int(width)
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


# STRUCTURAL VERILOG
def read_modules(path):
    reader = Reader(tokens(read_text(path), path), path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                value = reader.take()
                if value != ",":
                    module.ports.append(value)
            reader.take(")")
        reader.take(";")
        read_body(reader, module)
        modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire"):
            declared = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if declared:
                    module.ranges[name] = declared
                if word != "wire":
                    module.directions[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        else:
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(word, name, pins))


def read_design(paths):
    modules = {}
    for path in paths:
        modules.update(read_modules(path))
    return modules


# CELL PINS
# Directions of the kit's cells come from their Verilog models, so the three
# threshold flavors share the RVT entries.
def read_cell_directions(paths):
    directions = {}
    for path in paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", read_text(path), re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip().split()[-1]] = direction
            directions[THRESHOLD.sub("", name)] = pins
    return directions


# SRAM models and RTL modules declare their ports in the header.
def read_header_directions(paths):
    directions = {}
    for path in paths:
        for name, header in re.findall(r"^\s*module\s+(\w+)\b(.*?)\);", read_text(path), re.S | re.M):
            directions[name] = dict((pin, direction) for direction, pin in re.findall(
                r"\b(input|output)\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?(\w+)", header))
    return directions


def read_text(path):
    if not os.path.exists(path):
        raise NetlistError(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def cell_family(cell):
    return THRESHOLD.sub("", cell)


# CONNECTIVITY
# Drivers and loads of every net bit of one module. A port counts as the
# driver of an input and as a load of an output.
class Connectivity:
    def __init__(self, module, directions, modules):
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions[port] == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            pins = pin_directions(instance.cell, directions, modules)
            if pins is None:
                continue
            for pin, nets in instance.pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin not in pins:
                    raise NetlistError(f"{module.name}: {instance.name} ({instance.cell}) has no pin {pin}")
                for offset, net in enumerate(nets):
                    key = (instance, pin, offset)
                    if pins[pin] == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)
                self.loads.setdefault(source, []).append(("assign", target))


def pin_directions(cell, directions, modules):
    if cell in modules:
        child = modules[cell]
        return {port: child.directions[port] for port in child.ports}
    family = cell_family(cell)
    if family in directions:
        return directions[family]
    if FILLER_CELLS.match(family):
        return None
    raise NetlistError(f"no model gives the pins of {cell}")


# HIERARCHY
# Instance paths are tuples of instance names below the top.
class Design:
    def __init__(self, paths, top, directions):
        self.modules = read_design(paths)
        if top not in self.modules:
            raise NetlistError(f"module {top} is in none of {', '.join(paths)}")
        self.top = top
        self.directions = directions
        self.tables = {}
        self.instance_tables = {}

    def connectivity(self, name):
        if name not in self.tables:
            self.tables[name] = Connectivity(self.modules[name], self.directions, self.modules)
        return self.tables[name]

    def module_at(self, path):
        name = self.top
        for instance_name in path:
            name = self.instance(name, instance_name).cell
        return name

    def instance(self, module_name, instance_name):
        if module_name not in self.instance_tables:
            self.instance_tables[module_name] = {
                instance.name: instance for instance in self.modules[module_name].instances}
        return self.instance_tables[module_name][instance_name]

    # Walks every leaf cell below the top with its instance path.
    def leaves(self, path=()):
        for instance in self.modules[self.module_at(path)].instances:
            if instance.cell in self.modules:
                yield from self.leaves(path + (instance.name,))
            else:
                yield path, instance

    # The net in the parent that a port bit of the instance at path meets.
    def outside_net(self, path, bit):
        parent = self.module_at(path[:-1])
        instance = self.instance(parent, path[-1])
        port = bit.split("[")[0]
        offset = self.modules[instance.cell].bits(port).index(bit)
        nets = instance.pins.get(port, [])
        return nets[offset] if offset < len(nets) else None


def split_bit(bit):
    name, _, index = bit.partition("[")
    return name, int(index.rstrip("]")) if index else None
