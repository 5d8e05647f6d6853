"""Structural Verilog reader"""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
CONSTANT = re.compile(r"\d+'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits_of(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions[port]) for bit in self.bits_of(port)]


def tokens_of(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    if not match:
        raise NetlistError(f"constant {token} cannot be read")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match[1].lower()]
    digits = match[2].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["x"] * int(token.split("'")[0])
    width = int(token.split("'")[0])
    value = int(digits, base)
    return ["1" if value >> index & 1 else "0" for index in range(width - 1, -1, -1)]


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, wanted=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: the file ends inside a statement")
        token = self.tokens[self.index]
        if wanted is not None and token != wanted:
            raise NetlistError(f"{self.path}: expected {wanted!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if token[0].isdigit():
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits_of(name)


def read_netlist(path):
    """All modules of a netlist file, by name."""
    reader = Reader(tokens_of(path), path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(name_of(reader.take()))
        if reader.peek() == "(":
            reader.take()
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(name_of(token))
            reader.take(")")
        reader.take(";")
        while True:
            token = reader.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = reader.range_of() if reader.peek() == "[" else None
                while True:
                    name = name_of(reader.take())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if reader.take() == ";":
                        break
            elif token == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: an assign in {module.name} joins {len(left)} bits to {len(right)}")
                module.aliases += list(zip(left, right))
            elif token in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                reader.skip_statement()
            else:
                instance = Instance(name_of(token), None)
                if reader.peek() == "#":
                    raise NetlistError(f"{path}: parameters on instance of {instance.cell} are not expected in a netlist")
                instance.name = name_of(reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = name_of(reader.take())
                    reader.take("(")
                    instance.pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise NetlistError(f"{path}: ports of {module.name} without a direction: {', '.join(missing[:4])}")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def read_cell_pins(folder, models=()):
    """Pin directions and ranges of the kit's cells and of the given models, under the names of every flavour."""
    pins = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.v")))
    if not paths:
        raise NetlistError(f"no cell models in {folder}")
    for path in paths + list(models):
        text = re.sub(r"//[^\n]*", " ", open(path, errors="replace").read())
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            found = {}
            for kind, width, names in re.findall(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*?)(?=;|\binput\b|\boutput\b|$)",
                                                 match[2] + ";" + match[3]):
                span = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("logic", "wire", "reg"):
                        found[name] = (kind, span)
            pins[match[1]] = found
    for name in list(pins):
        if VT_SUFFIX.search(name):
            for flavour in ("L", "R", "SL"):
                pins.setdefault(VT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", name), pins[name])
    return pins


class Connectivity:
    """Drivers, loads and pin nets of one module, by net bit."""

    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        self.pin_nets = {}
        self.cells = {}
        for bit in module.port_bits("input"):
            self.driver[self.find(bit)] = ("PORT", bit)
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("PORT", bit))
        for instance in module.instances:
            self.cells[instance.name] = instance.cell
            nets = self.pin_nets.setdefault(instance.name, {})
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    direction, pin_bit = self.pin_direction(instance, pin, index, len(bits), cell_pins, blocks)
                    if bit in ("0", "1", "x"):
                        nets[pin_bit] = bit
                        continue
                    net = self.find(bit)
                    nets[pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def pin_direction(instance, pin, index, width, cell_pins, blocks):
        if instance.cell in blocks:
            block = blocks[instance.cell]
            if pin not in block.directions:
                raise NetlistError(f"{instance.name}: {instance.cell} has no port {pin}")
            bits = block.bits_of(pin)
            if len(bits) != width:
                raise NetlistError(f"{instance.name}: port {pin} takes {len(bits)} bits, given {width}")
            return block.directions[pin], bits[index]
        pins = cell_pins.get(instance.cell)
        if pins is None:
            raise NetlistError(f"{instance.name}: cell {instance.cell} has no model")
        if pin not in pins:
            raise NetlistError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
        direction, span = pins[pin]
        if span is None:
            return direction, pin
        msb, lsb = span
        if width != abs(msb - lsb) + 1:
            raise NetlistError(f"{instance.name}: pin {pin} takes {abs(msb - lsb) + 1} bits, given {width}")
        return direction, f"{pin}[{msb - index if msb >= lsb else msb + index}]"

    def net_of(self, instance_name, pin_bit):
        return self.pin_nets.get(instance_name, {}).get(pin_bit)
