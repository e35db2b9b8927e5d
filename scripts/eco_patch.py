#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and the resynthesized netlist of the changed RTL"""

import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

WIDTH = 2048
MASK = 0
SCAN_PINS = {"SI", "SE"}
SKIPPED_PORTS = re.compile(r"scan_out\[")
SKIPPED_BANK_PINS = {"scan_in"}


class PatchError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Return cells by name: pin directions, output functions, and whether the cell is a cut point"""
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell)\s*[:(]\s*"?([^")]*)"?')
    attribute = re.compile(r'^\s*(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "functions": {}, "clocks": set(), "cut": False}
                        cells[name.strip()] = cell
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and "{" in line:
                        pin = name.strip()
                        pin_depth = depth
                    elif cell is not None and kind != "pin" and kind != "bus":
                        cell["cut"] = True
                match = attribute.match(line)
                if match and cell is not None and pin is not None:
                    key, value = match.groups()
                    if key == "direction":
                        cell["pins"][pin] = value.strip()
                    elif key == "function":
                        cell["functions"][pin] = value.strip()
                    elif key == "clock" and value.strip() == "true":
                        cell["clocks"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if any(pin not in cell["functions"] for pin in outputs):
            cell["cut"] = True
    return cells


def generic_cells():
    """The internal gates and flops of the open synthesis tool's generic netlist"""
    gates = {
        "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A * B", "$_OR_": "A + B", "$_XOR_": "A ^ B",
        "$_NAND_": "!(A * B)", "$_NOR_": "!(A + B)", "$_XNOR_": "!(A ^ B)", "$_ANDNOT_": "A * !B",
        "$_ORNOT_": "A + !B", "$_MUX_": "(A * !S) + (B * S)", "$_NMUX_": "!((A * !S) + (B * S))",
        "$_AOI3_": "!((A * B) + C)", "$_OAI3_": "!((A + B) * C)", "$_AOI4_": "!((A * B) + (C * D))",
        "$_OAI4_": "!((A + B) * (C + D))",
    }
    cells = {}
    for name, function in gates.items():
        inputs = sorted(set(re.findall(r"[A-Z]", function)))
        pins = {pin: "input" for pin in inputs}
        pins["Y"] = "output"
        cells[name] = {"pins": pins, "functions": {"Y": function}, "clocks": set(), "cut": False}
    return cells


def flop_cell(name):
    """A flop or latch of the generic netlist: every pin an input but Q"""
    return {"pins": {"Q": "output"}, "functions": {}, "clocks": {"C"}, "cut": True, "generic": True}


def compile_function(text, inputs):
    """Turn a Liberty function into a Python function of a dict of pin values"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"^\s*0\s*$", "0", expression))
    code = compile(f"lambda v: ({expression}) & MASK", "<liberty>", "eval")
    return eval(code, {"MASK": MASK})


# Netlist graph

class Graph:
    def __init__(self, path, top, library):
        modules = netlist.read(path)
        if top not in modules:
            raise PatchError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.port_of = {}
        for name, direction in module.ports.items():
            for bit in netlist.expand_name(name, module.widths.get(name)):
                if direction == "input":
                    self.inputs.add(self.find(bit))
                    self.port_of[self.find(bit)] = bit
        self.outputs = []
        for name, direction in module.ports.items():
            if direction == "output":
                self.outputs.extend(netlist.expand_name(name, module.widths.get(name)))
        for instance in module.instances:
            if netlist.physical_only(instance):
                continue
            cell = library.get(instance.master)
            if cell is None and re.match(r"\$_(S?DFF|DLATCH|ALDFF|DFFSR)", instance.master):
                cell = flop_cell(instance.master)
                library[instance.master] = cell
            if cell is None and instance.master == "$check":
                continue
            if cell is None:
                raise PatchError(f"{path}: no Liberty cell for {instance.master} ({instance.name})")
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = self.find(bits[0])
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = self.find(bit)
            self.instances[instance.name] = (instance.master, pins)
        self.rebuild()
        self.names = {}
        for name, width in self.module.widths.items():
            for bit in netlist.expand_name(name, width):
                self.names.setdefault(self.find(bit), []).append(bit)

    def rebuild(self):
        """Drivers and loads of every net, from the instances and ports"""
        self.driver = {net: ("port", self.port_of[net]) for net in self.inputs}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise PatchError(f"{self.path}: pin {pin} of {master} has no direction")
        for bit in self.outputs:
            self.loads.setdefault(self.find(bit), []).append(("port", bit))

    def copy(self):
        other = Graph.__new__(Graph)
        other.__dict__.update(self.__dict__)
        other.instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        return other

    def direction_of(self, master, pin):
        cell = self.library[master]
        direction = cell["pins"].get(pin.split("[")[0])
        if direction is None and cell.get("generic"):
            return "input"
        return direction

    def direction(self, name, pin):
        cell = self.cell(name)
        direction = cell["pins"].get(pin.split("[")[0])
        if direction is None and cell.get("generic"):
            return "input"
        return direction

    def leaf(self, name, pin, net):
        """Key and polarity of a cut cell's output, alike in the generic, synthesized and routed netlists"""
        cell = self.cell(name)
        if cell.get("generic"):
            names = sorted(bit for bit in self.names.get(net, []) if not bit.startswith(("_", "$")))
            derived = re.sub(r"_reg(\[\d+\])?$", r"\1", name)
            if derived in names:
                return "reg:" + derived, False
            if names:
                return "reg:" + names[0], False
            return f"cell:{name}/{pin}", False
        if "$_" in name and pin in ("QN", "Q"):
            return "reg:" + name.split("$_")[0], pin == "QN"
        return f"cell:{name}/{pin}", False

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def is_cut(self, name):
        return self.cell(name)["cut"]


DRAWS = ["even:0", "dense:0", "sparse:0"]


def set_draws(draws):
    """Random states of the leaves: even draws, and dense and sparse ones that reach wide gates"""
    global DRAWS, MASK
    DRAWS = list(draws)
    MASK = (1 << (WIDTH * len(DRAWS))) - 1


def leaf_value(key):
    value = 0
    for draw in DRAWS:
        source = random.Random(draw + key)
        bits = source.getrandbits(WIDTH)
        if draw.startswith("dense"):
            bits |= source.getrandbits(WIDTH) | source.getrandbits(WIDTH)
        elif draw.startswith("sparse"):
            bits &= source.getrandbits(WIDTH) & source.getrandbits(WIDTH)
        value = (value << WIDTH) | bits
    return value


def simulate(graph, held):
    """Signature of every net from random leaf values: ports, cut-cell outputs and constants"""
    values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
    held = {port: MASK if level else 0 for port, level in held.items()}
    for net in graph.inputs:
        port = graph.driver[net][1]
        values[net] = held.get(port, leaf_value("port:" + port))
    pending = {}
    ready = []
    for name, (master, pins) in graph.instances.items():
        cell = graph.library[master]
        if cell["cut"]:
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0]) == "output":
                    key, inverted = graph.leaf(name, pin, net)
                    values[net] = leaf_value(key) ^ (MASK if inverted else 0)
            continue
        waiting = {net for pin, net in pins.items() if cell["pins"][pin] == "input" and not net.startswith("1'b")}
        pending[name] = waiting
    users = {}
    for name, waiting in pending.items():
        for net in waiting:
            users.setdefault(net, []).append(name)
    count = {name: sum(1 for net in waiting if net not in values) for name, waiting in pending.items()}
    ready = [name for name, left in count.items() if left == 0]
    functions = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = graph.instances[name]
        cell = graph.library[master]
        inputs = {pin: values[net] for pin, net in pins.items() if cell["pins"][pin] == "input"}
        for pin, net in pins.items():
            if cell["pins"][pin] != "output":
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cell["functions"][pin], inputs)
            values[net] = functions[key](inputs)
            for user in users.get(net, []):
                count[user] -= 1
                if count[user] == 0:
                    ready.append(user)
    if done != len(pending):
        stuck = [name for name, left in count.items() if left > 0][:5]
        raise PatchError(f"{graph.path}: a loop or an undriven net stops the simulation at {stuck}")
    return values


def targets(graph):
    """Input pins of cut cells and output ports, which the patch must keep or change"""
    result = {}
    for name, (master, pins) in graph.instances.items():
        cell = graph.library[master]
        if not cell["cut"]:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell["pins"][base] != "input" or base in cell["clocks"] or base == "CLK":
                continue
            if base in SCAN_PINS or base in SKIPPED_BANK_PINS:
                continue
            result[(name, pin)] = net
    for bit in graph.outputs:
        if not SKIPPED_PORTS.match(bit):
            result[("port", bit)] = graph.find(bit)
    return result


# Patch

def is_buffer(graph, name):
    functions = graph.cell(name)["functions"]
    return len(functions) == 1 and list(functions.values())[0] in ("A", "!A") and not graph.is_cut(name)


def fanout_cone(graph, nets):
    """Every net that the given nets reach through gates"""
    seen = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for name, pin in graph.loads.get(net, []):
            if name == "port" or graph.is_cut(name):
                continue
            for out_pin, out_net in graph.instances[name][1].items():
                if graph.direction(name, out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return seen


class Patcher:
    def __init__(self, old, new, new_values, prefix):
        self.graph = old.copy()
        self.old = old
        self.new = new
        self.new_values = new_values
        self.prefix = prefix
        self.cells = []
        self.registers = {}
        self.connects = []
        self.made = {}
        self.index = {}
        self.previous = set()
        self.moves = {}

    def set_index(self, values, excluded=()):
        """Nets of the patched design that a copied cone may read, by value"""
        self.index = {}
        for net, value in values.items():
            if net.startswith("1'b") or net in excluded:
                continue
            driver = self.graph.driver.get(net)
            if driver is None:
                continue
            self.index.setdefault(value, []).append(net)

    def reuse(self, value):
        choices = self.index.get(value)
        if not choices:
            return None
        def rank(net):
            name = self.graph.driver[net][0]
            buffered = name != "port" and is_buffer(self.graph, name)
            return (1 if buffered else 0, len(self.graph.loads.get(net, [])), net)
        return min(choices, key=rank)

    def new_net(self, kind):
        return f"{self.prefix}_{kind}{len(self.cells) + len(self.registers)}_{len(self.made)}"

    def add_cell(self, master, pins):
        name = f"{self.prefix}_cell{len(self.cells)}"
        self.cells.append((name, master, pins))
        self.graph.instances[name] = (master, pins)
        return name

    def register(self, name):
        """Output net of a register that the change adds"""
        if name not in self.registers:
            master, pins = self.new.instances[name]
            output = f"{self.prefix}_{name.split('$_')[0]}_qn".replace(".", "_").replace("[", "_").replace("]", "")
            self.registers[name] = {"master": master, "QN": output, "D": None}
            self.graph.instances[name] = (master, {"QN": output})
        return self.registers[name]["QN"]

    def realize(self, net):
        """A net of the patched design that carries the value of a net of the new netlist"""
        if net in self.made:
            return self.made[net]
        value = self.new_values[net]
        found = self.reuse(value)
        if found is not None:
            self.made[net] = found
            return found
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"new netlist: net {net} has no driver")
        name, pin = driver
        if name == "port":
            raise PatchError(f"new netlist reads port {pin}, which the old one lacks")
        if self.new.is_cut(name):
            if name in self.old.instances:
                raise PatchError(f"the output {name}/{pin} differs between the netlists")
            output = self.register(name)
            self.made[net] = output
            return output
        master, pins = self.new.instances[name]
        output = self.new_net("net")
        self.made[net] = output
        connections = {}
        for input_pin, input_net in pins.items():
            if self.new.direction(name, input_pin) == "output":
                connections[input_pin] = output
            elif input_net.startswith("1'b"):
                connections[input_pin] = input_net
            else:
                connections[input_pin] = self.realize(input_net)
        self.add_cell(master, connections)
        return output

    def revert(self, broken):
        """Take back the moves in the fan-in of inputs that the moves broke"""
        graph = self.graph
        seen = set()
        queue = [graph.instances[name][1][pin] if name != "port" else graph.find(pin) for name, pin in broken]
        reverted = 0
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port" or graph.is_cut(driver[0]):
                continue
            name = driver[0]
            for pin, input_net in graph.instances[name][1].items():
                if graph.direction(name, pin) != "input":
                    continue
                if (name, pin) in self.moves:
                    graph.instances[name][1][pin] = self.moves.pop((name, pin))
                    self.connects = [entry for entry in self.connects if entry[:2] != (name, pin)]
                    reverted += 1
                queue.append(graph.instances[name][1][pin])
        for name, pin in broken:
            if (name, pin) in self.moves:
                graph.instances[name][1][pin] = self.moves.pop((name, pin))
                self.connects = [entry for entry in self.connects if entry[:2] != (name, pin)]
                reverted += 1
        graph.rebuild()
        return reverted

    def connect(self, name, pin, net):
        self.previous.add(self.graph.instances[name][1].get(pin))
        self.graph.instances[name][1][pin] = net
        self.connects.append((name, pin, net))


def frontier(patcher, old_values, old_rtl, new_rtl, held):
    """Move the loads of each old net that carries a changed RTL signal to a net of its new value"""
    values_a = simulate(old_rtl, held)
    values_b = simulate(new_rtl, held)
    pairs = {}
    conflicts = set()
    for net, names in old_rtl.names.items():
        value_a = values_a.get(net)
        if value_a is None or value_a in (0, MASK):
            continue
        for name in names:
            if name.startswith(("_", "$")):
                continue
            other = new_rtl.find(name)
            if other not in values_b or values_b[other] == value_a:
                continue
            if pairs.get(value_a, values_b[other]) != values_b[other]:
                conflicts.add(value_a)
            pairs[value_a] = values_b[other]
    for value in conflicts:
        pairs.pop(value, None)
    print(f"eco patch: {len(pairs)} changed RTL signals, {len(conflicts)} left out as ambiguous")

    patcher.pairs = dict(pairs)
    leaves = set()
    for name, (master, pins) in old_rtl.instances.items():
        if old_rtl.is_cut(name):
            leaves.update(values_a[net] for pin, net in pins.items() if old_rtl.direction(name, pin) == "output")
    for value in list(pairs):
        if value in leaves or value ^ MASK in leaves:
            pairs.pop(value)
    old = patcher.old
    substitutions = {}
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or old.is_cut(driver[0]):
            continue
        if value in pairs:
            substitutions[net] = pairs[value]
        elif value ^ MASK in pairs:
            substitutions[net] = pairs[value ^ MASK] ^ MASK
    roots = {}
    for net, value in substitutions.items():
        name = old.driver[net][0]
        if is_buffer(old, name) and old.instances[name][1]["A"] in substitutions:
            continue
        roots[net] = value
    excluded = fanout_cone(old, roots)
    patcher.set_index(old_values, excluded)
    by_value = {}
    for net, value in patcher.new_values.items():
        if not net.startswith("1'b") and net in patcher.new.driver:
            by_value.setdefault(value, net)
    patcher.by_value = by_value
    moved = 0
    for net, value in sorted(roots.items()):
        if any(name == "port" for name, _ in old.loads.get(net, [])):
            continue
        source = by_value.get(value)
        if source is None:
            print(f"eco patch: no net of the new netlist carries the new value of {net}; left to the cones")
            continue
        replacement = patcher.realize(source)
        for name, pin in old.loads.get(net, []):
            patcher.connect(name, pin, replacement)
            patcher.moves[(name, pin)] = net
            moved += 1
    print(f"eco patch: {len(roots)} old nets carry changed signals, {moved} of their loads moved")
    return len(roots)


def fanin_cells(graph, nets):
    """The gates in the fan-in of the given nets, back to registers, memories, blocks and ports"""
    cells = set()
    queue = list(nets)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port" or graph.is_cut(driver[0]):
            continue
        cells.add(driver[0])
        for pin, input_net in graph.instances[driver[0]][1].items():
            if graph.direction(driver[0], pin) == "input":
                queue.append(input_net)
    return cells


def pin_moves(patcher, held, new, new_values):
    """Move single gate inputs in the cones of the inputs that still differ, where they read a changed signal"""
    graph = patcher.graph
    values = simulate(graph, held)
    left = compare(graph, values, new, new_values)
    nets = [graph.instances[name][1][pin] for name, pin in left if name in patcher.old.instances]
    cone = {name for name in fanin_cells(graph, nets) if name in patcher.old.instances}
    outputs = [net for name in cone for pin, net in graph.instances[name][1].items()
               if graph.direction(name, pin) == "output"]
    excluded = fanout_cone(graph, outputs)
    patcher.set_index(values, excluded)
    patcher.made = {}
    moved = 0
    for name in sorted(cone):
        for pin, net in sorted(graph.instances[name][1].items()):
            if graph.direction(name, pin) != "input" or (name, pin) in patcher.moves or net.startswith("1'b"):
                continue
            value = values[net]
            if value in patcher.pairs:
                wanted = patcher.pairs[value]
            elif value ^ MASK in patcher.pairs:
                wanted = patcher.pairs[value ^ MASK] ^ MASK
            else:
                continue
            source = patcher.by_value.get(wanted)
            if source is None:
                continue
            replacement = patcher.realize(source)
            patcher.connect(name, pin, replacement)
            patcher.moves[(name, pin)] = net
            moved += 1
    graph.rebuild()
    print(f"eco patch: {len(cone)} gates in the cones of {len(left)} inputs, {moved} of their inputs moved")


def compare(graph, values, reference, reference_values):
    mismatched = []
    ours = targets(graph)
    for key, net in sorted(targets(reference).items()):
        if key not in ours or values.get(ours[key]) != reference_values[net]:
            mismatched.append(key)
    return mismatched


def sweep(patcher):
    """Remove the old gates that drive nothing once the patch is in"""
    graph = patcher.graph
    graph.rebuild()
    removed = []
    queue = [graph.driver[net][0] for net in patcher.previous if net in graph.driver and graph.driver[net][0] != "port"]
    queue += [name for name, _, _ in patcher.cells]
    while queue:
        name = queue.pop()
        if name not in graph.instances or graph.is_cut(name):
            continue
        master, pins = graph.instances[name]
        outputs = [net for pin, net in pins.items() if graph.direction(name, pin) == "output"]
        if any(graph.loads.get(net) for net in outputs):
            continue
        del graph.instances[name]
        removed.append(name)
        for pin, net in pins.items():
            if graph.direction_of(master, pin) == "input":
                loads = graph.loads.get(net, [])
                graph.loads[net] = [load for load in loads if load != (name, pin)]
                driver = graph.driver.get(net)
                if driver and driver[0] != "port":
                    queue.append(driver[0])
    dropped = {name for name in removed if name not in patcher.old.instances}
    patcher.cells = [cell for cell in patcher.cells if cell[0] not in dropped]
    patcher.connects = [entry for entry in patcher.connects if entry[0] in graph.instances]
    return [name for name in removed if name in patcher.old.instances]


def build_patch(args, old, new, old_rtl, new_rtl, held):
    """One patch from the draws set now: moves at changed signals, then copied cones"""
    old_values = simulate(old, held)
    new_values = simulate(new, held)
    print(f"eco patch: simulated {WIDTH * len(DRAWS)} random states in each netlist")

    changed = compare(old, old_values, new, new_values)
    print(f"eco patch: {len(changed)} register, memory, block and port inputs differ before the patch")

    patcher = Patcher(old, new, new_values, args.prefix)
    if old_rtl is not None:
        frontier(patcher, old_values, old_rtl, new_rtl, held)
        patcher.graph.rebuild()
        unchanged = set(targets(new)) - set(changed)
        if args.pin_moves:
            pin_moves(patcher, held, new, new_values)
        for attempt in range(5):
            values = simulate(patcher.graph, held)
            broken = [key for key in compare(patcher.graph, values, new, new_values) if key in unchanged]
            if not broken:
                break
            reverted = patcher.revert(broken)
            print(f"eco patch: {len(broken)} inputs broken by the moves, {reverted} moves taken back")
        else:
            raise PatchError("the moves still break inputs that the change keeps")

    # copy the cones of the inputs that still differ
    values = simulate(patcher.graph, held)
    patcher.set_index(values)
    patcher.made = {}
    new_targets = targets(new)
    left = compare(patcher.graph, values, new, new_values)
    print(f"eco patch: {len(left)} inputs left to copied cones")
    for name, pin in left:
        if name == "port":
            raise PatchError(f"output port {pin} changes its function; the patch does not rewire ports")
        before = len(patcher.cells)
        net = patcher.realize(new_targets[(name, pin)])
        if os.environ.get("ECO_PATCH_DETAIL"):
            print(f"eco patch: {name}/{pin} takes {len(patcher.cells) - before} copied gates")
        if name in patcher.registers:
            patcher.registers[name]["D"] = net
            patcher.graph.instances[name][1]["D"] = net
        else:
            patcher.connect(name, pin, net)

    patcher.graph.rebuild()
    values = simulate(patcher.graph, held)
    wrong = compare(patcher.graph, values, new, new_values)
    if wrong:
        raise PatchError(f"the copied cones leave {len(wrong)} inputs wrong, first {wrong[:3]}")
    removed = sweep(patcher)
    patcher.graph.rebuild()

    return patcher, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the revision before")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old-rtl", help="generic netlist of the RTL before, with its signal names")
    parser.add_argument("--new-rtl", help="generic netlist of the changed RTL, with its signal names")
    parser.add_argument("--top", default="fde")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a constant")
    parser.add_argument("--patch", required=True, help="patch file to write")
    parser.add_argument("--pin-moves", action="store_true", help="also move single gate inputs that read a changed signal")
    parser.add_argument("--limit", type=int, default=300, help="most cells the patch may add")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library.update(generic_cells())
    print(f"eco patch: {len(library)} cells read")
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = value == "1"
    old = Graph(args.old, args.top, library)
    new = Graph(args.new, args.top, library)
    print(f"eco patch: old netlist {len(old.instances)} cells, new netlist {len(new.instances)} cells")
    old_rtl = new_rtl = None
    if args.old_rtl and args.new_rtl:
        old_rtl = Graph(args.old_rtl, args.top, library)
        new_rtl = Graph(args.new_rtl, args.top, library)
    new_registers = {name.split("$_")[0] for name in new.instances}
    removed_registers = sorted({name for name in old.instances if "$_" in name and old.is_cut(name)
                                and name.split("$_")[0] not in new_registers})
    if removed_registers:
        raise PatchError(f"the change removes registers ({removed_registers[:3]}), which the patch does not do")

    # build the patch on the draws so far, and add each draw that finds a difference
    draws = ["even:0", "dense:0", "sparse:0"]
    for round_number in range(1, 7):
        set_draws(draws)
        patcher, removed = build_patch(args, old, new, old_rtl, new_rtl, held)
        fresh = [f"even:{round_number}", f"dense:{round_number}", f"sparse:{round_number}"]
        set_draws(fresh)
        values = simulate(patcher.graph, held)
        reference = simulate(new, held)
        wrong = compare(patcher.graph, values, new, reference)
        if not wrong:
            break
        print(f"eco patch: round {round_number}: fresh states find {len(wrong)} inputs wrong, first {wrong[0]}; "
              f"building again with them")
        draws += fresh
    else:
        raise PatchError("fresh random states still find differences after six rounds")
    print(f"eco patch: the patched netlist equals the new one at every register, memory, block and port input, "
          f"built on {WIDTH * len(draws)} random states and checked on {WIDTH * 3} fresh ones")

    with open(args.patch, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        nets = sorted({net for _, _, pins in patcher.cells for net in pins.values() if net.startswith(args.prefix)}
                      | {entry["QN"] for entry in patcher.registers.values()})
        for net in nets:
            handle.write(f"net {net}\n")
        for name, entry in sorted(patcher.registers.items()):
            handle.write(f"register {name} {entry['master']} D={entry['D']} QN={entry['QN']}\n")
        for name, master, pins in patcher.cells:
            text = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            handle.write(f"cell {name} {master} {text}\n")
        for name, pin, net in patcher.connects:
            if name in patcher.graph.instances:
                handle.write(f"connect {name} {pin} {net}\n")
        for name in removed:
            handle.write(f"remove {name}\n")
    added = len(patcher.cells) + len(patcher.registers)
    print(f"eco patch: {len(patcher.cells)} gates and {len(patcher.registers)} registers added, "
          f"{len(patcher.connects)} pins reconnected, {len(removed)} cells removed")
    if added > args.limit:
        print(f"eco patch: FAIL, {added} cells added, more than {args.limit}")
        return 1
    print(f"eco patch: wrote {args.patch}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, netlist.NetlistError) as error:
        print(f"eco patch: FAIL, {error}")
        sys.exit(1)
