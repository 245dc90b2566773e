import os
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


def kit_model_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def kit_model_files():
    return sorted(kit_model_dir().glob("asap7sc7p5t_*_RVT_*.v"))


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand_name(name, self.widths)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def expand_name(name, widths):
    if name not in widths or widths[name] is None:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    if not match:
        return [f"1'b{int(token) & 1}"]
    size = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else f"{int(d, 8):03b}" for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return expand_name(name, module.widths)

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = identifier(self.take())
                    module.widths[name] = width
                    if token in DIRECTIONS:
                        module.ports[name] = token
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                master = identifier(token)
                name = identifier(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = identifier(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    text = Path(path).read_text()
    tokens = tokens_of(text)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        token = parser.peek()
        if token == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
