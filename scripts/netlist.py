import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.X)

FLOP = re.compile(r"__(s?e?df|sedf)")
SCAN_FLOP = re.compile(r"__(sdf|sedf)")
BUFFER = re.compile(r"__(buf(?!inv)|clkbuf|dlygate4sd|dlymetal6s|clkdlybuf4s|bufbuf|probe_p)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._connections = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)

    def connections(self):
        """Net bit to the list of (instance, pin, position) on it."""
        if self._connections is None:
            table = {}
            for instance, (cell, pins) in self.instances.items():
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        table.setdefault(net, []).append((instance, pin, position))
            self._connections = table
        return self._connections


def constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", text)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        binary = "".join("xxx" if d in "xX" else "zzz" if d in "zZ" else format(int(d, 8), "03b") for d in digits)
    else:
        binary = format(int(digits), "b")
    binary = binary.lower().rjust(width, "0")[-width:]
    return ["'%s" % bit for bit in binary]


class Parser:
    def __init__(self, text, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 40]))
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.index = 0
        self.text = text

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return "%s:%d" % (self.path, self.text.count("\n", 0, offset) + 1)

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError("%s: expected %r, found %r" % (self.where(), expected, value))
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: expected a name, found %r" % (self.where(), value))
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (self.where(), len(left), len(right)))
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            bits = constant_bits(value)
            if bits is None:
                raise NetlistError("%s: unsized constant %s" % (self.where(), value))
            return bits
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise NetlistError("%s: parameters on instance of %s" % (self.where(), cell))
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError("%s: instance %s twice" % (self.where(), name))
        module.instances[name] = (cell, pins)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            for name, module in Parser(text.read(), path).modules().items():
                if name in modules:
                    raise NetlistError("module %s is defined twice (%s)" % (name, path))
                modules[name] = module
    return modules


class Design:
    """A hierarchy of netlist modules, walked by instance paths."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError("no module %s among %s" % (top, ", ".join(sorted(modules))))
        self.modules = modules
        self.top = top
        self._drivers = {}

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def leaf_instances(self, path=()):
        module = self.module_at(path)
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                yield from self.leaf_instances(path + (name,))
            else:
                yield path + (name,), cell, pins

    def assign_sinks(self, module):
        if module.name not in self._drivers:
            table = {}
            for left, right in module.assigns:
                table.setdefault(right, []).append(left)
            self._drivers[module.name] = table
        return self._drivers[module.name]

    def inner_net(self, path, instance, pin, position):
        """The net inside instance that its pin bit reaches."""
        cell = self.module_at(path).instances[instance][0]
        return self.modules[cell].port_bits(pin)[position]

    def outer_net(self, path, port, position):
        """The net outside the instance at path that its port bit reaches, or None at the top."""
        if not path:
            return None
        parent = path[:-1]
        cell, pins = self.module_at(parent).instances[path[-1]]
        nets = pins.get(port, [])
        if position >= len(nets):
            return None
        return nets[position]

    def port_position(self, module, net):
        """(port, position) of a net that is a module port bit, else None."""
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if net in module.direction and net not in module.ranges:
            return net, 0
        if match and match.group(1) in module.direction:
            bits = module.port_bits(match.group(1))
            if net in bits:
                return match.group(1), bits.index(net)
        return None
