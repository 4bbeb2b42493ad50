"""Gate-level Verilog and Liberty reading for the project's own checks."""
import re


class NetlistError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}
        self.functions = {}
        self.state = None          # "ff" or "latch"
        self.state_nodes = ()
        self.next_state = ""
        self.data_in = ""
        self.clock_pin = None      # the clock input of a clock gate
        self.gate_output = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def follower(self):
        """For a buffer or inverter: (input pin, output pin, inverts)."""
        outputs = self.outputs()
        inputs = self.inputs()
        if self.state or len(outputs) != 1 or len(inputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = pin_depth = state_depth = None
        pin = None
        for line in text.split("\n"):
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if match:
                kind, argument = match.groups()
                if kind == "cell" and depth == 1:
                    cell = Cell(argument.strip())
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell and kind == "pin" and pin is None:
                    pin = argument.strip()
                    pin_depth = depth
                elif cell and kind in ("ff", "latch") and depth == cell_depth + 1:
                    cell.state = kind
                    cell.state_nodes = tuple(part.strip() for part in argument.split(","))
                    state_depth = depth
            elif cell:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.groups()
                    if pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value.strip()
                        elif key == "clock_gate_clock_pin" and value.strip() == "true":
                            cell.clock_pin = pin
                        elif key == "clock_gate_out_pin" and value.strip() == "true":
                            cell.gate_output = pin
                    elif state_depth is not None and depth == state_depth + 1:
                        if key == "next_state":
                            cell.next_state = value.strip()
                        elif key == "data_in":
                            cell.data_in = value.strip()
                    elif depth == cell_depth + 1 and key == "area":
                        cell.area = float(value)
            depth += opened - closed
            if pin is not None and depth <= pin_depth:
                pin = None
            if state_depth is not None and depth <= state_depth:
                state_depth = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise NetlistError(f"no cells read from {', '.join(paths)}")
    return cells


# VERILOG
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} near {text[match.start():match.start() + 60]!r}")
        found.append(match.group())
    return found


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(\S+)", token)
    if not match:
        value = int(token)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []          # (left bits, right bits)
        self.instances = []        # (master, name, {pin: bits})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.position -= 1
                    self.declaration(module, ansi=True)
                elif token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module, ansi=False):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            token = self.peek()
            if token == ",":
                self.take()
                if ansi and self.peek() in ("input", "output", "inout"):
                    return
                continue
            if ansi and token == ")":
                return
            self.take(";")
            return

    def skip_group(self):
        self.take("#")
        self.take("(")
        level = 1
        while level:
            token = self.take()
            level += {"(": 1, ")": -1}.get(token, 0)

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens_of(handle.read())).modules())
    return modules


# FLAT DESIGN
class Design:
    """Leaf instances and nets of a netlist hierarchy, with every module port joined
    to the net that its parent connects."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise NetlistError(f"module {top} not in the netlists")
        self.cells = cells
        self.parent = {}
        self.instances = {}        # flat name: (master, {pin: net})
        self.ports = {}            # top port bit: (direction, net)
        self.macros = set()        # hierarchical instances that were flattened
        top_module = modules[top]
        for port in top_module.ports:
            for bit in top_module.bits(port):
                self.ports[bit] = (top_module.directions.get(port, "input"), self.find(bit))
        self.expand(modules, top_module, "")
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                root = self.find(net)
                if cell and cell.directions.get(pin) == "output":
                    self.driver.setdefault(root, []).append((name, pin))
                else:
                    self.loads.setdefault(root, []).append((name, pin))
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver.setdefault(self.find(net), []).append(("PORT", bit))

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second in ("0", "1", "x"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, modules, module, prefix):
        def flat(bit):
            return bit if bit in ("0", "1", "x") else prefix + bit

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(flat(left_bit), flat(right_bit))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                self.macros.add(path)
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        self.join(f"{path}/{port_bit}", flat(bit))
                self.expand(modules, child, path + "/")
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = flat(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = flat(bit)
                self.instances[path] = (master, connections)

    def net_of(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins:
            raise NetlistError(f"{instance} ({master}) has no connection on {pin}")
        return self.find(pins[pin])

    def driver_of(self, net):
        net = self.find(net)
        if net in ("0", "1", "x"):
            return ("CONSTANT", net)
        drivers = self.driver.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]
