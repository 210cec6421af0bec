# Structural Verilog and DEF netlist reader

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"""(?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<mark>[()\[\]{},;:.#=~])""",
    re.X,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}
STATEMENTS = {"parameter", "localparam", "defparam", "genvar", "integer", "real", "time", "specparam", "import",
              "timeunit", "timeprecision"}
SKIPPED_BLOCKS = {"specify": "endspecify", "primitive": "endprimitive", "function": "endfunction",
                  "task": "endtask", "table": "endtable", "generate": "endgenerate"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(strip_comments(text))]


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        return expand_name(port, self.ranges)


def expand_name(name, ranges):
    """Bits of a name, most significant first."""
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    match = re.match(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
    if width:
        width = int(width)
        bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index] if index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {word!r} near word {self.position}")
        self.position += 1
        return word

    def skip_statement(self):
        depth = 0
        while self.peek() is not None:
            word = self.take()
            if word in "({[":
                depth += 1
            elif word in ")}]":
                depth -= 1
            elif word == ";" and depth <= 0:
                return

    def skip_group(self):
        """Skip a bracketed group that starts at the current word."""
        opening = self.take()
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 1
        while depth:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, ranges):
        """Bits of a connection or assignment operand, most significant first."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = []
                    while True:
                        inner += self.expression(ranges)
                        if self.take() == "}":
                            break
                    bits += inner * count
                else:
                    bits += self.expression(ranges)
                if self.take() == "}":
                    return bits
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return expand_name(name, {name: (high, low)})
            self.take("]")
            return [f"{name}[{high}]"]
        return expand_name(name, ranges)

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif word in SKIPPED_BLOCKS:
                self.skip_block(word)
        return found

    def skip_block(self, word):
        end = SKIPPED_BLOCKS[word]
        while self.peek() is not None and self.take() != end:
            pass

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise ValueError(f"netlist: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in SKIPPED_BLOCKS:
                self.take()
                self.skip_block(word)
            elif word in DECLARATIONS:
                self.declaration(module)
            elif word in STATEMENTS:
                self.skip_statement()
            elif word == "assign":
                self.take()
                left = self.expression(module.ranges)
                self.take("=")
                if self.peek() in ("~", "("):
                    self.skip_statement()
                    continue
                right = self.expression(module.ranges)
                self.take(";")
                module.assigns.append((left, right))
            elif re.fullmatch(r"[A-Za-z_\\].*", word):
                self.instance(module)
            else:
                self.skip_statement()

    def header(self, module):
        """Port list, plain names or declarations."""
        self.take("(")
        direction = None
        port_range = None
        while self.peek() != ")":
            word = self.take()
            if word in DIRECTIONS:
                direction = word
                port_range = None
            elif word in DECLARATIONS:
                continue
            elif word == "[":
                self.position -= 1
                port_range = self.range()
            elif word == ",":
                continue
            else:
                module.ports.append(word)
                if direction:
                    module.directions[word] = direction
                    if port_range:
                        module.ranges[word] = port_range
        self.take(")")

    def declaration(self, module):
        kind = self.take()
        declared_range = None
        while self.peek() != ";":
            word = self.peek()
            if word in DECLARATIONS or word in ("signed", "unsigned"):
                self.take()
            elif word == "[":
                declared_range = self.range()
            elif word == ",":
                self.take()
            elif word == "=":
                self.skip_statement()
                return
            else:
                name = self.take()
                if declared_range:
                    module.ranges[name] = declared_range
                if kind in DIRECTIONS:
                    module.directions[name] = kind
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.skip_statement()
            return
        name = self.take()
        if self.peek() == "[":
            self.range()
        if self.peek() != "(":
            self.skip_statement()
            return
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                self.skip_statement()
                return
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module.ranges)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_verilog(paths):
    """Modules of one or more netlists, later files overriding earlier ones."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens(handle.read())).modules())
    return modules


def read_def_components(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    return (design.group(1) if design else None), components


def pin_directions(paths):
    """Pin directions of the cells and models in Verilog source files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for part in (header, body):
                for declared in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|;|$)",
                                            part, re.S):
                    direction, names = declared.groups()
                    names = re.sub(r"\[[^\]]*\]", " ", names)
                    for word in re.findall(r"[A-Za-z_]\w*", names):
                        if word not in DECLARATIONS and word not in ("signed", "unsigned"):
                            pins[word] = direction
            directions[name] = pins
    return directions


class Flat:
    """A design flattened to leaf cells, nets joined through ports and assignments."""

    def __init__(self, modules, top):
        if top not in modules:
            raise ValueError(f"netlist: no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.visit(self.top, "")

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep constants and the top's names as the net's name
            if second.startswith("1'b") or "/" not in second and "/" in first:
                first, second = second, first
            self.parent[second] = first

    def visit(self, module, prefix):
        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.join(local(source), local(target))
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is None:
                pins = {pin: [local(bit) for bit in bits] for pin, bits in instance.pins.items()}
                self.cells.append((prefix + instance.name, instance.cell, pins))
                continue
            inner = f"{prefix}{instance.name}/"
            for pin, bits in instance.pins.items():
                port_bits = child.port_bits(pin)
                for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                    self.join(local(bit), inner + port_bit)
            self.visit(child, inner)

    def net(self, name):
        return self.find(name)
