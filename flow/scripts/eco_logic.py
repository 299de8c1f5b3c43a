#!/usr/bin/env python3
"""Patch of the bank's routed netlist for the ECO revision of the write arbiter"""
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_logic_netlist import Library, Netlist, Simulator, is_output, register_name  # noqa: E402
from eco_logic_arbiter import BUFFERS, GROUPS, terms  # noqa: E402

# Cells of the patch: SLVT, because the new logic sits on the pass gate's
# enable, the bank's worst path
VT = "_ASAP7_75t_SL"
CELLS = {
    "INV": ("INVx1", ["A"], "Y"),
    "AND2": ("AND2x2", ["A", "B"], "Y"),
    "NAND2": ("NAND2x1", ["A", "B"], "Y"),
    "OR2": ("OR2x2", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1", ["A", "B"], "Y"),
    "NAND3": ("NAND3x1", ["A", "B", "C"], "Y"),
    "MAJ": ("MAJx2", ["A", "B", "C"], "Y"),
    "AOI22": ("AOI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "AO21": ("AO21x1", ["A1", "A2", "B"], "Y"),
    "AO22": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "AND4": ("AND4x1", ["A", "B", "C", "D"], "Y"),
    "AND5": ("AND5x1", ["A", "B", "C", "D", "E"], "Y"),
    "OA22": ("OA22x2", ["A1", "A2", "B1", "B2"], "Y"),
    "OR3": ("OR3x1", ["A", "B", "C"], "Y"),
    "AOI21": ("AOI21x1", ["A1", "A2", "B"], "Y"),
    "AND3": ("AND3x1", ["A", "B", "C"], "Y"),
    "XOR2": ("XOR2x1", ["A", "B"], "Y"),
    "XNOR2": ("XNOR2x1", ["A", "B"], "Y"),
}
PREFIX = "eco_arbiter"


def platform_libraries(flow_home):
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")
    paths = [path for path in sorted(glob.glob(pattern)) if "_SRAM_" not in path]
    paths += glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"))
    return paths


class Patch:
    """New cells, moved loads and dead cells on a copy of the netlist"""

    def __init__(self, netlist, library, width, seed):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.seed = seed
        self.new_cells = []
        self.count = 0
        self.resimulate()
        self.base_values = dict(self.values)
        self.base_loads = {net: list(loads) for net, loads in self.simulator.loads.items()}
        self.base_drivers = dict(self.simulator.drivers)
        self.base_connections = {name: dict(connections) for name, (_, connections) in netlist.instances.items()}
        self.flops = {}
        for name, (master, connections) in netlist.instances.items():
            cell = library.cells.get(master)
            if cell is not None and cell["sequential"] and not cell["clock_gate"]:
                for pin in cell["outputs"]:
                    if pin in connections:
                        self.flops[register_name(name)] = connections[pin]

    def resimulate(self):
        self.simulator = Simulator(self.netlist, self.library, self.width, self.seed, fixed={"scan_en": 0})
        self.values = self.simulator.run()
        self.ones = self.simulator.ones
        self.index = {}
        for net, value in self.values.items():
            self.index.setdefault(value, []).append(net)

    def register_value(self, register):
        return self.simulator.random_value("register:" + register)

    def gate(self, kind, *inputs):
        master, pins, output = CELLS[kind]
        master += VT
        self.count += 1
        name = "%s_%d" % (PREFIX, self.count)
        net = "%s_net_%d" % (PREFIX, self.count)
        connections = dict(zip(pins, inputs))
        connections[output] = net
        self.netlist.instances[name] = (master, connections)
        self.new_cells.append(name)
        cell = self.library.cells[master]
        values = {pin: self.values[connections[pin]] for pin in pins}
        self.values[net] = eval(cell["compiled"][output], {"v": values, "ONES": self.ones}) & self.ones
        self.index.setdefault(self.values[net], []).append(net)
        return net

    def move_loads(self, old, new):
        """Every load of old, new cells aside, goes to new"""
        moved = 0
        for name, (master, connections) in self.netlist.instances.items():
            if name in self.new_cells:
                continue
            cell = self.library.cells.get(master)
            for pin, net in list(connections.items()):
                if net == old and (cell is None or not is_output(cell, pin)):
                    connections[pin] = new
                    moved += 1
        for index, (left, right) in enumerate(self.netlist.assigns):
            if right == old:
                self.netlist.assigns[index] = (left, new)
                moved += 1
        return moved

    def remove_dead(self):
        """Cells whose outputs drive nothing, repeatedly; returns their names and masters"""
        removed = {}
        ports = set(self.netlist.outputs) | {right for _, right in self.netlist.assigns}
        while True:
            loads = {}
            for name, (master, connections) in self.netlist.instances.items():
                cell = self.library.cells.get(master)
                for pin, net in connections.items():
                    if cell is None or not is_output(cell, pin):
                        loads[net] = loads.get(net, 0) + 1
            dead = []
            for name, (master, connections) in self.netlist.instances.items():
                cell = self.library.cells.get(master)
                if cell is None or cell["sequential"] or not cell["compiled"]:
                    continue
                outputs = [connections.get(pin) for pin in cell["outputs"] if connections.get(pin)]
                if outputs and all(loads.get(net, 0) == 0 and net not in ports for net in outputs):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                removed[name] = self.netlist.instances.pop(name)[0]
                if name in self.new_cells:
                    self.new_cells.remove(name)


class Builder:
    """The ECO revision's terms from base nets where they exist, new gates where not"""

    def __init__(self, patch, reusable, terms_now):
        self.patch = patch
        self.reusable = reusable
        self.t = terms_now
        self.ones = patch.ones
        self.reused = {}
        self.literals = {}

    def find(self, value, label):
        """A base net that computes value and stays as it is"""
        candidates = [net for net in self.patch.index.get(value, [])
                      if net in self.reusable or net.startswith(PREFIX + "_net_")]
        if not candidates:
            return None
        # the net with fewest loads, so the extra load costs least
        loads = self.patch.base_loads
        net = min(candidates, key=lambda name: (len(loads.get(name, [])), name))
        if not net.startswith(PREFIX):
            self.reused[label] = net
        return net

    def get(self, value, label, build):
        net = self.find(value, label)
        if net is None:
            net = build()
        if self.patch.values[net] != value:
            raise RuntimeError("ECO logic: %s does not compute what it should" % label)
        return net

    def literal(self, register, positive=True):
        value = self.patch.register_value(register)
        if not positive:
            value ^= self.ones
        flop_net = self.flop_output(register)
        if self.patch.values[flop_net] == value:
            return flop_net
        label = ("%s" if positive else "!%s") % register
        if label in self.literals:
            return self.literals[label]
        # Own inverter: an old one of the register would carry the new
        # loads behind a driver sized for its own
        net = self.patch.gate("INV", flop_net)
        self.literals[label] = net
        return net

    def flop_output(self, register):
        if register not in self.patch.flops:
            raise RuntimeError("ECO logic: no register %s" % register)
        return self.patch.flops[register]

    def term(self, key, positive=True, build=None):
        """A net with the base term key: reused, the inverse of its
        complement, or else new gates from build"""
        value = self.t[key] if positive else self.ones ^ self.t[key]
        label = ("%s" if positive else "!%s") % (key,)

        def invert():
            other = self.find(self.ones ^ value, "!" + label if positive else label[1:])
            if other is not None:
                return self.patch.gate("INV", other)
            if build is None:
                raise RuntimeError("ECO logic: no net for %s in the base netlist" % label)
            return build()
        return self.get(value, label, invert)

    # pass_count > room, over the low four bits, as a chain of majority gates
    def over(self, buffer, bits, positive):
        count = [self.patch.register_value("pass_count[%d]" % (4 * buffer + bit)) for bit in range(bits)]
        room = [self.patch.register_value("g_packer[%d].u_packer.room[%d]" % (buffer, bit)) for bit in range(bits)]
        greater = 0
        equal = self.ones
        for bit in range(bits - 1, -1, -1):
            greater |= equal & count[bit] & (self.ones ^ room[bit])
            equal &= self.ones ^ (count[bit] ^ room[bit])
        value = greater if positive else self.ones ^ greater
        label = "%sover%d[%d]" % ("" if positive else "!", bits, buffer)
        count_name = "pass_count[%d]" % (4 * buffer + bits - 1)
        room_name = "g_packer[%d].u_packer.room[%d]" % (buffer, bits - 1)

        def build():
            if bits == 1:
                if positive:
                    return self.patch.gate("NOR2", self.literal(count_name, False), self.literal(room_name, True))
                return self.patch.gate("OR2", self.literal(count_name, False), self.literal(room_name, True))
            # MAJ(a, !b, c) and its dual
            return self.patch.gate("MAJ", self.literal(count_name, positive), self.literal(room_name, not positive),
                                   self.over(buffer, bits - 1, positive))
        return self.get(value, label, build)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed base netlist (6_final.v)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default the platform's SS views")
    parser.add_argument("--reference", help="synthesized ECO netlist to compare the patched one with")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True, help="JSON report")
    parser.add_argument("--width", type=int, default=8192, help="random vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = Library(args.liberty or platform_libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    netlist = Netlist(args.netlist)
    patch = Patch(netlist, library, args.width, args.seed)
    ones = patch.ones
    t = terms(patch.register_value, ones)
    report = {"netlist": args.netlist, "vectors": args.width, "cuts": {}, "reused": {}}

    # Classes: base nets that compute a term the ECO changes, either way up
    changed = [("grant", i) for i in range(BUFFERS)] + ["hold", "enable", "take"] + \
        [("toggle_d", g) for g in range(GROUPS)] + [("retire", i) for i in range(BUFFERS)]

    def eco_key(key):
        return ("eco_" + key[0], key[1]) if isinstance(key, tuple) else "eco_" + key

    def members(key):
        found = []
        for net in patch.index.get(t[key], []):
            found.append((net, True))
        for net in patch.index.get(ones ^ t[key], []):
            found.append((net, False))
        if key[0] == "retire":
            # Synthesis also wrote a packer's retire without its blocked
            # term, which every load then ANDs in: a net that equals retire
            # wherever the packer is not blocked is cut with the rest
            care = ones ^ patch.register_value("g_packer[%d].u_packer.blocked" % key[1])
            exact = {net for net, _ in found}
            for net, value in patch.values.items():
                if net not in exact and value & care:
                    if not (value ^ t[key]) & care:
                        found.append((net, True))
                    elif not (value ^ ones ^ t[key]) & care and (ones ^ value) & care:
                        found.append((net, False))
        return found

    classes = {key: members(key) for key in changed}

    # Nets downstream of a class member change with the ECO, so only the rest
    # may feed the new logic
    downstream = set()
    frontier = [net for found in classes.values() for net, _ in found]
    loads = patch.base_loads
    drivers = patch.base_drivers
    while frontier:
        net = frontier.pop()
        if net in downstream:
            continue
        downstream.add(net)
        for name, pin in loads.get(net, []):
            master, connections = netlist.instances[name]
            cell = library.cells.get(master)
            if cell is None or cell["sequential"]:
                continue
            for output in cell["outputs"]:
                if output in connections:
                    frontier.append(connections[output])
    reusable = set(patch.values) - downstream
    builder = Builder(patch, reusable, t)

    def roots(key):
        """Members whose driver is not fed by another member"""
        names = {net for net, _ in classes[key]}
        found = []
        for net, positive in classes[key]:
            driver = drivers.get(net)
            if driver is None:
                continue
            master, connections = netlist.instances[driver[0]]
            inputs = [connections.get(pin) for pin in library.cells[master]["inputs"]]
            if not any(net_in in names for net_in in inputs):
                found.append((net, positive))
        return found

    # A member asks with a full or a partial word
    writes_word = {}
    asks = {}
    for i in range(BUFFERS):
        packer = "g_packer[%d].u_packer." % i
        writes = builder.get(t["writes_word", i], "writes_word[%d]" % i,
                             lambda: patch.gate("NAND3", builder.literal(packer + "first_count[3]", False),
                                                builder.literal(packer + "fill[3]", False),
                                                builder.literal(packer + "fill[4]", False)))
        writes_word[i] = writes

        def build_asks():
            other = builder.find(ones ^ t["asks", i], "!asks[%d]" % i)
            if other is not None:
                return patch.gate("INV", other)
            # !blocked & (writes | dirty)
            return patch.gate("NOR2", builder.literal(packer + "blocked"),
                              patch.gate("NOR2", writes, builder.literal(packer + "first_dirty")))
        asks[i] = builder.get(t["asks", i], "asks[%d]" % i, build_asks)

    # Urgent requests, either way up
    urgent = {}
    for i in range(BUFFERS):
        room_high = "g_packer[%d].u_packer.room[4]" % i
        not_over = builder.over(i, 4, False)
        valid = builder.literal("pass_valid")
        # !(pass_valid & !room[4] & asks)
        blocking = builder.get(ones ^ (t["pass_valid"] & (ones ^ patch.register_value(room_high)) & t["asks", i]),
                               "!urgent_gate[%d]" % i,
                               lambda: patch.gate("NAND3", valid, builder.literal(room_high, False), asks[i]))
        urgent[i] = (builder.get(t["urgent_request", i], "urgent_request[%d]" % i,
                                 lambda: patch.gate("NOR2", not_over, blocking)),
                     builder.get(ones ^ t["urgent_request", i], "!urgent_request[%d]" % i,
                                 lambda: patch.gate("OR2", not_over, blocking)),
                     not_over)

    # Grants: MAJ(base grant, own urgent request, not the other's), and the dual
    grant = {}
    grant_base = {}
    for g in range(GROUPS):
        for i, other in ((g, g + GROUPS), (g + GROUPS, g)):
            found = roots(("grant", i))
            positive = [net for net, up in found if up]
            negative = [net for net, up in found if not up]
            if not found:
                raise RuntimeError("ECO logic: no base net computes grant[%d]" % i)
            # the new grant feeds the stall even where no base net needs it
            base = positive[0] if positive else patch.gate("INV", negative[0])
            grant_base[i] = base
            eco = patch.gate("MAJ", base, urgent[i][0], urgent[other][1])
            eco_negative = None
            if negative:
                eco_negative = patch.gate("MAJ", negative[0], urgent[i][1], urgent[other][0])
            grant[i] = (eco, eco_negative)
            report["cuts"]["grant[%d]" % i] = {"positive": positive, "negative": negative,
                                                "eco": eco, "eco_negative": eco_negative}
    for i in range(BUFFERS):
        eco, eco_negative = grant[i]
        positive = report["cuts"]["grant[%d]" % i]["positive"]
        negative = report["cuts"]["grant[%d]" % i]["negative"]
        for net in positive:
            patch.move_loads(net, eco)
        for net in negative:
            patch.move_loads(net, eco_negative)

    # Byte 7 of a group's write mask. Synthesis took it from the full
    # requests (under the base rule a full word wins whenever one asks),
    # but a lone urgent member may now win with a partial word, so the
    # mask registers read the grants.
    mask_flops = {}
    for name, (master, connections) in netlist.instances.items():
        cell = library.cells.get(master)
        if cell is not None and cell["sequential"] and not cell["clock_gate"] and "D" in connections:
            mask_flops[register_name(name)] = name
    for g in range(GROUPS):
        m, o = g, g + GROUPS
        name = mask_flops.get("g_memory[%d].mask[7]" % g)
        if name is None:
            raise RuntimeError("ECO logic: no register g_memory[%d].mask[7]" % g)
        mask = patch.gate("AO22", grant[m][0], builder.literal("g_packer[%d].u_packer.first_count[3]" % m),
                          grant[o][0], builder.literal("g_packer[%d].u_packer.first_count[3]" % o))
        report["cuts"]["mask[%d]" % g] = {"register": name, "before": netlist.instances[name][1]["D"], "eco": mask}
        netlist.instances[name][1]["D"] = mask

    # Stall. With the pass valid, the group holds it when a member over its
    # room asks for nothing or both members are over their room, so the
    # grants, the latest of the arbiter's terms, stay off the pass gate's
    # enable.
    lone = {}
    for i in range(BUFFERS):
        # room[4] | asks: not over, or over and asking
        lone[i] = patch.gate("OR2", asks[i], builder.literal("g_packer[%d].u_packer.room[4]" % i, True))
    quiet_groups = []
    quiet_pairs = []
    for g in range(GROUPS):
        m, o = g, g + GROUPS
        room_high = patch.gate("NAND2", builder.literal("g_packer[%d].u_packer.room[4]" % m, False),
                               builder.literal("g_packer[%d].u_packer.room[4]" % o, False))
        quiet_groups.append(patch.gate("OA22", urgent[m][2], lone[m], urgent[o][2], lone[o]))
        quiet_pairs.append(patch.gate("OR3", urgent[m][2], urgent[o][2], room_high))
    # Synthesis may merge the file end into the hold and leave no net for
    # it or its complement: it is then built from pass_valid, pass_last and
    # the file-end queue's full flag
    def build_queue_full():
        def index(side, bit):
            return builder.literal("u_file_end_queue.%s_index[%d]" % (side, bit))
        return patch.gate("AND3", patch.gate("XNOR2", index("write", 0), index("read", 0)),
                          patch.gate("XNOR2", index("write", 1), index("read", 1)),
                          patch.gate("XOR2", index("write", 2), index("read", 2)))
    no_file_end = builder.term(
        "file_end", False,
        lambda: patch.gate("NAND3", builder.literal("pass_valid"), builder.literal("pass_last"),
                           builder.get(t["queue_full"], "queue_full", build_queue_full)))
    idle = patch.gate("AND2", no_file_end, builder.literal("pass_valid", False))
    groups_quiet = patch.gate("AND4", *quiet_groups)
    pairs_quiet = patch.gate("AND5", *quiet_pairs, no_file_end)
    hold = patch.gate("AOI21", groups_quiet, pairs_quiet, idle)
    hold_negative = patch.gate("AO21", groups_quiet, pairs_quiet, idle)
    found = roots("hold")
    report["cuts"]["hold"] = {"positive": [net for net, up in found if up],
                              "negative": [net for net, up in found if not up],
                              "eco": hold, "eco_negative": hold_negative}
    for net, up in found:
        patch.move_loads(net, hold if up else hold_negative)

    # What follows the hold and the grants in the base netlist may already
    # follow the new nets; the rest is cut too
    patch.resimulate()

    def wrong(key):
        value = t[eco_key(key)]
        return [(net, up) for net, up in classes[key]
                if net in patch.values and patch.values[net] != (value if up else ones ^ value)]

    for key, build in (("enable", lambda: (patch.gate("NAND2", hold, builder.literal("reset", False)),
                                           patch.gate("AND2", hold, builder.literal("reset", False)))),
                       ("take", lambda: (patch.gate("AND2", builder.literal("pass_valid"), hold_negative),
                                         patch.gate("NAND2", builder.literal("pass_valid"), hold_negative)))):
        if wrong(key):
            names = {net for net, _ in wrong(key)}
            cut = []
            for net, up in wrong(key):
                master, connections = netlist.instances[drivers[net][0]]
                if not any(connections.get(pin) in names for pin in library.cells[master]["inputs"]):
                    cut.append((net, up))
            eco, eco_negative = build()
            report["cuts"][key] = {"positive": [net for net, up in cut if up],
                                   "negative": [net for net, up in cut if not up],
                                   "eco": eco, "eco_negative": eco_negative}
            for net, up in cut:
                patch.move_loads(net, eco if up else eco_negative)
        else:
            report["cuts"][key] = {"follows": "hold"}

    for g in range(GROUPS):
        key = ("toggle_d", g)
        if not wrong(key):
            report["cuts"]["toggle_d[%d]" % g] = {"follows": "grant"}
            continue
        m, o = g, g + GROUPS

        # A request that synthesis left in no net, either way up, is built
        # from its packer's registers: a full word wins in its group
        def full_want(i):
            packer = "g_packer[%d].u_packer." % i
            return builder.get(t["full_want", i], "full_want[%d]" % i,
                               lambda: patch.gate("NOR2", builder.literal(packer + "first_count[3]", False),
                                                  builder.literal(packer + "blocked")))

        def partial_want(i):
            packer = "g_packer[%d].u_packer." % i
            return builder.get(
                t["partial_want", i], "partial_want[%d]" % i,
                lambda: patch.gate("AND3", builder.literal(packer + "first_count[3]", False),
                                   builder.literal(packer + "blocked", False),
                                   patch.gate("OR3", builder.literal(packer + "first_dirty"),
                                              builder.literal(packer + "fill[3]"), builder.literal(packer + "fill[4]"))))

        def build_request(i):
            no_full = builder.get(ones ^ (t["full_want", m] | t["full_want", o]), "!any_full[%d]" % g,
                                  lambda: patch.gate("NOR2", full_want(m), full_want(o)))
            return patch.gate("AO21", no_full, partial_want(i), full_want(i))
        request_m = builder.term(("request", m), True, lambda: build_request(m))
        request_o = builder.term(("request", o), True, lambda: build_request(o))
        both = builder.get(t["both", g], "both[%d]" % g, lambda: patch.gate("AND2", request_m, request_o))
        not_both = builder.get(ones ^ t["both", g], "!both[%d]" % g,
                               lambda: patch.gate("NAND2", request_m, request_o))
        # !(both ? grant : toggle), then cleared by reset
        kept = patch.gate("AOI22", both, grant[o][0], not_both, builder.literal("toggle[%d]" % g))
        toggle = patch.gate("NOR2", builder.literal("reset"), kept)
        cut = roots(key)
        report["cuts"]["toggle_d[%d]" % g] = {"positive": [net for net, up in cut if up],
                                              "negative": [net for net, up in cut if not up], "eco": toggle}
        for net, up in cut:
            if not up:
                raise RuntimeError("ECO logic: toggle[%d]'s next state is inverted in the base" % g)
            patch.move_loads(net, toggle)

    # Retire: the first word is written in this cycle
    for i in range(BUFFERS):
        key = ("retire", i)
        if not wrong(key):
            report["cuts"]["retire[%d]" % i] = {"follows": "grant"}
            continue
        cut = roots(key)
        writes = writes_word[i]
        eco = patch.gate("AND2", grant[i][0], writes) if any(up for _, up in cut) else None
        eco_negative = patch.gate("NAND2", grant[i][0], writes) if any(not up for _, up in cut) else None
        report["cuts"]["retire[%d]" % i] = {"positive": [net for net, up in cut if up],
                                            "negative": [net for net, up in cut if not up],
                                            "eco": eco, "eco_negative": eco_negative}
        for net, up in cut:
            patch.move_loads(net, eco if up else eco_negative)

    # The other mask bits and the address of each write register. Where
    # synthesis folded the base rule's exclusive grants into their logic, as
    # a select built from a member's asks and the round robin, a register's
    # D no longer follows the new grants; it then reads them directly: mask bit b of a member is set when its word
    # is full or longer than b bytes, and the second member's address is 64
    # plus its write pointer.
    patch.resimulate()

    def count_over(i, b):
        """first_count of packer i > b, as a value and a net"""
        bits = ["g_packer[%d].u_packer.first_count[%d]" % (i, bit) for bit in range(4)]
        value, net = 0, None
        for bit in range(4):
            literal_value = patch.register_value(bits[bit])
            if (b >> bit) & 1:
                value, net = literal_value & value, (None if net is None else ("AND2", bits[bit], net))
            else:
                value, net = literal_value | value, (bits[bit] if net is None else ("OR2", bits[bit], net))
        return value, net

    def build_tree(tree):
        if isinstance(tree, str):
            return builder.literal(tree)
        kind, register, rest = tree
        return patch.gate(kind, builder.literal(register), build_tree(rest))

    def word_mask(i, b):
        value, tree = count_over(i, b)
        return builder.get(value, "word_mask[%d][%d]" % (i, b), lambda: build_tree(tree))

    eco_grants = {i: patch.values[grant[i][0]] for i in range(BUFFERS)}
    for g in range(GROUPS):
        m, o = g, g + GROUPS
        for b in range(7):
            register = "g_memory[%d].mask[%d]" % (g, b)
            name = mask_flops.get(register)
            if name is None:
                raise RuntimeError("ECO logic: no register %s" % register)
            wanted = (eco_grants[m] & count_over(m, b)[0]) | (eco_grants[o] & count_over(o, b)[0])
            before = netlist.instances[name][1]["D"]
            if patch.values[before] != wanted:
                mask = patch.gate("AO22", grant[m][0], word_mask(m, b), grant[o][0], word_mask(o, b))
                report["cuts"]["mask[%d][%d]" % (g, b)] = {"register": name, "before": before, "eco": mask}
                netlist.instances[name][1]["D"] = mask
        for a in range(7):
            register = "g_memory[%d].address[%d]" % (g, a)
            name = mask_flops.get(register)
            if name is None:
                raise RuntimeError("ECO logic: no register %s" % register)
            pointer = "g_packer[%d].u_packer.write_pointer[%d]"
            if a < 6:
                wanted = (eco_grants[m] & patch.register_value(pointer % (m, a))) | \
                    (eco_grants[o] & patch.register_value(pointer % (o, a)))
            else:
                wanted = eco_grants[o]
            before = netlist.instances[name][1]["D"]
            if patch.values[before] != wanted:
                if a < 6:
                    address = patch.gate("AO22", grant[m][0], builder.literal(pointer % (m, a)),
                                         grant[o][0], builder.literal(pointer % (o, a)))
                else:
                    address = grant[o][0]
                report["cuts"]["address[%d][%d]" % (g, a)] = {"register": name, "before": before, "eco": address}
                netlist.instances[name][1]["D"] = address

    removed = patch.remove_dead()
    patch.resimulate()
    report["reused"] = builder.reused

    # Every class now computes the ECO term
    failures = []
    new_inputs = {net for name in patch.new_cells for net in netlist.instances[name][1].values()}
    for key in changed:
        bad = [(net, up) for net, up in wrong(key) if net not in new_inputs]
        if bad:
            failures.append("%s: %s" % (key, ", ".join(net for net, _ in bad[:5])))
    report["class_failures"] = list(failures)

    if args.reference:
        report["reference"] = compare(patch, library, args.reference, args.width, args.seed)
        failures += report["reference"]["failures"]

    new_cells = {name: netlist.instances[name] for name in patch.new_cells}
    moves = []
    for name, connections in patch.base_connections.items():
        if name in netlist.instances:
            for pin, net in sorted(netlist.instances[name][1].items()):
                if connections.get(pin) != net:
                    moves.append((name, pin, net))
    report["cells_added"] = len(new_cells)
    report["cells_removed"] = len([name for name in removed if not name.startswith(PREFIX)])
    report["removed"] = sorted(name for name in removed if not name.startswith(PREFIX))
    report["removed_masters"] = {}
    for name, master in removed.items():
        if not name.startswith(PREFIX):
            report["removed_masters"][master] = report["removed_masters"].get(master, 0) + 1
    report["loads_moved"] = len(moves)
    report["new_cells"] = {name: master for name, (master, _) in sorted(new_cells.items())}
    report["failures"] = failures
    write_tcl(args.tcl, new_cells, moves, report["removed"], library)
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, default=str)
    print("eco_logic: %d cells added, %d removed, %d loads moved, %d failures" %
          (report["cells_added"], report["cells_removed"], len(moves), len(failures)))
    for failure in failures[:20]:
        print("eco_logic: FAIL " + failure)
    return 1 if failures else 0


def compare(patch, library, path, width, seed):
    """Next state of every register, outputs, macro inputs and clock-gate
    enables of the patched netlist against the synthesized ECO netlist"""
    reference = Netlist(path)
    simulator = Simulator(reference, library, width, seed, fixed={"scan_en": 0})

    # Registers that the two syntheses split under other names (u_drain.free
    # as two rows or one) are paired in index order within their array; a
    # wrong pair only makes their readers differ
    mine_names = {register_name(name) for name in patch.simulator.registers}
    their_names = {register_name(name) for name in simulator.registers}
    groups = {}
    for side, names in ((0, mine_names - their_names), (1, their_names - mine_names)):
        for name in names:
            indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", name))
            groups.setdefault(re.sub(r"\[\d+\]", "", name), ([], []))[side].append((indices, name))
    aliases = {}
    for prefix, (mine_only, theirs_only) in groups.items():
        if len(mine_only) == len(theirs_only):
            for (_, mine_name), (_, their_name) in zip(sorted(mine_only), sorted(theirs_only)):
                aliases[their_name] = mine_name
    simulator = Simulator(reference, library, width, seed, fixed={"scan_en": 0}, aliases=aliases)
    values = simulator.run()

    def points(netlist, sim, values):
        found = {}
        for name, (master, connections) in netlist.instances.items():
            cell = library.cells.get(master)
            if cell is None or not (cell["sequential"] or name in sim.black_boxes):
                continue
            if cell["clock_gate"]:
                key = re.sub(r"_clone_\d+$", "", name) + "/ENA"
                found.setdefault(key, []).append(values.get(connections.get("ENA"), 0))
            elif cell["sequential"]:
                register = sim.aliases.get(register_name(name), register_name(name))
                found.setdefault(register + "/D", []).append(values.get(connections.get("D"), 0))
            else:
                for pin, net in connections.items():
                    if not is_output(cell, pin):
                        found.setdefault(name + "/" + pin, []).append(values.get(net, 0))
        for port in netlist.outputs:
            found["port:" + port] = [values.get(port, 0)]
        return found

    mine = points(patch.netlist, patch.simulator, patch.values)
    theirs = points(reference, simulator, values)
    failures = []
    for key in sorted(set(mine) | set(theirs)):
        if key.startswith("port:scan_out"):
            continue
        if key not in mine or key not in theirs:
            failures.append("%s only in the %s netlist" % (key, "reference" if key in theirs else "patched"))
            continue
        wanted = theirs[key][0]
        if any(value != wanted for value in mine[key] + theirs[key]):
            failures.append("%s differs from the reference" % key)
    return {"netlist": path, "points": len(theirs), "aliases": aliases, "failures": failures}


def write_tcl(path, new_cells, moves, removed, library):
    def quote(name):
        return "{%s}" % name
    with open(path, "w") as handle:
        handle.write("# Generated by flow/scripts/eco_logic.py from the routed base netlist; do not edit\n")
        handle.write("set csvp_eco_new_cells {\n")
        for name, (master, connections) in sorted(new_cells.items()):
            pins = " ".join("%s %s" % (pin, quote(net)) for pin, net in sorted(connections.items()))
            handle.write("  {%s %s {%s}}\n" % (quote(name), master, pins))
        handle.write("}\nset csvp_eco_moves {\n")
        for name, pin, net in moves:
            handle.write("  {%s %s %s}\n" % (quote(name), pin, quote(net)))
        handle.write("}\nset csvp_eco_removed {\n")
        for name in removed:
            handle.write("  %s\n" % quote(name))
        handle.write("}\n")


if __name__ == "__main__":
    sys.exit(main())
