"""Functional ECO patch: the fan-in cones of the changed register inputs and output
ports, and of the registers that only the patched design has, taken from a newly
synthesized netlist and written as Tcl edits of the routed database for
flow/common/eco.tcl. A patched net whose function the routed design already has
is used where it is, and a changed point takes one gate over its routed net where
that is cheaper than its cone."""
import argparse
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck"))
from netlist import Design, NetlistError, read_liberty, read_verilog  # noqa: E402


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LIBERTY
def add_bus_directions(cells, paths, modules):
    """Directions of bus bits, which the Liberty reader leaves out for macros."""
    buses = {}
    for path in paths:
        cell = bus = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)', line)
                if match:
                    cell, bus = match.group(1), None
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)', line)
                if match:
                    bus = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and bus:
                    buses[(cell, bus)] = match.group(1)
                    bus = None
    for module in modules:
        for master, _, pins in module.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if pin in cell.directions or (master, pin) not in buses:
                    continue
                for index in range(len(bits)):
                    cell.directions[f"{pin}[{index}]"] = buses[(master, pin)]


def read_clock_pins(paths):
    """Pins named by clocked_on, or marked as clocks, in each cell."""
    clocks = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*clocked_on\s*:\s*"?([^";]+)', line)
                if match and cell:
                    clocks.setdefault(cell, set()).update(re.findall(r"[A-Za-z_]\w*", match.group(1)))
                    continue
                if cell and pin and re.match(r"\s*clock\s*:\s*true\b", line):
                    clocks.setdefault(cell, set()).add(pin)
    return clocks


# FUNCTION STRINGS
# Inversion binds tightest, then XOR, then AND (&, * or a space), then OR (| or +).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'&*|+^()])")


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read the function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.variables = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"function {self.text!r} ends early")
        self.position += 1
        return token

    def parse(self):
        code = self.alternatives()
        if self.peek() is not None:
            raise NetlistError(f"unexpected {self.peek()!r} in the function {self.text!r}")
        return code

    def alternatives(self):
        terms = [self.product()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.unary()})"
        code = self.primary()
        while self.peek() == "'":
            self.take()
            code = f"(M ^ {code})"
        return code

    def primary(self):
        token = self.take()
        if token == "(":
            code = self.alternatives()
            if self.take() != ")":
                raise NetlistError(f"unbalanced parentheses in the function {self.text!r}")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"unexpected {token!r} in the function {self.text!r}")
        if token not in self.variables:
            self.variables.append(token)
        return f"v{self.variables.index(token)}"


def compile_function(text):
    """(variables, function of the mask and the variables' bit vectors)."""
    parser = FunctionParser(text)
    code = parser.parse()
    arguments = "".join(f", v{index}" for index in range(len(parser.variables)))
    return parser.variables, eval(f"lambda M{arguments}: {code}")


# CELL MODELS
class Output:
    def __init__(self, kind, variables=(), function=None):
        self.kind = kind           # "gate", "state" or "leaf"
        self.variables = variables
        self.function = function


class Model:
    def __init__(self, cell, clock_pins):
        self.cell = cell
        self.clock_pins = clock_pins
        self.outputs = {}
        self.sequential = cell is not None and cell.state is not None
        if cell is None:
            return
        for pin in cell.outputs():
            text = cell.functions.get(pin)
            if text is None or cell.clock_pin is not None:
                self.outputs[pin] = Output("leaf")
                continue
            variables, function = compile_function(text)
            if self.sequential and set(variables) <= set(cell.state_nodes):
                self.outputs[pin] = Output("state", variables, function)
            elif not self.sequential and set(variables) <= set(cell.inputs()):
                self.outputs[pin] = Output("gate", variables, function)
            else:
                self.outputs[pin] = Output("leaf")

    def follower(self):
        if self.cell is None or self.sequential or self.cell.clock_pin is not None:
            return None
        return self.cell.follower()

    def constant(self, pin):
        output = self.outputs.get(pin)
        if output is None or output.kind != "gate" or output.variables:
            return None
        return output.function(1)


# NETLIST VIEW
class View:
    """Instances by plain name, each net's drivers and the top ports, in a form that
    the edits can be applied to."""

    def __init__(self, design, models):
        self.models = models
        self.instances = {plain(name): (master, {pin: design.find(net) for pin, net in pins.items()})
                          for name, (master, pins) in design.instances.items()}
        self.ports = {bit: (direction, design.find(net)) for bit, (direction, net) in design.ports.items()}
        self.driver = {}
        self.loads = {}
        self.state_names = {}      # new register: the patched register it stands for
        for name, (master, pins) in self.instances.items():
            model = models[master]
            for pin, net in pins.items():
                if pin in model.outputs:
                    self.driver.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver.setdefault(net, []).append(("PORT", bit))

    def copy(self):
        view = View.__new__(View)
        view.models = self.models
        view.instances = dict(self.instances)
        view.ports = dict(self.ports)
        view.driver = {net: list(drivers) for net, drivers in self.driver.items()}
        view.loads = {net: list(loads) for net, loads in self.loads.items()}
        view.state_names = dict(self.state_names)
        return view

    def only_driver(self, net):
        drivers = self.driver.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def net_of(self, instance, pin):
        if instance not in self.instances:
            raise NetlistError(f"no instance {instance}")
        master, pins = self.instances[instance]
        if pin not in pins:
            raise NetlistError(f"{instance} ({master}) has no connection on {pin}")
        return pins[pin]

    def connect(self, instance, pin, net):
        master, pins = self.instances[instance]
        old = pins.get(pin)
        table = self.driver if pin in self.models[master].outputs else self.loads
        if old is not None:
            table[old] = [entry for entry in table.get(old, []) if entry != (instance, pin)]
        pins = dict(pins)
        pins[pin] = net
        self.instances[instance] = (master, pins)
        table.setdefault(net, []).append((instance, pin))

    def source(self, net):
        """("constant", bit), ("leaf", key), ("gate", instance, output) or None."""
        if net in ("0", "1"):
            return ("constant", int(net))
        driver = self.only_driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return ("leaf", ("port", pin))
        master, _ = self.instances[instance]
        output = self.models[master].outputs[pin]
        if output.kind == "gate":
            return ("gate", instance, pin)
        if output.kind == "state":
            return ("state", instance, pin)
        return ("leaf", ("pin", instance, pin))

    def support(self, net):
        """Leaves of a net's fan-in cone in depth-first order, or None where the
        cone is open."""
        found = {}
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source is None:
                return None
            if source[0] == "leaf":
                found[source[1]] = True
            elif source[0] == "state":
                found[("state", self.state_names.get(source[1], source[1]))] = True
            elif source[0] == "gate":
                master, pins = self.instances[source[1]]
                variables = self.models[master].outputs[source[2]].variables
                if any(variable not in pins for variable in variables):
                    return None
                work += [pins[variable] for variable in reversed(variables)]
        return list(found)


# SIMULATION
class Simulator:
    """Values of nets, either as bit vectors (bit k is the net in pattern k) or as
    decision diagrams, depending on what the leaves are."""

    def __init__(self, view, mask, leaf_value):
        self.view = view
        self.mask = mask
        self.leaf_value = leaf_value
        self.memo = {}

    def leaf(self, source):
        kind, instance, pin = source
        master, _ = self.view.instances[instance]
        model = self.view.models[master]
        output = model.outputs[pin]
        state = self.leaf_value(("state", self.view.state_names.get(instance, instance)))
        values = [state if node == model.cell.state_nodes[0] else self.mask ^ state for node in output.variables]
        return output.function(self.mask, *values)

    def value(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.view.source(current)
            if source is None:
                memo[current] = None
            elif source[0] == "constant":
                memo[current] = self.mask if source[1] else self.mask ^ self.mask
            elif source[0] == "leaf":
                memo[current] = self.leaf_value(source[1])
            elif source[0] == "state":
                memo[current] = self.leaf(source)
            else:
                master, pins = self.view.instances[source[1]]
                output = self.view.models[master].outputs[source[2]]
                inputs = [pins.get(variable) for variable in output.variables]
                pending = [item for item in inputs if item is not None and item not in memo]
                if pending and current in waiting:
                    memo[current] = None            # combinational loop
                elif pending:
                    waiting.add(current)
                    stack.extend(pending)
                    continue
                else:
                    values = [memo.get(item) for item in inputs]
                    if None in inputs or any(item is None for item in values):
                        memo[current] = None
                    else:
                        memo[current] = output.function(self.mask, *values)
            waiting.discard(current)
            stack.pop()
        return memo[net]


class Patterns:
    """Leaf values: held ports as constants, others random by name, so that both
    netlists see the same value on a shared leaf. Directed patterns, each a partial
    assignment of leaves, follow the random ones."""

    def __init__(self, width, seed, held, bias=1, directed=()):
        self.random_width = width
        self.width = width + len(directed)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.held = held
        self.bias = bias
        self.directed = list(directed)
        self.cache = {}

    def __call__(self, key):
        if key[0] == "port" and key[1] in self.held:
            return self.mask if self.held[key[1]] else 0
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key!r}")
            value = generator.getrandbits(self.random_width)
            for _ in range(self.bias - 1):
                value &= generator.getrandbits(self.random_width)
            for index, assignment in enumerate(self.directed):
                if assignment.get(key, generator.getrandbits(1)):
                    value |= 1 << (self.random_width + index)
            self.cache[key] = value
        return self.cache[key]


def exhaustive_patterns(keys, held):
    """Every combination of the given leaves, one per bit position."""
    width = 1 << len(keys)
    mask = (1 << width) - 1
    values = {}
    for index, key in enumerate(keys):
        run = 1 << index
        unit = ((1 << run) - 1) << run
        period = 2 * run
        while period < width:
            unit |= unit << period
            period *= 2
        values[key] = unit

    def leaf_value(key):
        if key[0] == "port" and key[1] in held:
            return mask if held[key[1]] else 0
        if key not in values:
            raise NetlistError(f"leaf {key} is outside the support")
        return values[key]

    return mask, leaf_value


# DECISION DIAGRAMS
class TooLarge(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams over the leaves of a few cones."""

    def __init__(self, limit):
        self.limit = limit
        self.level = [1 << 30, 1 << 30]         # 0 and 1 are the terminals
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.level) >= self.limit:
                raise TooLarge()
            found = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.level[f], self.level[g], self.level[h])
        branches = []
        for side in (self.low, self.high):
            branches.append(self.ite(*[side[item] if self.level[item] == top else item for item in (f, g, h)]))
        found = self.node(top, *branches)
        self.cache[key] = found
        return found

    def path(self, root, generator):
        """A random assignment of levels that makes a diagram true."""
        assignment = {}
        node = root
        while node > 1:
            choices = [bit for bit, child in enumerate((self.low[node], self.high[node])) if child != 0]
            bit = generator.choice(choices)
            assignment[self.level[node]] = bit
            node = self.high[node] if bit else self.low[node]
        return assignment


class Function:
    """A decision diagram node that takes the operators of the bit vectors."""
    __slots__ = ("diagrams", "node")

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def other(self, item):
        if isinstance(item, Function):
            return item.node
        if item == 0:
            return 0
        raise TypeError(f"cannot combine a decision diagram with {item!r}")

    def __and__(self, item):
        return Function(self.diagrams, self.diagrams.ite(self.node, self.other(item), 0))

    def __or__(self, item):
        return Function(self.diagrams, self.diagrams.ite(self.node, 1, self.other(item)))

    def __xor__(self, item):
        item = self.other(item)
        return Function(self.diagrams, self.diagrams.ite(self.node, self.diagrams.ite(item, 0, 1), item))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __eq__(self, item):
        return item.node == self.node if isinstance(item, Function) else item == 0 and self.node == 0

    def __ne__(self, item):
        return not self.__eq__(item)

    def __hash__(self):
        return self.node


def bit_index(key):
    name = key[-1] if key[0] == "pin" else key[1]
    found = re.findall(r"\[(\d+)\]", name)
    return int(found[-1]) if found else -1


# Variable orders that are tried in turn. Datapath cones, such as a compare of two
# counters, stay small only with the operands' bits interleaved, which the names
# give and the depth-first order often does not.
ORDERS = (
    lambda leaves: leaves,
    lambda leaves: sorted(leaves, key=lambda key: (bit_index(key), repr(key))),
    lambda leaves: sorted(leaves, key=lambda key: (bit_index(key) % 16, bit_index(key), repr(key))),
    lambda leaves: sorted(leaves, key=lambda key: (bit_index(key) % 8, bit_index(key), repr(key))),
)


class Comparison:
    """Whether a net has the function of a gate over other nets, which may lie in
    other views. The answer is True or False where it is proven, by every leaf
    combination or by decision diagrams, and None where the diagrams grow too
    large and only random patterns found no difference."""

    def __init__(self, held, seed, limit, width, nodes):
        self.held = held
        self.seed = seed
        self.limit = limit
        self.width = width
        self.nodes = nodes
        self.orders = {}           # leaf set: the order that worked, or None where none did

    def leaves(self, items):
        found = {}
        for view, net in items:
            support = view.support(net)
            if support is None:
                return None
            for key in support:
                if not (key[0] == "port" and key[1] in self.held):
                    found[key] = True
        return list(found)

    def diagrams(self, leaves, items):
        """Decision diagrams of the nets, in the first order that keeps them small."""
        known = self.orders.get(frozenset(leaves), 0)
        if known is None:
            raise TooLarge()
        for index in [known] + [index for index in range(len(ORDERS)) if index != known]:
            order = ORDERS[index](leaves)
            diagrams = Diagrams(self.nodes)
            true = Function(diagrams, 1)
            variables = {key: Function(diagrams, diagrams.node(level, 0, 1)) for level, key in enumerate(order)}

            def leaf_value(key):
                if key[0] == "port" and key[1] in self.held:
                    return true if self.held[key[1]] else true ^ true
                return variables[key]

            simulators = {}
            try:
                values = []
                for view, net in items:
                    if id(view) not in simulators:
                        simulators[id(view)] = Simulator(view, true, leaf_value)
                    value = simulators[id(view)].value(net)
                    values.append(None if value is None else true & value)
            except TooLarge:
                continue
            self.orders[frozenset(leaves)] = index
            return diagrams, true, order, values
        self.orders[frozenset(leaves)] = None
        raise TooLarge()

    def agree(self, first_view, first_net, second_view, second_net):
        return self.agree_with(first_view, first_net, [(second_view, second_net, False)], lambda mask, value: value)

    def agree_with(self, view, net, inputs, function):
        items = [(view, net)] + [(entry[0], entry[1]) for entry in inputs]
        leaves = self.leaves(items)
        if leaves is None:
            return False, "an open cone"
        if len(leaves) <= self.limit:
            method = f"every combination of {len(leaves)} leaves"
            return self.compare([exhaustive_patterns(leaves, self.held)], view, net, inputs, function), method
        try:
            _, true, _, values = self.diagrams(leaves, items)
        except TooLarge:
            rounds = []
            for index, bias in enumerate((1, 1, 2, 3)):
                patterns = Patterns(self.width, f"{self.seed}/{index}", self.held, bias)
                rounds.append((patterns.mask, patterns))
            method = f"random patterns over {len(leaves)} leaves, unproven"
            return (None if self.compare(rounds, view, net, inputs, function) else False), method
        method = f"decision diagrams over {len(leaves)} leaves"
        if any(value is None for value in values):
            return False, method
        target, *values = values
        values = [true ^ value if inverted else value for value, (_, _, inverted) in zip(values, inputs)]
        return function(true, *values) == target, method

    def compare(self, rounds, view, net, inputs, function):
        for mask, leaf_value in rounds:
            simulators = {}

            def value(item_view, item_net):
                if id(item_view) not in simulators:
                    simulators[id(item_view)] = Simulator(item_view, mask, leaf_value)
                return simulators[id(item_view)].value(item_net)

            target = value(view, net)
            values = [value(item_view, item_net) for item_view, item_net, _ in inputs]
            if target is None or any(item is None for item in values):
                return False
            values = [mask ^ item if inverted else item for item, (_, _, inverted) in zip(values, inputs)]
            if function(mask, *values) != target:
                return False
        return True

    def differences(self, first_view, first_net, second_view, second_net, count):
        """Leaf assignments under which two nets differ, at most count of them, or
        None where the diagrams grow too large."""
        items = [(first_view, first_net), (second_view, second_net)]
        leaves = self.leaves(items)
        if leaves is None:
            return None
        try:
            diagrams, true, order, (first, second) = self.diagrams(leaves, items)
        except TooLarge:
            return None
        if first is None or second is None:
            return None
        difference = (first ^ second).node
        if difference == 0:
            return []
        generator = random.Random(f"{self.seed}:{first_net}")
        found = []
        for _ in range(count):
            assignment = diagrams.path(difference, generator)
            found.append({order[level]: bit for level, bit in assignment.items()})
        return found


# PATCH
class Option:
    """A net that a new gate can read: where it comes from and what it costs."""

    def __init__(self, value, view, net, inverted, needed):
        self.value = value
        self.view = view
        self.net = net
        self.inverted = inverted
        self.needed = needed       # patched gates to build, and inverters as ("inverter", view, net)


class Patch:
    def __init__(self, patched, routed, arguments, comparison, patched_values, routed_values, routed_table):
        self.patched = patched
        self.routed = routed
        self.prefix = arguments.prefix
        self.reuse = not arguments.no_reuse
        self.comparison = comparison
        self.patched_values = patched_values
        self.routed_values = routed_values
        self.routed_table = routed_table
        self.mask = patched_values.mask
        self.edits = []
        self.cells = []            # (name, master, origin)
        self.new_registers = {}    # patched register: (new name, clock pin, clock port)
        self.new_nets = {}         # patched net: new name
        self.net_count = 0
        self.built_values = {}     # value: patched nets built
        self.references = {}
        self.inverters = {}        # (view, net): net of the new inverter
        self.matches = {}
        self.needs = {}
        self.reused = []           # (patched net, reference, method)
        self.refused = 0           # value matches that the comparison turned down

    # Lookup
    def constant(self, net):
        if net in ("0", "1"):
            return int(net)
        driver = self.patched.only_driver(net)
        if driver and driver[0] != "PORT":
            return self.patched.models[self.patched.instances[driver[0]][0]].constant(driver[1])
        return None

    def routed_reference(self, net):
        instance, pin = self.routed.only_driver(net)
        return ("port", pin) if instance == "PORT" else ("pin", instance, pin)

    def find_routed(self, net, value=None):
        """A routed net with the function of a patched net, or of its complement."""
        key = (net, value)
        if key not in self.matches:
            self.matches[key] = None, None
            value = self.patched_values.value(net) if value is None else value
            inverted = value != self.patched_values.value(net)
            for candidate in self.routed_table.get(value, []):
                agreed, method = self.comparison.agree_with(
                    self.patched, net, [(self.routed, candidate, inverted)], lambda mask, item: item)
                if agreed:
                    self.matches[key] = candidate, method
                    break
                self.refused += 1
        return self.matches[key]

    def find_built(self, net):
        value = self.patched_values.value(net)
        for other in self.built_values.get(value, []):
            if self.comparison.agree(self.patched, net, self.patched, other)[0]:
                return other
        return None

    def gate_driver(self, net):
        """The patched gate that must be built for a net, or None where the net is
        a constant, a start point or a net that the routed design has."""
        if net in self.new_nets or net in ("0", "1", "x") or self.constant(net) is not None:
            return None
        driver = self.patched.only_driver(net)
        if driver is None or driver[0] == "PORT" or self.patched.source(net)[0] != "gate":
            return None
        if self.reuse:
            value = self.patched_values.value(net)
            if value in (0, self.mask) and self.comparison.agree(self.patched, net, self.patched, str(value & 1))[0]:
                return None
            if self.find_routed(net)[0] is not None or self.find_built(net) is not None:
                return None
        return driver[0]

    def needed(self, net):
        """Patched gates that referencing a net would build, or the inverter that
        stands for them where the routed design has the complement."""
        if net not in self.needs:
            self.needs[net] = frozenset()
            found = self.build_set(net)
            complement = self.routed_complement(net) if len(found) > 1 else None
            if complement is not None:
                found = self.inverter_cost(self.routed, complement)
            self.needs[net] = found
        return self.needs[net]

    def build_set(self, net):
        instance = self.gate_driver(net)
        if instance is None:
            return frozenset()
        follower = self.follower_input(instance)
        if follower is not None:
            return self.needed(follower)
        found = {instance}
        master, pins = self.patched.instances[instance]
        for pin in self.patched.models[master].cell.inputs():
            if pin in pins:
                found |= self.needed(pins[pin])
        return frozenset(found)

    def routed_complement(self, net):
        value = self.patched_values.value(net)
        if not self.reuse or value is None:
            return None
        return self.find_routed(net, self.mask ^ value)[0]

    def follower_input(self, instance):
        if not self.reuse:
            return None
        master, pins = self.patched.instances[instance]
        follower = self.patched.models[master].follower()
        if follower and not follower[2] and follower[0] in pins:
            return pins[follower[0]]
        return None

    # References
    def reference(self, net):
        if net not in self.references:
            self.references[net] = self.make_reference(net)
        return self.references[net]

    def make_reference(self, net):
        if net in self.new_nets:
            return ("net", self.new_nets[net])
        if net == "x":
            raise NetlistError("the patch needs an unknown constant")
        constant = self.constant(net)
        if constant is not None:
            return ("tie", str(constant))
        driver = self.patched.only_driver(net)
        if driver is None:
            raise NetlistError(f"net {net} of the patched netlist has {len(self.patched.driver.get(net, []))} drivers")
        instance, pin = driver
        if instance == "PORT":
            if pin not in self.routed.ports:
                raise NetlistError(f"port {pin} drives the patch but is not in the routed design")
            return ("port", pin)
        if self.patched.source(net)[0] != "gate":
            if instance in self.new_registers:
                raise NetlistError(f"output {pin} of the new register {instance} has no net")
            if instance not in self.routed.instances:
                raise NetlistError(f"{instance} drives the patch but is not in the routed design")
            return ("pin", instance, pin)

        if self.reuse:
            value = self.patched_values.value(net)
            if value in (0, self.mask) and self.comparison.agree(self.patched, net, self.patched, str(value & 1))[0]:
                return ("tie", str(value & 1))
            candidate, method = self.find_routed(net)
            if candidate is not None:
                reference = self.routed_reference(candidate)
                self.reused.append((net, reference, method))
                return reference
            other = self.find_built(net)
            if other is not None:
                return ("net", self.new_nets[other])
            follower = self.follower_input(instance)
            if follower is not None:
                # A buffer of the patched netlist is only drive strength.
                return self.reference(follower)
            if len(self.build_set(net)) > 1 and self.routed_complement(net) is not None:
                complement, method = self.find_routed(net, self.mask ^ value)
                if complement is not None:
                    self.reused.append((net, ("inverted",) + self.routed_reference(complement), method))
                    return self.option_reference(Option(value, self.routed, complement, True, frozenset()),
                                                 f"patched net {plain(net)}")
        self.build(instance)
        return ("net", self.new_nets[net])

    # New cells
    def add_cell(self, master, origin):
        name = f"{self.prefix}_cell_{len(self.cells)}"
        self.cells.append((name, master, origin))
        self.edits.append(f"eco_add_cell {{{name}}} {master}")
        return name

    def add_net(self, cell, pin):
        net = f"{self.prefix}_net_{self.net_count}"
        self.net_count += 1
        self.edits.append(f"eco_add_net {{{net}}}")
        self.edits.append(f"eco_connect {{{cell}}} {pin} net {{{net}}}")
        return net

    def add_outputs(self, instance, name):
        master, pins = self.patched.instances[instance]
        for pin in self.patched.models[master].cell.outputs():
            if pin not in pins:
                continue
            net = pins[pin]
            self.new_nets[net] = self.add_net(name, pin)
            value = self.patched_values.value(net)
            if value is not None:
                self.built_values.setdefault(value, []).append(net)

    def connect_inputs(self, instance, name, skipped=()):
        master, pins = self.patched.instances[instance]
        for pin in sorted(self.patched.models[master].cell.inputs()):
            if pin in skipped:
                continue
            if pin not in pins:
                raise NetlistError(f"input {pin} of {instance} ({master}) is open in the patched netlist")
            self.edits.append(f"eco_connect {{{name}}} {pin} {words(self.reference(pins[pin]))}")

    def build(self, instance):
        master, _ = self.patched.instances[instance]
        name = self.add_cell(master, f"patched netlist {instance}")
        self.add_outputs(instance, name)
        self.connect_inputs(instance, name)

    def declare_register(self, instance):
        master, _ = self.patched.instances[instance]
        name = f"{self.prefix}_register_{len(self.new_registers)}"
        clock_pins = sorted(self.patched.models[master].clock_pins)
        if len(clock_pins) != 1:
            raise NetlistError(f"{instance} ({master}) has {len(clock_pins)} clock pins")
        self.new_registers[instance] = (name, clock_pins[0], clock_port(self.patched, instance, clock_pins[0]))
        self.edits.append(f"# register {name} {instance}")
        self.edits.append(f"eco_add_cell {{{name}}} {master}")
        self.add_outputs(instance, name)

    def connect_register(self, instance):
        name, clock_pin, port = self.new_registers[instance]
        self.edits.append(f"eco_connect {{{name}}} {clock_pin} clock {{{port}}}")
        self.connect_inputs(instance, name, skipped=(clock_pin,))

    # Changed points
    def gates(self):
        """One master of each function of one to three inputs that the patched
        netlist uses, the smallest of each."""
        found = {}
        for master, _ in self.patched.instances.values():
            model = self.patched.models[master]
            if model.cell is None or model.sequential or model.cell.clock_pin or len(model.outputs) != 1:
                continue
            output = next(iter(model.outputs.values()))
            count = len(output.variables)
            if output.kind != "gate" or not 1 <= count <= 3 or (model.follower() and not model.follower()[2]):
                continue
            table = tuple(output.function(1, *[(index >> bit) & 1 for bit in range(count)])
                          for index in range(1 << count))
            if table not in found or model.cell.area < found[table][0].cell.area:
                found[table] = (model, master)
        return sorted(((model, master) for model, master in found.values()), key=lambda item: item[1])

    def inverter(self):
        for model, master in self.gates():
            if len(next(iter(model.outputs.values())).variables) == 1:
                return master
        raise NetlistError("the patched netlist uses no inverter")

    def options(self, net, limit=300):
        """Nets of the patched cone that a gate at a changed point could read,
        each also inverted, with the gates that they need."""
        found = []
        seen = set()
        work = [net]
        while work and len(seen) < limit:
            current = work.pop(0)
            if current in seen:
                continue
            seen.add(current)
            value = self.patched_values.value(current)
            if value is None:
                continue
            needed = self.needed(current)
            if current != net:
                found.append(Option(value, self.patched, current, False, needed))
                complement, _ = self.find_routed(current, self.mask ^ value)
                if complement is not None:
                    found.append(Option(self.mask ^ value, self.routed, complement, False, frozenset()))
                else:
                    found.append(Option(self.mask ^ value, self.patched, current, True,
                                        needed | self.inverter_cost(self.patched, current)))
            source = self.patched.source(current)
            if source and source[0] == "gate" and needed:
                master, pins = self.patched.instances[source[1]]
                work += [pins[variable] for variable in self.patched.models[master].outputs[source[2]].variables
                         if variable in pins]
        return found

    def rectify(self, net, current, tries=8):
        """The cheapest single gate that makes the patched function from the
        routed net at the point and nets of the patched cone, where that costs
        fewer gates than building the cone."""
        target = self.patched_values.value(net)
        old = self.routed_values.value(current)
        if target is None or old is None:
            return None
        direct = len(self.needed(net))
        options = self.options(net)
        complement = self.find_routed_complement(current)
        olds = [Option(old, self.routed, current, False, frozenset())]
        if complement is not None:
            olds.append(Option(self.mask ^ old, self.routed, complement, False, frozenset()))
        else:
            olds.append(Option(self.mask ^ old, self.routed, current, True, self.inverter_cost(self.routed, current)))
        mask = self.mask
        found = []
        for model, master in self.gates():
            output = next(iter(model.outputs.values()))
            count = len(output.variables)
            if count == 1:
                continue
            for position in range(count):
                for first in olds:
                    def evaluate(*values):
                        values = list(values)
                        values.insert(position, first.value)
                        return output.function(mask, *values)

                    def search(chosen, needed):
                        remaining = count - 1 - len(chosen)
                        fixed = [item.value for item in chosen]
                        low = evaluate(*fixed, *([0] * remaining))
                        high = evaluate(*fixed, *([mask] * remaining))
                        if remaining == 0:
                            if low == target:
                                found.append((1 + len(needed), master, position, first, list(chosen)))
                            return
                        care = low ^ high
                        if remaining == 1 and (low ^ target) & (mask ^ care):
                            return
                        wanted = (mask ^ (target ^ high)) & care
                        for option in options:
                            more = needed | option.needed
                            if 1 + len(more) >= direct:
                                continue
                            if remaining == 1 and (option.value ^ wanted) & care:
                                continue
                            search(chosen + [option], more)

                    search([], first.needed)

        # Signatures only suggest a gate, and the comparison must prove it.
        found.sort(key=lambda item: (item[0], item[1], item[2]))
        for cost, master, position, first, chosen in found[:tries]:
            inputs = chosen[:]
            inputs.insert(position, first)
            function = next(iter(self.patched.models[master].outputs.values())).function
            agreed, method = self.comparison.agree_with(
                self.patched, net, [(item.view, item.net, item.inverted) for item in inputs], function)
            if agreed:
                return master, inputs, method
            self.refused += 1
        return None

    def find_routed_complement(self, net):
        value = self.routed_values.value(net)
        for candidate in self.routed_table.get(self.mask ^ value, []):
            if self.comparison.agree_with(self.routed, net, [(self.routed, candidate, True)],
                                          lambda mask, item: item)[0]:
                return candidate
        return None

    def option_reference(self, option, point):
        if option.view is self.routed and not option.inverted:
            return self.routed_reference(option.net)
        base = self.reference(option.net) if option.view is self.patched else self.routed_reference(option.net)
        if not option.inverted:
            return base
        key = (id(option.view), option.net)
        if key not in self.inverters:
            master = self.inverter()
            input_pin, output_pin, _ = self.patched.models[master].follower()
            name = self.add_cell(master, f"inverter for {point}")
            self.inverters[key] = self.add_net(name, output_pin)
            self.edits.append(f"eco_connect {{{name}}} {input_pin} {words(base)}")
        return ("net", self.inverters[key])

    def inverter_cost(self, view, net):
        return frozenset() if (id(view), net) in self.inverters else frozenset({("inverter", id(view), net)})

    def patch_point(self, net, current, point):
        """The reference that a changed point is moved to, and how it was made."""
        if self.reuse:
            found = self.rectify(net, current)
            if found is not None:
                master, inputs, method = found
                references = [self.option_reference(option, point) for option in inputs]
                name = self.add_cell(master, f"change at {point}")
                pins = next(iter(self.patched.models[master].outputs.values())).variables
                output = next(iter(self.patched.models[master].outputs))
                new_net = self.add_net(name, output)
                for pin, reference in zip(pins, references):
                    self.edits.append(f"eco_connect {{{name}}} {pin} {words(reference)}")
                return ("net", new_net), f"one {master} on the routed net ({method})"
        reference = self.reference(net)
        return reference, "tied" if reference[0] == "tie" else "cone built"


def words(reference):
    kind, *names = reference
    if kind == "tie":
        return f"tie {names[0]}"
    return " ".join([kind] + ["{" + name + "}" for name in names])


def clock_port(view, instance, pin):
    """The port that a register's clock comes from through buffers."""
    net = view.net_of(instance, pin)
    while True:
        driver = view.only_driver(net)
        if driver is None:
            raise NetlistError(f"the clock of {instance} is not driven once")
        if driver[0] == "PORT":
            return driver[1]
        master, _ = view.instances[driver[0]]
        follower = view.models[master].follower()
        if not follower or follower[2]:
            raise NetlistError(f"the clock of {instance} is gated or inverted by {driver[0]} ({master})")
        net = view.net_of(driver[0], follower[0])


# ROUTED NETS THAT MAY BE USED
def clock_nets(view):
    """Nets from the clock ports to every clock pin, and the clock ports."""
    nets = set()
    ports = set()
    for name, (master, pins) in view.instances.items():
        for pin in view.models[master].clock_pins:
            net = pins.get(pin)
            while net is not None and net not in nets:
                nets.add(net)
                driver = view.only_driver(net)
                net = None
                if driver is None:
                    break
                if driver[0] == "PORT":
                    ports.add(driver[1])
                    break
                model = view.models[view.instances[driver[0]][0]]
                follower = model.follower()
                through = follower[0] if follower else model.cell.clock_pin if model.cell else None
                if through:
                    net = view.instances[driver[0]][1].get(through)
    return nets, ports


def routed_table(view, simulator, spare):
    """Routed nets by value, each reduced through buffers to the net that the
    buffers repeat. Spare and clock nets are left out."""
    clocks, clock_ports = clock_nets(view)
    clock_values = set()
    for port in clock_ports:
        value = simulator.value(view.ports[port][1])
        clock_values |= {value, simulator.mask ^ value}

    def spare_net(net):
        driver = view.only_driver(net)
        return driver is not None and driver[0] != "PORT" and spare(driver[0])

    def upstream(net):
        while True:
            driver = view.only_driver(net)
            if driver is None or driver[0] == "PORT" or spare(driver[0]):
                return net
            master, pins = view.instances[driver[0]]
            follower = view.models[master].follower()
            if not follower or follower[2] or pins.get(follower[0]) is None:
                return net
            net = pins[follower[0]]

    table = {}
    for net in list(view.driver):
        if net in clocks or spare_net(net):
            continue
        value = simulator.value(net)
        if value is None or value in (0, simulator.mask) or value in clock_values:
            continue
        root = upstream(net)
        if root in clocks or spare_net(root):
            continue
        table.setdefault(value, set()).add(root)

    def preference(net):
        driver = view.only_driver(net)
        follower = None if driver[0] == "PORT" else view.models[view.instances[driver[0]][0]].follower()
        buffered = bool(follower) and not follower[2]
        return (buffered, len(view.loads.get(net, [])), plain(net))

    return {value: sorted(nets, key=preference) for value, nets in table.items()}, len(clocks)


# EDITS READ BACK
def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


def apply_edits(routed, lines, patched):
    """The routed view with the edits applied, the register inputs that they touched
    and the new registers' patched names."""
    view = routed.copy()
    new_nets = set()
    registers = {}
    touched = []

    def resolve(kind, names, where):
        if kind == "net":
            if names[0] not in new_nets:
                raise NetlistError(f"{where}: net {names[0]} was not added")
            return names[0]
        if kind == "pin" and len(names) == 2:
            return view.net_of(*names)
        if kind in ("port", "clock") and len(names) == 1:
            if view.ports.get(names[0], ("output",))[0] != "input":
                raise NetlistError(f"{where}: {names[0]} is not an input port")
            return view.ports[names[0]][1]
        if kind == "tie" and names in (["0"], ["1"]):
            return names[0]
        raise NetlistError(f"{where}: cannot read the reference {kind} {' '.join(names)}")

    for number, line in enumerate(lines, 1):
        where = f"edits line {number}"
        parts = tcl_words(line)
        if not parts:
            continue
        if parts[0] == "#":
            if parts[1:2] == ["register"] and len(parts) == 4:
                registers[parts[2]] = parts[3]
            continue
        command = parts[0]
        if command == "eco_add_cell" and len(parts) == 3:
            name, master = parts[1:]
            if name in view.instances or master not in view.models or view.models[master].cell is None:
                raise NetlistError(f"{where}: cannot add {name} ({master})")
            view.instances[name] = (master, {})
            if view.models[master].sequential:
                if name not in registers:
                    raise NetlistError(f"{where}: new register {name} stands for no patched register")
                view.state_names[name] = registers[name]
        elif command == "eco_add_net" and len(parts) == 2:
            if parts[1] in new_nets or parts[1] in view.driver or parts[1] in view.loads:
                raise NetlistError(f"{where}: net {parts[1]} exists")
            new_nets.add(parts[1])
        elif command == "eco_connect" and len(parts) >= 5:
            instance, pin = parts[1:3]
            if instance not in view.instances:
                raise NetlistError(f"{where}: no instance {instance}")
            if pin not in view.models[view.instances[instance][0]].cell.directions:
                raise NetlistError(f"{where}: {instance} has no pin {pin}")
            view.connect(instance, pin, resolve(parts[3], parts[4:], where))
            touched.append((instance, pin))
        elif command == "eco_move_load" and len(parts) >= 6 and parts[1] == "pin":
            instance, pin = parts[2:4]
            view.net_of(instance, pin)
            view.connect(instance, pin, resolve(parts[4], parts[5:], where))
            touched.append((instance, pin))
        elif command == "eco_move_load" and len(parts) >= 6 and parts[1] == "port":
            if view.ports.get(parts[2], ("input",))[0] != "output":
                raise NetlistError(f"{where}: {parts[2]} is not an output port")
            view.ports[parts[2]] = ("output", resolve(parts[4], parts[5:], where))
            touched.append(("PORT", parts[2]))
        else:
            raise NetlistError(f"{where}: cannot read {line.strip()!r}")

    for name, patched_name in registers.items():
        if name not in view.instances:
            raise NetlistError(f"register {name} is named but not added")
        if patched_name not in patched.instances:
            raise NetlistError(f"register {name} stands for {patched_name}, which the patched netlist lacks")
    return view, touched, registers


def check_edits(routed, patched, lines, changed, comparison):
    """Every changed point, and every register input that the edits touched, has the
    patched netlist's function in the edited routed view."""
    view, touched, registers = apply_edits(routed, lines, patched)
    for kind, name in changed:
        if kind == "new" and name not in registers.values():
            raise NetlistError(f"check: the edits add no register for {name}")
    points = []
    for kind, name in changed:
        if kind == "port":
            points.append(("PORT", name))
        elif kind != "new":
            points.append((kind, name))
    for instance, pin in touched:
        if instance in view.instances and view.models[view.instances[instance][0]].sequential \
                and pin not in view.models[view.instances[instance][0]].outputs:
            points.append((instance, pin))
    for name, patched_name in registers.items():
        master, pins = patched.instances[patched_name]
        points += [(name, pin) for pin in patched.models[master].cell.inputs() if pin in pins]

    checked = 0
    unproven = []
    for instance, pin in dict.fromkeys(points):
        if instance == "PORT":
            label = f"port {pin}"
            edited, original = view.ports[pin][1], patched.ports[pin][1]
        else:
            patched_instance = registers.get(instance, instance)
            label = f"{instance} {pin}" if instance == patched_instance else f"{instance} ({patched_instance}) {pin}"
            if patched_instance not in patched.instances:
                raise NetlistError(f"check: {label} has no counterpart in the patched netlist")
            if pin not in view.instances[instance][1]:
                raise NetlistError(f"check: {label} is left open by the edits")
            edited, original = view.net_of(instance, pin), patched.net_of(patched_instance, pin)
        agreed, method = comparison.agree(view, edited, patched, original)
        if agreed is False:
            raise NetlistError(f"check: {label} differs from the patched netlist after the edits ({method})")
        if agreed is None:
            unproven.append(label)
        checked += 1
    return checked, unproven


def unproven_note(unproven):
    return f", {len(unproven)} of them by random patterns only" if unproven else ""


def read_changed(path):
    changed = []
    with open(path) as handle:
        for line in handle:
            words_of_line = line.split()
            if not words_of_line or words_of_line[0].startswith("#"):
                continue
            if len(words_of_line) != 2:
                raise NetlistError(f"{path}: expected 'INSTANCE PIN', 'port NAME' or 'new INSTANCE', found {line.strip()!r}")
            changed.append(tuple(words_of_line))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--changed", required=True,
                        help="the register inputs ('INSTANCE PIN') and output ports ('port NAME') that differ, "
                             "and the patched design's new registers ('new INSTANCE')")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets")
    parser.add_argument("--out", help="Tcl file of edits")
    parser.add_argument("--report", help="list of the changed points, the nets used again and the new cells")
    parser.add_argument("--check", metavar="EDITS", help="only check an existing file of edits")
    parser.add_argument("--no-reuse", action="store_true", help="copy whole cones and use no routed net again")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held constant (default scan_en=0 and test_mode=0)")
    parser.add_argument("--spare", action="append", default=[], help="pattern of spare cell names (default spare_*)")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns per simulation")
    parser.add_argument("--exhaustive", type=int, default=16, help="most leaves that are compared exhaustively")
    parser.add_argument("--nodes", type=int, default=200000, help="most decision diagram nodes in one comparison")
    parser.add_argument("--directed", type=int, default=16, help="patterns taken from each changed point's difference")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.out and arguments.report):
        parser.error("--out and --report are needed unless --check is given")
    held = {}
    for item in arguments.hold or ["scan_en=0", "test_mode=0"]:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value must be 0 or 1")
        held[port] = int(value)
    spare_patterns = arguments.spare or ["spare_*"]

    def spare(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in spare_patterns)

    # NETLISTS
    cells = read_liberty(arguments.liberty)
    clock_pins = read_clock_pins(arguments.liberty)
    routed_modules = read_verilog([arguments.routed])
    patched_modules = read_verilog([arguments.patched])
    for modules, path in ((routed_modules, arguments.routed), (patched_modules, arguments.patched)):
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} not in {path}")
    add_bus_directions(cells, arguments.liberty, [routed_modules[arguments.top], patched_modules[arguments.top]])
    masters = {master for modules in (routed_modules, patched_modules)
               for master, _, _ in modules[arguments.top].instances}
    models = {master: Model(cells.get(master), clock_pins.get(master, set())) for master in masters | set(cells)}
    routed = View(Design(routed_modules, arguments.top, cells), models)
    patched = View(Design(patched_modules, arguments.top, cells), models)
    for port in held:
        if port not in routed.ports or port not in patched.ports:
            raise NetlistError(f"held port {port} is not in both netlists")

    changed = read_changed(arguments.changed)
    if not changed:
        raise NetlistError(f"{arguments.changed} names no changed input")
    for kind, name in changed:
        if kind == "port":
            if patched.ports.get(name, ("input",))[0] != "output" or routed.ports.get(name, ("input",))[0] != "output":
                raise NetlistError(f"{name} is not an output port of both netlists")
        elif kind == "new":
            if name not in patched.instances or not models[patched.instances[name][0]].sequential:
                raise NetlistError(f"new register {name} is not a register of the patched netlist")
            if name in routed.instances:
                raise NetlistError(f"new register {name} is already in the routed design")
        elif kind not in patched.instances or kind not in routed.instances:
            raise NetlistError(f"changed input {kind}/{name} is not in both netlists")

    comparison = Comparison(held, arguments.seed, arguments.exhaustive, arguments.patterns, arguments.nodes)
    check_comparison = Comparison(held, arguments.seed + "/check", arguments.exhaustive, arguments.patterns,
                                  arguments.nodes)
    if arguments.check:
        with open(arguments.check) as handle:
            checked, unproven = check_edits(routed, patched, handle.read().split("\n"), changed, check_comparison)
        print(f"eco cones: {arguments.check} agrees with the patched netlist at {checked} points"
              f"{unproven_note(unproven)}")
        return 0

    # REGISTERS OF THE CHANGED POINTS
    # Only the named pin is patched, so every other input of the register must
    # already agree, the clock included.
    unproven = []
    for kind, name in changed:
        if kind in ("port", "new"):
            continue
        master, pins = patched.instances[kind]
        for pin in sorted(pins):
            if pin == name or pin in models[master].outputs or pin not in routed.instances[kind][1]:
                continue
            agreed, _ = comparison.agree(patched, pins[pin], routed, routed.net_of(kind, pin))
            if agreed is False:
                raise NetlistError(f"{kind} {pin} differs as well, and no changed point names it")
            if agreed is None:
                unproven.append(f"{kind} {pin}")

    # CHANGED POINTS
    # A point that is proven equal is left alone. Where a point differs, leaf
    # assignments that show the difference join the random patterns, so that the
    # values of the nets on the changed paths tell them from the routed nets.
    points = []
    directed = []
    for kind, name in changed:
        if kind == "new":
            continue
        if kind == "port":
            net, current = patched.ports[name][1], routed.ports[name][1]
        else:
            net, current = patched.net_of(kind, name), routed.net_of(kind, name)
        agreed, method = (None, "") if arguments.no_reuse else comparison.agree(patched, net, routed, current)
        if agreed is False:
            directed += comparison.differences(patched, net, routed, current, arguments.directed) or []
        points.append((kind, name, net, current, agreed, method))

    # VALUES
    patterns = Patterns(arguments.patterns, arguments.seed, held, directed=directed)
    patched_values = Simulator(patched, patterns.mask, patterns)
    routed_values = Simulator(routed, patterns.mask, patterns)
    table, clock_count = ({}, 0) if arguments.no_reuse else routed_table(routed, routed_values, spare)
    patch = Patch(patched, routed, arguments, comparison, patched_values, routed_values, table)

    # NEW GATES
    # New registers come first, so that their outputs have nets before any cone
    # reads them.
    new_registers = [name for kind, name in changed if kind == "new"]
    for instance in new_registers:
        patch.declare_register(instance)
    for instance in new_registers:
        patch.connect_register(instance)
    outcomes = []
    load_edits = []
    for kind, name, net, current, agreed, method in points:
        if agreed:
            outcomes.append((kind, name, f"equal in the routed netlist ({method}), not edited"))
            continue
        target = f"port {{{name}}} -" if kind == "port" else f"pin {{{kind}}} {name}"
        reference, how = patch.patch_point(net, current, f"{kind} {name}")
        outcomes.append((kind, name, f"{words(reference)}, {how}"))
        load_edits.append(f"eco_move_load {target} {words(reference)}")

    # CHECK
    lines = patch.edits + load_edits
    checked, check_unproven = check_edits(routed, patched, lines, changed, check_comparison)
    unproven += check_unproven

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.patched} and {arguments.changed}.\n")
        for line in lines:
            handle.write(line + "\n")
    cell_count = len(patch.cells) + len(patch.new_registers)
    with open(arguments.report, "w") as handle:
        handle.write(f"changed points {len(outcomes)}\n")
        for kind, name, outcome in outcomes:
            handle.write(f"  {kind} {name}: {outcome}\n")
        handle.write(f"new registers {len(patch.new_registers)}\n")
        for instance, (register, clock_pin, port) in patch.new_registers.items():
            master = patched.instances[instance][0]
            handle.write(f"  {register} {master} (patched netlist {instance}), {clock_pin} from port {port}\n")
        handle.write(f"new gates {len(patch.cells)}\n")
        for name, master, origin in patch.cells:
            handle.write(f"  {name} {master} ({origin})\n")
        handle.write(f"nets reused {len(patch.reused)}\n")
        for net, reference, method in patch.reused:
            handle.write(f"  {plain(net)} of the patched netlist as {' '.join(reference)}, {method}\n")
        handle.write(f"cells needed {cell_count}\n")
        handle.write(f"check: {checked} points agree with the patched netlist{unproven_note(unproven)}\n")
        for point in unproven:
            handle.write(f"  unproven {point}\n")
    mode = "without reuse" if arguments.no_reuse else \
        f"{len(table)} routed values, {clock_count} clock nets left out, {patch.refused} matches refused"
    print(f"eco cones: {len(outcomes)} changed points, {len(patch.new_registers)} new registers, "
          f"{len(patch.cells)} new gates, {len(patch.reused)} nets reused ({mode}); "
          f"check passed at {checked} points{unproven_note(unproven)}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL: eco cones: {error}")
        sys.exit(1)
