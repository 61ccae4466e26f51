"""Reads a flat gate-level Verilog netlist into nets, ports and instances at bit level."""
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


def tokens_of(text):
    return [t for t in TOKEN.findall(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(literal):
    size, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        text = bin(int(digits.replace("_", "")))[2:]
    else:
        text = "".join(bin(int(d, 16))[2:].zfill(bits_per_digit) if d not in "xXzZ?" else d * bits_per_digit
                       for d in digits.replace("_", ""))
    text = text.zfill(width)[-width:]
    return [f"1'b{bit}" for bit in text]


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"netlist ends inside module {self.module.name}")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' near '{token}' in module {self.module.name}, "
                               f"token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}' in module {self.module.name}")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def bits_of_name(self, name):
        if name not in self.module.ranges:
            return [name]
        msb, lsb = self.module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            if self.peek() == "}":
                self.take("}")
                return bits
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.bits_of_name(name)

    def declaration(self, kind):
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = plain(self.take())
            if bus:
                self.module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                self.module.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of module {self.module.name}")

    def instance(self, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, plain(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.module.instances.append(instance)

    def body(self):
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in module {self.module.name}")
                self.module.aliases += list(zip(left, right))
            elif re.match(r"\\?[A-Za-z_]", token):
                self.instance(plain(token))
            else:
                raise NetlistError(f"unparsed text '{token}' in module {self.module.name}")


def read(path):
    text = strip_comments(open(path).read())
    tokens = tokens_of(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            module = Module(plain(tokens[index + 1]))
            parser = Parser(tokens[index + 2:], module)
            parser.body()
            modules[module.name] = module
            index += 2 + parser.position
        else:
            index += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                found = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if found:
                    pins[pin] = found.group(1).lower()
    return directions


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def connectivity(module, directions):
    """Returns, for each net, its drivers and loads as (instance, pin) pairs; ports use instance None."""
    nets = Union()
    for left, right in module.aliases:
        nets.join(left, right)
    drivers, loads = {}, {}
    for name, kind in module.ports.items():
        for bit in (f"{name}[{i}]" for i in _indices(module.ranges[name])) if name in module.ranges else [name]:
            net = nets.find(bit)
            (drivers if kind == "input" else loads).setdefault(net, []).append((None, bit))
    unknown = set()
    for instance in module.instances:
        pins = directions.get(instance.cell)
        if pins is None:
            unknown.add(instance.cell)
            continue
        for pin, bits in instance.pins.items():
            width = len(bits)
            for offset, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                pin_bit = pin if width == 1 and pin in pins else f"{pin}[{width - 1 - offset}]"
                kind = pins.get(pin_bit, pins.get(pin))
                if kind is None:
                    raise NetlistError(f"{instance.cell} has no pin {pin_bit} (instance {instance.name})")
                net = nets.find(bit)
                (drivers if kind == "output" else loads).setdefault(net, []).append((instance, pin_bit))
    return nets, drivers, loads, unknown


def _indices(bus):
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)
