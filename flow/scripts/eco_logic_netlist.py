# Gate-level netlist, Liberty functions and a bit-parallel simulator
import gzip
import random
import re

# Liberty

def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def _python_expression(function):
    text = function.replace("'", " '")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or
                                                       re.match(r"[A-Za-z_01]", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            # postfix complement of the operand just written
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                if out[index] == ")":
                    depth += 1
                elif out[index] == "(":
                    depth -= 1
                if depth == 0:
                    out.insert(index, "~")
                    break
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("ONES")
        elif token in "()":
            out.append(token)
        else:
            out.append("v[%r]" % token)
        previous = token
    return " ".join(out)


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with _open_text(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            self.cells[name] = self._cell(body)

    @staticmethod
    def _cell(body):
        cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False, "area": 0.0,
                "state": None}
        area = re.search(r"\n\s*area\s*:\s*([0-9.eE+-]+)", body)
        if area:
            cell["area"] = float(area.group(1))
        if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
            cell["sequential"] = True
        flop = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
            cell["state"] = (flop.group(1), flop.group(2),
                             compile(_python_expression(next_state.group(1)), "next_state", "eval"))
        if re.search(r"clock_gating_integrated_cell", body):
            cell["clock_gate"] = True
        for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            # the pin's own attributes come before its first nested group
            head = rest[:rest.find("{")] if "{" in rest else rest
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", head)
            kind = direction.group(1) if direction else "input"
            if kind == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            else:
                cell["inputs"].append(pin.group(1))
        cell["compiled"] = {}
        for output, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                cell["compiled"][output] = compile(_python_expression(function), output, "eval")
        return cell


# Netlist

def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"\(\*.*?\*\)", "", handle.read())
        body = text[text.find(";", text.find("module")) + 1:]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                target = self.inputs if keyword == "input" else self.outputs
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), _net(width.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.append("%s[%d]" % (name, bit))
                else:
                    target.append(_net(rest))
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((_net(left), _net(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("netlist: cannot read %r" % statement[:80])
                master, name, pins = match.group(1), _net(match.group(2)), match.group(3)
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", pins):
                    text = pin.group(2).strip()
                    if text.startswith("{"):
                        bits = [_net(bit + " ") for bit in re.findall(r"\\\S+|[^\s,{}]+", text)]
                        for index, bit in enumerate(reversed(bits)):
                            connections["%s[%d]" % (pin.group(1), index)] = bit
                    elif text:
                        connections[pin.group(1)] = _net(pin.group(2))
                self.instances[name] = (master, connections)

    def drivers_and_loads(self, library):
        drivers = {}
        loads = {}
        for name, (master, connections) in self.instances.items():
            cell = library.cells.get(master)
            for pin, net in connections.items():
                if cell is not None and is_output(cell, pin):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads


def is_output(cell, pin):
    return pin.split("[", 1)[0] in cell["outputs"]


def register_name(instance):
    """RTL register of a flip-flop instance: the name before synthesis' $ suffix"""
    return instance.split("$", 1)[0]


class Simulator:
    """Values of every net for random register and input values, width vectors at once"""

    def __init__(self, netlist, library, width=4096, seed=1, fixed=None, aliases=None):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.ones = (1 << width) - 1
        self.seed = seed
        self.fixed = dict(fixed or {})
        self.aliases = dict(aliases or {})
        self.drivers, self.loads = netlist.drivers_and_loads(library)
        self.registers = {}
        self.black_boxes = []
        self.combinational = []
        for name, (master, connections) in netlist.instances.items():
            cell = library.cells.get(master)
            if cell is None or (not cell["sequential"] and cell["outputs"] and not cell["compiled"]):
                self.black_boxes.append(name)
            elif cell["sequential"]:
                self.registers[name] = (master, connections)
            else:
                self.combinational.append(name)
        self.order = self._order()

    def random_value(self, key):
        generator = random.Random("%s/%s" % (self.seed, key))
        return generator.getrandbits(self.width)

    def _order(self):
        pending = {}
        users = {}
        ready = []
        combinational = set(self.combinational)
        for name in self.combinational:
            master, connections = self.netlist.instances[name]
            cell = self.library.cells[master]
            count = 0
            for pin in cell["inputs"]:
                net = connections.get(pin)
                if net is not None and net in self.drivers and self.drivers[net][0] in combinational:
                    count += 1
                    users.setdefault(net, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, connections = self.netlist.instances[name]
            for pin in self.library.cells[master]["outputs"]:
                for user in users.get(connections.get(pin), []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if len(order) != len(self.combinational):
            raise ValueError("netlist: combinational loop among %d cells" % (len(self.combinational) - len(order)))
        return order

    def run(self):
        values = {"1'b0": 0, "1'b1": self.ones}
        for port in self.netlist.inputs:
            values[port] = self.fixed.get(port, self.random_value("port:" + port))
        for name, (master, connections) in self.registers.items():
            cell = self.library.cells[master]
            register = register_name(name)
            value = self.random_value("register:" + self.aliases.get(register, register))
            state = {}
            if cell["state"]:
                # the register holds what D held at the edge, in function mode
                first, second, next_state = cell["state"]
                pins = {pin: 0 for pin in cell["inputs"]}
                pins["D"] = value
                state[first] = eval(next_state, {"v": pins, "ONES": self.ones}) & self.ones
                state[second] = self.ones ^ state[first]
            for pin, function in cell["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                values[net] = state.get(function, 0)
        for name in self.black_boxes:
            master, connections = self.netlist.instances[name]
            for pin, net in connections.items():
                if net in self.drivers and self.drivers[net][0] == name:
                    values[net] = self.random_value("macro:%s/%s" % (name, pin))
        ones = self.ones
        for name in self.order:
            master, connections = self.netlist.instances[name]
            cell = self.library.cells[master]
            pins = {}
            for pin in cell["inputs"]:
                net = connections.get(pin)
                if net is None:
                    pins[pin] = 0
                elif net in values:
                    pins[pin] = values[net]
                else:
                    pins[pin] = self.random_value("undriven:" + net)
                    values[net] = pins[pin]
            for pin, code in cell["compiled"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                values[net] = eval(code, {"v": pins, "ONES": ones}) & ones
        for left, right in self.netlist.assigns:
            if right in values:
                values[left] = values[right]
        return values

