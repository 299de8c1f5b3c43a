"""Structural netlists and Liberty cell functions, for tracing scan chains and clocks."""

import gzip
import itertools
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


# Liberty functions

def parse_function(text):
    """Liberty boolean expression as a nested tuple; ! before ^ before AND before OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise NetlistError(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise NetlistError(f"function names {tree[1]}, which has no value")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


class Cell:
    """One Liberty cell: pin directions and functions, and its ff or clock-gate role."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.clock_pin = None
        self.clock_gate = False
        self.clock_gate_clock = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def repeater_polarity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.clock_gate:
            return None
        tree = self.functions.get(self.outputs[0])
        if tree is None or variables(tree) != set(self.inputs):
            return None
        low, high = (evaluate(tree, {self.inputs[0]: value}) for value in (0, 1))
        return None if low == high else low

    def scan_roles(self):
        """Enable pin, scan-data pin and shift polarity of a mux-scan flop, or None."""
        if not self.flop or len(self.outputs) != 1:
            return None
        state, complement, clock, next_state = self.flop
        tree = parse_function(next_state)
        pins = sorted(variables(tree))
        output = self.functions.get(self.outputs[0])
        if output is None:
            return None
        found = None
        for enable, data in itertools.permutations(pins, 2):
            others = [pin for pin in pins if pin not in (enable, data)]
            shifted, captured = set(), set()
            for values in itertools.product((0, 1), repeat=len(pins)):
                assignment = dict(zip(pins, values))
                value = evaluate(tree, assignment)
                if assignment[enable]:
                    shifted.add((assignment[data], tuple(assignment[pin] for pin in others), value))
                else:
                    captured.add((assignment[data], tuple(assignment[pin] for pin in others), value))
            # Shift takes the data pin alone, capture ignores it
            by_data = {}
            for data_value, rest, value in shifted:
                by_data.setdefault(data_value, set()).add(value)
            if any(len(values) != 1 for values in by_data.values()) or len(by_data) != 2:
                continue
            if by_data[0] == by_data[1]:
                continue
            by_rest = {}
            for data_value, rest, value in captured:
                by_rest.setdefault(rest, set()).add(value)
            if any(len(values) != 1 for values in by_rest.values()):
                continue
            state_polarity = next(iter(by_data[0]))
            out_low = evaluate(output, {state: state_polarity, complement: 1 - state_polarity})
            found = (enable, data, out_low)
        return found


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(?:,\s*\"?([^\")]*?)\"?\s*)?\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, only those named in wanted if given."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as text:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            group_depth = 0
            for line in text:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = GROUP.match(line)
                    if match and cell is None and depth == 1 and match.group(1) == "cell":
                        name = match.group(2)
                        if wanted is None or name in wanted:
                            cell = Cell(name)
                            cell_depth = depth + 1
                    elif match and cell is not None and depth == cell_depth and group is None:
                        kind = match.group(1)
                        if kind == "pin":
                            group = ("pin", match.group(2))
                        elif kind == "ff":
                            group = ("ff", match.group(2), match.group(3))
                            cell.flop = [match.group(2), match.group(3), None, None]
                        elif kind == "statetable":
                            group = ("statetable",)
                        else:
                            group = ("other",)
                        group_depth = depth + 1
                elif cell is not None and group is not None and depth == group_depth:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.groups()
                        if group[0] == "pin":
                            if key == "direction":
                                cell.pins[group[1]] = value
                            elif key == "function":
                                cell.functions[group[1]] = parse_function(value)
                            elif key == "clock_gate_clock_pin" and value == "true":
                                cell.clock_gate_clock = group[1]
                            elif key == "clock" and value == "true":
                                cell.clock_pin = group[1]
                        elif group[0] == "ff":
                            if key == "clocked_on":
                                cell.flop[2] = value
                            elif key == "next_state":
                                cell.flop[3] = value
                elif cell is not None and group is None and depth == cell_depth:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                depth += opened - closed
                if group is not None and depth < group_depth:
                    group = None
                if cell is not None and depth < cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


# Netlists

class Instance:
    __slots__ = ("master", "name", "connections", "pins")

    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = {}
        self.drivers = {}

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports win, so the class keeps their name
        if first.startswith("'") or first in self.ports:
            self.parent[second] = first
        else:
            self.parent[first] = second


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token
    return token


def constant_bits(token):
    match = CONSTANT.match(token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(("xxxx" if digit in "xX" else format(int(digit, 16), "04b")) for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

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
        """Bits of a connection, most significant first; ranges are resolved later."""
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
        if CONSTANT.match(token):
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [("whole", name)]

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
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
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = identifier(self.take())
                    if width is not None:
                        module.ranges[name] = width
                    if token != "wire":
                        module.ports[name] = token
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = identifier(token)
                if self.peek() == "#":
                    raise NetlistError(f"parameterized instance of {master} in {module.name}")
                name = identifier(self.take())
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = identifier(self.take())
                    self.take("(")
                    connections[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def read_macro_ports(paths):
    """Port directions of the register-file models, by module."""
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            directions = {}
            for port in re.finditer(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)",
                                    match.group(2)):
                directions[port.group(3)] = (port.group(1), port.group(2))
            ports[match.group(1)] = directions
    return ports


class Design:
    """A netlist hierarchy below one top module, with cell and macro pin directions."""

    def __init__(self, modules, top, cells, macros, blocks=None):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.macros = dict(macros)
        self.blocks = set(blocks or {})
        self.macros.update(blocks or {})
        self.unknown = set()
        self.repeaters = {}
        self.scan_cells = {}
        for name, cell in cells.items():
            polarity = cell.repeater_polarity()
            if polarity is not None:
                self.repeaters[name] = (cell.inputs[0], cell.outputs[0], polarity)
            roles = cell.scan_roles()
            if roles is not None:
                self.scan_cells[name] = roles + (cell.outputs[0],)
        for module in self.used_modules():
            self.resolve(module)

    def used_modules(self):
        seen, pending = [], [self.top]
        while pending:
            module = pending.pop()
            if module in seen:
                continue
            seen.append(module)
            pending += [self.modules[inst.master] for inst in module.instances if inst.master in self.modules]
        return seen

    def pin_direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].pins.get(pin)
        if master in self.modules:
            return self.modules[master].ports.get(re.sub(r"\[\d+\]$", "", pin))
        if master in self.macros:
            port = self.macros[master].get(re.sub(r"\[\d+\]$", "", pin))
            return port[0] if port else None
        return None

    def master_pin_bits(self, master, pin):
        if master in self.modules:
            return self.modules[master].port_bits(pin)
        if master in self.macros:
            port = self.macros[master].get(pin)
            if port and port[1]:
                high, low = (int(value) for value in port[1].strip("[]").split(":"))
                step = -1 if high >= low else 1
                return [f"{pin}[{index}]" for index in range(high, low + step, step)]
        return [pin]

    def resolve(self, module):
        def expand(bits):
            flat = []
            for bit in bits:
                if isinstance(bit, tuple):
                    flat += module.port_bits(bit[1])
                else:
                    flat.append(bit)
            return flat

        for left, right in module.assigns:
            left, right = expand(left), expand(right)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for first, second in zip(left, right):
                module.union(first, second)
        for inst in module.instances:
            if inst.master not in self.cells and inst.master not in self.modules and inst.master not in self.macros:
                self.unknown.add(inst.master)
            for pin, bits in inst.connections.items():
                bits = expand(bits)
                if not bits:
                    continue
                names = self.master_pin_bits(inst.master, pin)
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}/{inst.name}.{pin}: {len(bits)} bits on a "
                                       f"{len(names)}-bit pin")
                for name, bit in zip(names, bits):
                    inst.pins[name] = bit
        for index, inst in enumerate(module.instances):
            for pin, bit in inst.pins.items():
                net = module.find(bit)
                inst.pins[pin] = net
                direction = self.pin_direction(inst.master, pin)
                if direction == "output":
                    module.drivers.setdefault(net, []).append((index, pin))
                elif direction == "input":
                    module.loads.setdefault(net, []).append((index, pin))
        module.port_nets = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                module.port_nets[bit] = module.find(bit)
        module.output_ports = {}
        module.input_ports = {}
        for bit, net in module.port_nets.items():
            direction = module.ports[re.sub(r"\[\d+\]$", "", bit)]
            if direction == "output":
                module.output_ports.setdefault(net, []).append(bit)
            elif direction == "input":
                module.input_ports[net] = bit

    # Hierarchy, as a tuple of instance indexes from the top

    def module_at(self, frames):
        module = self.top
        for index in frames:
            module = self.modules[module.instances[index].master]
        return module

    def path_name(self, frames, leaf=None):
        names, module = [], self.top
        for index in frames:
            inst = module.instances[index]
            names.append(inst.name)
            module = self.modules[inst.master]
        if leaf is not None:
            names.append(leaf)
        return ".".join(name.lstrip("\\") for name in names)

    def up(self, frames, port_bit):
        """Net in the parent that a port of the current module connects to."""
        parent = self.module_at(frames[:-1])
        return frames[:-1], parent.instances[frames[-1]].pins.get(port_bit)

    def scan_successors(self, frames, net):
        """Scan inputs and top output ports reached from a net through repeaters and hierarchy,
        each with the count of inverters on the way."""
        found, pending, seen = [], [(frames, net, 0)], set()
        while pending:
            frames, net, inverters = pending.pop()
            if net is None or (frames, net) in seen:
                continue
            seen.add((frames, net))
            module = self.module_at(frames)
            for bit in module.output_ports.get(net, []):
                if frames:
                    parent_frames, parent_net = self.up(frames, bit)
                    pending.append((parent_frames, parent_net, inverters))
                else:
                    found.append(("port", bit, inverters))
            for index, pin in module.loads.get(net, []):
                inst = module.instances[index]
                if inst.master in self.modules:
                    child = self.modules[inst.master]
                    pending.append((frames + (index,), child.port_nets.get(pin), inverters))
                elif inst.master in self.blocks:
                    match = re.match(r"scan_in\[(\d+)\]$", pin)
                    if match:
                        found.append(("block", (frames, index, int(match.group(1))), inverters))
                elif inst.master in self.scan_cells and pin == self.scan_cells[inst.master][1]:
                    found.append(("flop", (frames, index), inverters))
                elif inst.master in self.repeaters and pin == self.repeaters[inst.master][0]:
                    output = inst.pins.get(self.repeaters[inst.master][1])
                    pending.append((frames, output, inverters + self.repeaters[inst.master][2]))
        return found

    def clock_source(self, frames, net, depth=64):
        """Top input port behind a clock net through buffers, inverters and clock gates."""
        inverted = 0
        for _ in range(depth):
            if net is None:
                return None, "an unconnected clock net"
            if net.startswith("'"):
                return None, f"a constant clock {net[1:]}"
            module = self.module_at(frames)
            if net in module.input_ports:
                if not frames:
                    return ("!" if inverted else "") + module.input_ports[net], None
                frames, net = self.up(frames, module.input_ports[net])
                continue
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"{len(drivers)} drivers on {self.path_name(frames, net)}"
            index, pin = drivers[0]
            inst = module.instances[index]
            if inst.master in self.modules:
                frames = frames + (index,)
                net = self.modules[inst.master].port_nets.get(pin)
            elif inst.master in self.repeaters:
                inverted ^= self.repeaters[inst.master][2]
                net = inst.pins.get(self.repeaters[inst.master][0])
            elif inst.master in self.cells and self.cells[inst.master].clock_gate_clock:
                net = inst.pins.get(self.cells[inst.master].clock_gate_clock)
            else:
                return None, f"{self.path_name(frames, inst.name)} ({inst.master}) drives a clock"
        return None, "a clock path deeper than 64 cells"

    def flops(self):
        """Every scan flop of the hierarchy, as (frames, index)."""
        result = []

        def walk(frames, module):
            for index, inst in enumerate(module.instances):
                if inst.master in self.modules:
                    walk(frames + (index,), self.modules[inst.master])
                elif inst.master in self.scan_cells:
                    result.append((frames, index))

        walk((), self.top)
        return result

    def plain_flops(self):
        result = []

        def walk(frames, module):
            for index, inst in enumerate(module.instances):
                if inst.master in self.modules:
                    walk(frames + (index,), self.modules[inst.master])
                elif inst.master in self.cells and self.cells[inst.master].flop \
                        and inst.master not in self.scan_cells:
                    result.append((frames, index))

        walk((), self.top)
        return result

    def flop_name(self, flop):
        frames, index = flop
        return self.path_name(frames, self.module_at(frames).instances[index].name)

    def trace_chain(self, chain, limit):
        """One chain from scan_in to scan_out: its flops, the hardened blocks it passes, its
        inverting stages, and a problem if it could not be traced."""
        trace = {"flops": [], "blocks": [], "flop_inversions": 0, "link_inverters": 0, "problem": None}
        net = self.top.port_nets.get(f"scan_in[{chain}]")
        if net is None:
            trace["problem"] = "no scan_in port"
            return trace
        visited = set()
        frames = ()
        for _ in range(limit + 1):
            stages = len(trace["flops"]) + len(trace["blocks"])
            found = self.scan_successors(frames, net)
            ports = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
            inputs = [item for item in found if item[0] in ("flop", "block")]
            wanted = [item for item in ports if item[1] == f"scan_out[{chain}]"]
            if wanted:
                if inputs or len(ports) > 1:
                    trace["problem"] = f"branches at scan_out after {stages} stages"
                else:
                    trace["link_inverters"] += wanted[0][2]
                return trace
            if ports:
                trace["problem"] = f"reaches {ports[0][1]} after {stages} stages"
                return trace
            if len(inputs) != 1:
                trace["problem"] = f"{len(inputs)} scan inputs after {stages} stages"
                return trace
            kind, stage, inverters = inputs[0]
            if stage in visited:
                trace["problem"] = f"loops back after {stages} stages"
                return trace
            visited.add(stage)
            trace["link_inverters"] += inverters
            if kind == "flop":
                frames, index = stage
                inst = self.module_at(frames).instances[index]
                _, _, shift_polarity, output = self.scan_cells[inst.master]
                trace["flops"].append(stage)
                trace["flop_inversions"] += shift_polarity
                net = inst.pins.get(output)
            else:
                frames, index, block_chain = stage
                inst = self.module_at(frames).instances[index]
                trace["blocks"].append((inst.name.lstrip("\\"), block_chain))
                net = inst.pins.get(f"scan_out[{block_chain}]")
        trace["problem"] = f"longer than the {limit} scan stages of the design"
        return trace
