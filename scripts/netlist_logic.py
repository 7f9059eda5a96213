"""Flat gate netlists with their cell functions, and random simulation of them."""
import gzip
import random
import re
from collections import defaultdict

# LIBERTY FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'()*&+|^]|[01])")


def parse_function(text):
    """A Liberty function as nested tuples: ('not', x), ('and', x, y), ('or', ...), ('xor', ...), pin names and 0/1."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = int(token)
        elif re.match(r"[A-Za-z_]", token):
            node = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return node


def evaluate(node, values, mask):
    if isinstance(node, str):
        return values[node]
    if isinstance(node, int):
        return mask if node else 0
    kind = node[0]
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> parsed function, or None where the pin holds state
        self.clocks = set()
        self.sequential = False
        self.area = 0.0
        self.buses = {}  # name -> direction

    def expand(self, pins):
        """Adds each bit of the bus pins of an instance to the cell's pin lists."""
        for pin in pins:
            base = pin.split("[")[0]
            if base in self.buses and pin not in self.inputs and pin not in self.outputs:
                if self.buses[base] == "input":
                    self.inputs.append(pin)
                elif self.buses[base] == "output":
                    self.outputs[pin] = None


def read_cells(paths):
    """Cells of the given Liberty files by name."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(", body))
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("timing")] if "timing" in pin_body else pin_body
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                name = pin.group(1)
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                    if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                        cell.clocks.add(name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[name] = None
                    if function and not cell.sequential:
                        cell.outputs[name] = parse_function(function.group(1))
            # Bus pins (the macros) are written or read at the clock, so
            # their bits are state outputs or next-state inputs.
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                cell.sequential = True
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                cell.buses[bus.group(1)] = direction.group(1) if direction else None
            cells[cell.name] = cell
    return cells


# NETLISTS

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def clean(name):
    """A net or instance name without the escape of an escaped identifier."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module found")
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w\\]\S*)\s*;", body, re.M):
            direction, _, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.instances = {}  # name -> (master, {pin: net})
        for match in STATEMENT.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
                continue
            pins = {}
            for pin in CONNECTION.finditer(connections):
                expression = pin.group(2).strip()
                if expression.startswith("{"):
                    bits = [clean(part) for part in re.split(r",\s*", expression.strip("{} \n"))]
                    for index, net in enumerate(reversed(bits)):
                        if net:
                            pins[f"{pin.group(1)}[{index}]"] = net
                elif expression:
                    pins[pin.group(1)] = clean(expression)
            self.instances[clean(name)] = (master, pins)
        self.aliases = {}
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.aliases[clean(match.group(1))] = clean(match.group(2))

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Simulation:
    """Random values on every net of a netlist, one bit a pattern.

    Inputs, state outputs and constants are the free values. A register is
    keyed by its instance name, so two netlists whose registers share names
    see the same state. QN gives the complement of the state.
    """

    def __init__(self, netlist, cells, width, seed, fixed=None, state_key=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.fixed = fixed or {}
        self.state_key = state_key or (lambda instance: instance)
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell {master} for {name}")
            if cell.buses:
                cell.expand(pins)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[netlist.canonical(net)] = (name, pin)
        self.values = {}

    # Each block of 64 patterns draws its bits with one of these densities,
    # the same for every free value, so that wide decodes (an address of
    # all zeros, a counter at its end) are met as often as plain terms.
    DENSITIES = (0.5, 0.5, 0.02, 0.98, 0.1, 0.9, 0.3, 0.7)

    def free(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        for block in range(0, self.width, 64):
            density = self.DENSITIES[(block // 64) % len(self.DENSITIES)]
            bits = 0
            for bit in range(min(64, self.width - block)):
                if generator.random() < density:
                    bits |= 1 << bit
            value |= bits << block
        return value

    def value(self, net):
        net = self.netlist.canonical(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self._try(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def _try(self, net):
        if net in CONSTANTS:
            return (self.mask if CONSTANTS[net] else 0), None
        if net in self.fixed:
            return (self.mask if self.fixed[net] else 0), None
        if net in self.netlist.ports and net not in self.driver:
            return self.free(f"port:{net}"), None
        if net not in self.driver:
            # An undriven net reads as a free value of its own.
            return self.free(f"undriven:{net}"), None
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        function = cell.outputs[pin]
        if function is None:
            state = self.free(f"state:{self.state_key(instance)}:{'Q' if pin == 'QN' else pin}")
            return (state ^ self.mask) if pin in ("QN", "ON") else state, None
        inputs = {}
        pending = []
        for name in cell.inputs:
            source = pins.get(name)
            if source is None:
                inputs[name] = 0
                continue
            source = self.netlist.canonical(source)
            if source in self.values:
                inputs[name] = self.values[source]
            else:
                pending.append(source)
        if pending:
            return None, pending
        return evaluate(function, inputs, self.mask), None


def state_pins(cell):
    """The inputs of a state-holding cell that decide its next state or outputs."""
    return [pin for pin in cell.inputs if pin not in cell.clocks]


def fanin_cone(netlist, simulation, net, stop):
    """Instances in the combinational cone of net, stopping at state outputs and at nets for which stop() is true."""
    cone = []
    seen = set()
    stack = [netlist.canonical(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if stop(current) or current not in simulation.driver:
            continue
        instance, pin = simulation.driver[current]
        master, pins = netlist.instances[instance]
        cell = simulation.cells[master]
        if cell.outputs[pin] is None:
            continue
        if instance not in cone:
            cone.append(instance)
        for name in cell.inputs:
            if name in pins:
                stack.append(netlist.canonical(pins[name]))
    return cone


def loads(netlist, cells):
    result = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell.inputs:
                result[netlist.canonical(net)].append((name, pin))
    return result
