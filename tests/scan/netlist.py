import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")

# Output pins of the kit cells and of the register-file macros. Every other pin of theirs is an input.
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}          # pin -> list of net bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}        # declared buses of ports and wires
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for name in self.port_order
                if direction is None or self.ports[name][0] == direction
                for bit in self.bits(name)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
            for module in Parser(TOKEN.findall(text)).modules():
                self.modules[module.name] = module
        self._connectivity = {}

    def module(self, name):
        if name not in self.modules:
            raise NetlistError(f"no module {name} in the netlists")
        return self.modules[name]

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, ("input",))[0] == "output"
        return pin in CELL_OUTPUTS

    # Per net, its drivers and loads, each as (instance, pin, bit) or ("port", name).
    def connectivity(self, module):
        if module.name in self._connectivity:
            return self._connectivity[module.name]
        drivers = {}
        loads = {}
        for bit in module.port_bits("input"):
            drivers.setdefault(module.net(bit), []).append(("port", bit))
        for bit in module.port_bits("output"):
            loads.setdefault(module.net(bit), []).append(("port", bit))
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                output = self.is_output(instance.master, pin)
                for position, bit in enumerate(nets):
                    if bit is None:
                        continue
                    net = module.net(bit)
                    entry = (instance.name, pin, len(nets) - 1 - position)
                    (drivers if output else loads).setdefault(net, []).append(entry)
        self._connectivity[module.name] = (drivers, loads)
        return drivers, loads


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r} at token {self.at}, found {token!r}")
        self.at += 1
        return token

    def modules(self):
        while self.peek() is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.name(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(self.name(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    if source is not None and module.net(source) != module.net(target):
                        module.aliases[module.net(target)] = module.net(source)
            else:
                self.instance(module, self.name(token))

    def declaration(self, module, kind):
        span = self.range()
        while True:
            name = self.name(self.take())
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = (kind, *(span or (None, None)))
            if self.take() == ";":
                return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {master} in {module.name}")
        instance = Instance(self.name(self.take()), master)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            return [None] * width
        name = self.name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token
