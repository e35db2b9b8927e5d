#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and the resynthesized netlist of the changed RTL"""

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

WIDTH = 2048
MASK = 0
BUS_BITS = 16
BUS_CODES = 64
PAIR_LIMIT = 40
OUTER_LIMIT = 12
SCAN_PINS = {"SI", "SE"}
SKIPPED_PORTS = re.compile(r"scan_out\[")
SKIPPED_BANK_PINS = {"scan_in"}
SPARE_CELL = re.compile(r"spare_\d+_")
PROOF_CONFLICTS = 1000000
PROOF_CANDIDATES = 8


class PatchError(Exception):
    pass


def detail(text):
    if os.environ.get("ECO_PATCH_DETAIL"):
        print(f"eco patch: {text}")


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


def compile_function(text, inputs, mask=None):
    """Turn a Liberty function into a Python function of a dict of pin values"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"^\s*0\s*$", "0", expression))
    code = compile(f"lambda v: ({expression}) & MASK", "<liberty>", "eval")
    return eval(code, {"MASK": MASK if mask is None else mask})


def truth_table(text, pins):
    """Truth table of a function over the pins in the given order, one bit a row"""
    rows = 1 << len(pins)
    mask = (1 << rows) - 1
    patterns = {}
    for position, pin in enumerate(pins):
        patterns[pin] = sum(1 << row for row in range(rows) if row >> position & 1)
    try:
        return compile_function(text, pins, mask)(patterns)
    except KeyError:
        return None


# Gates that a rectification may add, as functions of the inputs A, B and C
TEMPLATES = {
    "not": "!A",
    "and": "A * B",
    "or": "A + B",
    "nand": "!(A * B)",
    "nor": "!(A + B)",
    "and_or": "(A * B) + C",
    "or_and": "(A + B) * C",
    "and_or_invert": "!((A * B) + C)",
    "or_and_invert": "!((A + B) * C)",
}


def choose_masters(library, graph):
    """The old netlist's most used cell for each template, with its pins by template input"""
    usage = Counter(master for master, _ in graph.instances.values())
    choice = {}
    for kind, function in TEMPLATES.items():
        letters = sorted(set(re.findall(r"[A-Z]", function)))
        wanted = truth_table(function, letters)
        for master, _ in usage.most_common():
            cell = library.get(master)
            if cell is None or cell["cut"] or len(cell["functions"]) != 1:
                continue
            inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
            if len(inputs) != len(letters):
                continue
            output, text = next(iter(cell["functions"].items()))
            for order in itertools.permutations(inputs):
                if truth_table(text, list(order)) == wanted:
                    choice[kind] = (master, dict(zip(letters, order)), output)
                    break
            if kind in choice:
                break
    return choice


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


# Leaf states of the cases draw, as masks of the bits set and cleared, by leaf key
CASES = {}
CASE_COUNT = 0


def add_cases(states):
    """Put leaf states (dicts of leaf key to 0 or 1) in the next bits of the cases draw, the oldest giving way when it
    is full; a leaf that a state leaves out keeps its random bit"""
    global CASE_COUNT
    for state in states:
        bit = 1 << (CASE_COUNT % WIDTH)
        for key in CASES:
            ones, zeros = CASES[key]
            CASES[key] = (ones & ~bit, zeros & ~bit)
        for key, level in state.items():
            ones, zeros = CASES.get(key, (0, 0))
            CASES[key] = (ones | bit, zeros) if level else (ones, zeros | bit)
        CASE_COUNT += 1


def leaf_value(key):
    value = 0
    for draw in DRAWS:
        source = random.Random(draw + key)
        bits = source.getrandbits(WIDTH)
        if draw.startswith("dense"):
            bits |= source.getrandbits(WIDTH) | source.getrandbits(WIDTH)
        elif draw.startswith("sparse"):
            bits &= source.getrandbits(WIDTH) & source.getrandbits(WIDTH)
        elif draw.startswith("cases") and key in CASES:
            ones, zeros = CASES[key]
            bits = (bits | ones) & ~zeros
        value = (value << WIDTH) | bits
    return value


def simulate(graph, held, forced=None):
    """Signature of every net from random leaf values: ports, cut-cell outputs and constants, and any forced nets"""
    values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
    values.update(forced or {})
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

# Proofs of reused nets

class Prover:
    """Miters of nets of the patched design and the nets of the new netlist that they stand for, solved by ABC's cec.
    Ports, registers, memories and blocks are free inputs that both sides share under the keys that the simulation
    gives them; a held port is its constant."""

    def __init__(self, command, held, seconds, folder):
        self.command = command
        self.held = held
        self.seconds = seconds
        self.folder = folder
        self.answers = {}
        self.covers = {}
        self.new_cones = {}
        self.proved = 0
        self.refused = 0
        self.runs = 0
        self.time = 0.0
        self.examples = {}
        self.example = {}

    def counts(self):
        return (self.proved, self.refused, self.runs, self.time)

    def cover(self, graph, name, pin, inputs):
        """Rows of a gate output's truth table that give 1, as BLIF input patterns"""
        master = graph.instances[name][0]
        key = (master, pin, tuple(inputs))
        if key not in self.covers:
            table = truth_table(graph.cell(name)["functions"][pin], inputs)
            if table is None:
                raise PatchError(f"{graph.path}: {name}/{pin} reads a pin that is not connected")
            self.covers[key] = [format(row, f"0{len(inputs)}b")[::-1] if inputs else ""
                                for row in range(1 << len(inputs)) if table >> row & 1]
        return self.covers[key]

    def cone(self, graph, nets, driver_of):
        """Gates of the nets' cones as (output, inputs, cover), and their leaves as (key, inverted) by net"""
        gates = []
        leaves = {}
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                continue
            if current.startswith("1'b"):
                raise PatchError(f"{graph.path}: a proof meets the constant {current}")
            driver = driver_of(current)
            if driver is None:
                raise PatchError(f"{graph.path}: net {current} has no driver")
            name, pin = driver
            if name == "port":
                if pin in self.held:
                    gates.append((current, [], [""] if self.held[pin] else []))
                else:
                    leaves[current] = ("port:" + pin, False)
                continue
            if graph.is_cut(name):
                leaves[current] = graph.leaf(name, pin, current)
                continue
            pins = graph.instances[name][1]
            inputs = sorted(input_pin for input_pin in pins if graph.direction(name, input_pin) == "input")
            gates.append((current, [pins[input_pin] for input_pin in inputs], self.cover(graph, name, pin, inputs)))
            stack.extend(pins[input_pin] for input_pin in inputs)
        return gates, leaves

    def blif(self, model, outputs, gates, leaves, order):
        """One side of the miter as BLIF: the outputs as (name, net), the shared inputs in the given order"""
        names = {"1'b0": "zero", "1'b1": "one"}
        lines = [f".model {model}", ".inputs " + " ".join(f"x{index}" for index in range(len(order))),
                 ".outputs " + " ".join(name for name, _ in outputs), ".names zero", ".names one", "1"]
        for leaf, (key, inverted) in sorted(leaves.items()):
            names[leaf] = f"n{len(names)}"
            lines.append(f".names x{order[key]} {names[leaf]}")
            lines.append("0 1" if inverted else "1 1")
        for output, _, _ in gates:
            names[output] = f"n{len(names)}"
        for output, inputs, cover in gates:
            lines.append(".names " + " ".join([names[input_net] for input_net in inputs] + [names[output]]))
            lines.extend(f"{row} 1" if row else "1" for row in cover)
        for name, net in outputs:
            lines += [f".names {names[net]} {name}", "1 1"]
        lines += [".end", ""]
        return "\n".join(lines)

    def equal(self, graph, net, driver_of, new, new_net):
        """Whether the net of the patched design equals the net of the new netlist in every state"""
        start = time.perf_counter()
        if new_net not in self.new_cones:
            self.new_cones[new_net] = self.cone(new, [new_net], new.driver.get)
        new_gates, new_leaves = self.new_cones[new_net]
        gates, leaves = self.cone(graph, [net], driver_of)
        if not gates and not new_gates and net in leaves and new_net in new_leaves:
            answer = leaves[net] == new_leaves[new_net]
        else:
            answer = not self.differing(gates, leaves, [("out", net)], new_gates, new_leaves, [("out", new_net)])
        self.time += time.perf_counter() - start
        if answer:
            self.proved += 1
        else:
            self.refused += 1
            detail(f"proof: {net} differs from {new_net} of the new netlist")
        return answer

    def inputs(self, graph, driver_of, new, pairs):
        """The keys of the (key, net, new net) pairs whose nets differ in some state, by one miter of all of them"""
        start = time.perf_counter()
        gates, leaves = self.cone(graph, [net for _, net, _ in pairs], driver_of)
        new_gates, new_leaves = self.cone(new, [new_net for _, _, new_net in pairs], new.driver.get)
        names = {f"o{index}": key for index, (key, _, _) in enumerate(pairs)}
        failed = self.differing(gates, leaves, [(f"o{index}", net) for index, (_, net, _) in enumerate(pairs)],
                                new_gates, new_leaves,
                                [(f"o{index}", new_net) for index, (_, _, new_net) in enumerate(pairs)])
        self.time += time.perf_counter() - start
        return sorted(names[name] for name in failed)

    def differing(self, gates, leaves, outputs, new_gates, new_leaves, new_outputs):
        """Names of the outputs that differ between the two sides; each run of the solver names some, which are then
        left out until the rest are proved equal"""
        keys = sorted({key for key, _ in leaves.values()} | {key for key, _ in new_leaves.values()})
        order = {key: index for index, key in enumerate(keys)}
        failed = set()
        self.example = {}
        while True:
            left = [(name, net) for name, net in outputs if name not in failed]
            new_left = [(name, net) for name, net in new_outputs if name not in failed]
            if not left:
                return failed
            first = self.blif("patched", left, gates, leaves, order)
            second = self.blif("new", new_left, new_gates, new_leaves, order)
            found = self.solve(first, second)
            if not found:
                return failed
            if not failed:
                pattern = self.examples.get(hashlib.sha256((first + second).encode()).hexdigest(), {})
                self.example = {keys[index]: level for index, level in pattern.items()}
            if not found - failed or not found <= {name for name, _ in outputs}:
                raise PatchError(f"a proof names outputs that it had not been given or had already failed: "
                                 f"{sorted(found)[:5]}")
            failed |= found

    def solve(self, first, second):
        """Names of outputs that differ, none when the solver proves the two sides equal"""
        key = hashlib.sha256((first + second).encode()).hexdigest()
        if key in self.answers:
            return self.answers[key]
        paths = [os.path.join(self.folder, name) for name in ("patched.blif", "new.blif")]
        for path, text in zip(paths, (first, second)):
            with open(path, "w") as handle:
                handle.write(text)
        command = [self.command, "-q", f"cec -T {self.seconds} -C {PROOF_CONFLICTS} {paths[0]} {paths[1]}"]
        self.runs += 1
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.seconds + 60)
        except (OSError, subprocess.SubprocessError) as error:
            raise PatchError(f"a proof did not run: {error}")
        output = result.stdout + result.stderr
        failed = re.search(r"^Verification failed for at least \d+ outputs:(.*)$", output, re.M)
        if result.returncode == 0 and re.search(r"^Networks are equivalent", output, re.M):
            answer = set()
        elif result.returncode == 0 and re.search(r"^Networks are NOT EQUIVALENT", output, re.M) and failed \
                and set(failed.group(1).split()) - {"..."}:
            # The solver names the first few outputs that fail and an ellipsis for the rest, which the next run of the
            # miter without the named ones then finds.
            answer = set(failed.group(1).split()) - {"..."}

            # keep the leaf values of the first failing output, which the solver prints as its input pattern
            pattern = re.search(r"^Input pattern:(.*)$", output, re.M)
            if pattern:
                self.examples[key] = {int(name[1:]): int(level) for name, level in
                                      re.findall(r"(x\d+)=([01])", pattern.group(1))}
        else:
            message = " ".join(output.split())[:300] or f"exit {result.returncode} and no output"
            raise PatchError(f"a proof ended undecided or failed: {message}")
        self.answers[key] = answer
        return answer


def is_buffer(graph, name):
    functions = graph.cell(name)["functions"]
    return len(functions) == 1 and list(functions.values())[0] in ("A", "!A") and not graph.is_cut(name)


def buffer_stages(graph, net):
    """Buffers and inverters between a net and the gate, register or port that drives its value"""
    stages = 0
    while stages < 64:
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port" or not is_buffer(graph, driver[0]):
            break
        name = driver[0]
        inputs = [source for pin, source in graph.instances[name][1].items() if graph.direction(name, pin) == "input"]
        if len(inputs) != 1:
            break
        net = inputs[0]
        stages += 1
    return stages


def outputs_of(graph, name):
    return [net for pin, net in graph.instances[name][1].items() if graph.direction(name, pin) == "output"]


def fanout_cone(graph, nets):
    """Every net that the given nets reach through gates"""
    seen = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for name, pin in graph.loads.get(net, []):
            if name == "port" or graph.is_cut(name):
                continue
            for out_net in outputs_of(graph, name):
                if out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return seen


def reached_targets(graph, nets):
    """Register, memory, block and port inputs that the nets reach through gates"""
    reached = set()
    for net in fanout_cone(graph, nets):
        for name, pin in graph.loads.get(net, []):
            if name == "port" or graph.is_cut(name):
                reached.add((name, pin))
    return reached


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


def cone_nets(graph, nets):
    """Outputs of the gates in the fan-in of the nets, and the leaf nets those gates read"""
    result = set()
    for name in fanin_cells(graph, nets):
        for pin, net in graph.instances[name][1].items():
            if not net.startswith("1'b"):
                result.add(net)
    return result


def target_net(graph, key):
    name, pin = key
    return graph.find(pin) if name == "port" else graph.instances[name][1][pin]


def code_masks(values):
    """The states that show each code of a bus, by code"""
    count = WIDTH * len(DRAWS)
    strings = [format(value, f"0{count}b") for value in values]
    masks = {}
    for code in set(zip(*strings)):
        mask = MASK
        for value, bit in zip(values, code):
            mask &= value if bit == "1" else ~value
        masks[code] = mask
    return masks


class Rtl:
    """Named signals of the generic netlists before and after the change, simulated on the same states"""

    def __init__(self, old_rtl, new_rtl, held):
        before = simulate(old_rtl, held)
        after = simulate(new_rtl, held)
        old_leaves = leaf_values(old_rtl, before)
        leaves = old_leaves | leaf_values(new_rtl, after)
        pairs = {}
        conflicts = set()
        buses = {}
        for net, names in old_rtl.names.items():
            value_a = before.get(net)
            if value_a is None:
                continue
            for name in names:
                if name.startswith(("_", "$")):
                    continue
                other = new_rtl.find(name)
                if other not in after:
                    continue
                value_b = after[other]
                match = re.match(r"(.*)\[(\d+)\]$", name)
                base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
                buses.setdefault(base, {})[index] = (value_a, value_b)
                if value_a in (0, MASK) or value_b == value_a:
                    continue
                if pairs.get(value_a, value_b) != value_b:
                    conflicts.add(value_a)
                pairs[value_a] = value_b
        for value in conflicts:
            pairs.pop(value, None)
        print(f"eco patch: {len(pairs)} changed RTL signals, {len(conflicts)} left out as ambiguous")
        self.signals = dict(pairs)
        self.pairs = {value: new for value, new in pairs.items()
                      if value not in old_leaves and value ^ MASK not in old_leaves}

        # Keep the narrow buses that change. Drop a bus with a register output on both sides, as its change is one of
        # names (the generic netlist of one side merged equal registers).
        self.tables = []
        for base, bits in sorted(buses.items()):
            if len(bits) > BUS_BITS or all(a == b for a, b in bits.values()):
                continue
            if any(a in leaves and b in leaves for a, b in bits.values()):
                continue
            order = sorted(bits)
            codes_before = code_masks([bits[i][0] for i in order])
            if len(codes_before) > BUS_CODES:
                continue
            codes_after = code_masks([bits[i][1] for i in order])
            self.tables.append((base, codes_before, codes_after))
        names = ", ".join(base for base, _, _ in self.tables)
        print(f"eco patch: {len(self.tables)} changed RTL buses of at most {BUS_CODES} codes ({names})")

    def versions(self, values):
        """New values of the nets that are a function of one changed bus, and the states where they are known: those
        whose new code the bus also shows before the change"""
        result = {}
        for net, value in values.items():
            if value in (0, MASK):
                continue
            for base, codes_before, codes_after in self.tables:
                ones = set()
                for code, mask in codes_before.items():
                    part = value & mask
                    if part == mask:
                        ones.add(code)
                    elif part:
                        break
                else:
                    if not ones or len(ones) == len(codes_before):
                        continue
                    new = known = 0
                    for code, mask in codes_after.items():
                        if code in codes_before:
                            known |= mask
                            if code in ones:
                                new |= mask
                    if not (new ^ value) & known:
                        continue
                    if net not in result or known.bit_count() > result[net][1].bit_count():
                        result[net] = (new, known)
        return result


def leaf_values(graph, values):
    result = set()
    for name, (master, pins) in graph.instances.items():
        if graph.is_cut(name):
            result.update(values[net] for pin, net in pins.items() if graph.direction(name, pin) == "output")
    return result


# Rectification by one new gate

def cover_pair(target, care, divisors):
    """Cheapest two divisors whose OR equals the target on the care states"""
    need = target & care
    inside = sorted((d for d in divisors if not d[1] & care & ~target and d[1] & need), key=lambda d: d[0])
    inside = inside[:PAIR_LIMIT]
    best = None
    for position, first in enumerate(inside):
        if best is not None and first[0] >= best[0]:
            break
        rest = need & ~first[1]
        for second in inside[position + 1:]:
            if best is not None and first[0] + second[0] >= best[0]:
                break
            if second[1] & rest == rest:
                best = (first[0] + second[0], [first[2], second[2]])
                break
    return best


def resubstitute(value, care, divisors, kinds):
    """Cheapest new gate of two or three divisors that gives the value on the care states, as (cost, source)"""
    complements = [(cost, signature ^ MASK, source) for cost, signature, source in divisors]
    inverse = value ^ MASK
    options = []

    # try two inputs, an OR of divisors or of their complements
    for kind, target, pool in (("or", value, divisors), ("and", inverse, complements),
                               ("nand", value, complements), ("nor", inverse, divisors)):
        if kind in kinds:
            found = cover_pair(target, care, pool)
            if found:
                options.append((found[0] + 1, ("gate", kind, found[1])))

    # try three inputs, an outer divisor that covers or stays inside the target and a pair on the rest
    ranked = sorted(divisors, key=lambda d: d[0])
    for kind, target, outer_covers, inner, pool in (
            ("or_and", value, True, value, divisors), ("and_or", value, False, inverse, complements),
            ("or_and_invert", inverse, True, inverse, divisors), ("and_or_invert", inverse, False, value, complements)):
        if kind not in kinds:
            continue
        if outer_covers:
            outers = [d for d in ranked if not target & care & ~d[1]]
        else:
            outers = [d for d in ranked if not d[1] & care & ~target]
        for cost, signature, source in outers[:OUTER_LIMIT]:
            rest = care & signature if outer_covers else care & ~signature
            if not rest:
                continue
            found = cover_pair(inner, rest, pool)
            if found:
                options.append((found[0] + cost + 1, ("gate", kind, found[1] + [source])))
    return min(options, key=lambda option: option[0], default=None)


class Patcher:
    def __init__(self, old, new, new_values, prefix, masters, prover):
        self.graph = old.copy()
        self.prover = prover
        self.added = {}
        self.old = old
        self.new = new
        self.new_values = new_values
        self.prefix = prefix
        self.masters = masters
        self.cells = []
        self.registers = {}
        self.connects = []
        self.made = {}
        self.index = {}
        self.previous = set()
        self.moves = {}
        self.values = {}
        self.created = {}
        self.pool = []
        self.costs = {}
        self.serial = 0
        self.functions = {}
        self.divisor_cache = None
        self.phase = "start"
        self.phase_of = {}
        self.by_value = {}
        for net, value in new_values.items():
            if not net.startswith("1'b") and net in new.driver:
                self.by_value.setdefault(value, net)

    def set_index(self, values, excluded=(), pool=(), new_pool=()):
        """Nets of the patched design that a copied cone or a new gate may read, by value"""
        self.index = {}
        for net, value in values.items():
            if net.startswith("1'b") or net in excluded:
                continue
            driver = self.graph.driver.get(net)
            if driver is None:
                continue
            self.index.setdefault(value, []).append(net)
        self.values = dict(values)
        self.created = {}
        for name, _, pins in self.cells:
            for pin, net in pins.items():
                if self.graph.direction(name, pin) == "output" and net in values and net not in excluded:
                    self.created.setdefault(values[net], net)
        self.made = {}
        self.costs = {}
        self.pool = [(net, values[net], False) for net in sorted(pool) if net in values and net in self.graph.driver
                     and net not in excluded and not net.startswith("1'b")]
        self.pool += [(net, self.new_values[net], True) for net in sorted(new_pool)
                      if net in self.new.driver and self.new.driver[net][0] != "port"]

    def rank(self, net):
        # Take the net nearest its source first, and only then the one with the fewest loads. Ranked by loads alone,
        # a value read through the start's buffer tree came from its last one-load inverter, four stages down.
        name = self.graph.driver[net][0]
        buffered = name != "port" and is_buffer(self.graph, name)
        return (1 if buffered else 0, buffer_stages(self.graph, net), len(self.graph.loads.get(net, [])), net)

    def reuse(self, value):
        if value in self.created:
            return self.created[value]
        choices = self.index.get(value)
        if not choices:
            return None
        return min(choices, key=self.rank)

    def candidates(self, value):
        """Nets of the patched design with the value on every state drawn, best first"""
        # A value that the states drawn rarely or never change is carried by many nets, so only the first few are
        # tried before the cone is copied.
        found = [self.created[value]] if value in self.created else []
        found += [net for net in sorted(self.index.get(value, []), key=self.rank) if net not in found]
        return found[:PROOF_CANDIDATES]

    def driver_of(self, net):
        return self.graph.driver.get(net) or self.added.get(net)


    def new_net(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}{self.serial}"

    def add_cell(self, master, pins):
        self.serial += 1
        name = f"{self.prefix}_cell{self.serial}"
        self.phase_of[name] = self.phase
        self.cells.append((name, master, pins))
        self.graph.instances[name] = (master, pins)
        for pin, net in pins.items():
            if self.graph.direction_of(master, pin) == "output":
                self.added[net] = (name, pin)
        return name

    def register(self, name):
        """Output net of a register that the change adds"""
        if name not in self.registers:
            master, pins = self.new.instances[name]
            output = f"{self.prefix}_{name.split('$_')[0]}_qn".replace(".", "_").replace("[", "_").replace("]", "")
            self.registers[name] = {"master": master, "QN": output, "D": None}
            self.graph.instances[name] = (master, {"QN": output})
            self.added[output] = (name, "QN")
        return self.registers[name]["QN"]

    def realize(self, net):
        """A net of the patched design that carries the value of a net of the new netlist"""
        if net in self.made:
            return self.made[net]
        value = self.new_values[net]
        for found in self.candidates(value):
            if self.prover.equal(self.graph, found, self.driver_of, self.new, net):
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
            self.values[output] = value
            return output
        master, pins = self.new.instances[name]
        output = self.new_net("net")
        self.made[net] = output
        connections = {}
        siblings = []
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                connections[input_pin] = output
            elif self.new.direction(name, input_pin) == "output":
                # Give each other output of a cell with several (a full adder's sum and carry) a net of its own, which
                # a later copy of that output then takes.
                sibling = self.new_net("net")
                connections[input_pin] = sibling
                if input_net not in self.made:
                    self.made[input_net] = sibling
                siblings.append((sibling, input_net))
            elif input_net.startswith("1'b"):
                connections[input_pin] = input_net
            else:
                connections[input_pin] = self.realize(input_net)
        self.add_cell(master, connections)
        self.values[output] = value
        self.created.setdefault(value, output)
        for sibling, sibling_net in siblings:
            self.values[sibling] = self.new_values[sibling_net]
            self.created.setdefault(self.values[sibling], sibling)
        return output

    def copy_cost(self, net):
        """Gates and registers that a copy of a new netlist net would add now, or None when it cannot be copied"""
        key = (net, len(self.cells), len(self.registers))
        if key in self.costs:
            return self.costs[key]
        gates = set()
        stack = [net]
        seen = set()
        cost = None
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b") or net in self.made:
                continue
            seen.add(net)
            value = self.new_values[net]
            if value in self.created or value in self.index:
                continue
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            name = driver[0]
            gates.add(name)
            if self.new.is_cut(name):
                if name in self.old.instances:
                    break
                continue
            stack.extend(input_net for pin, input_net in self.new.instances[name][1].items()
                         if self.new.direction(name, pin) == "input")
        else:
            cost = len(gates)
        self.costs[key] = cost
        return cost

    def divisors(self):
        """Nets a new gate may read, with both polarities, as (cost, value, source), cheapest first by value"""
        key = (id(self.pool), len(self.pool), len(self.cells), len(self.registers), len(self.created))
        if self.divisor_cache is not None and self.divisor_cache[0] == key:
            return self.divisor_cache[1]
        cheapest = {}
        entries = list(self.pool) + [(net, value, False) for value, net in self.created.items()]
        for net, value, is_new in entries:
            if is_new:
                cost = self.copy_cost(net)
                if cost is None:
                    continue
                source = ("new", net)
            else:
                cost, source = 0, ("net", net)
            for signature, extra, polarity in ((value, 0, source), (value ^ MASK, 1, ("invert", source))):
                if signature not in cheapest or cost + extra < cheapest[signature][0]:
                    cheapest[signature] = (cost + extra, signature, polarity)
        self.divisor_cache = (key, list(cheapest.values()))
        return self.divisor_cache[1]

    def plan_value(self, value, care=None, extra=()):
        """The cheapest way to a net with the value on the care states, as (cost, source): a net of the design,
        a copy from the new netlist, or one new gate"""
        care = MASK if care is None else care
        found = self.reuse(value)
        if found is not None:
            return (0, ("net", found))
        options = []
        complement = self.reuse(value ^ MASK)
        if complement is not None:
            options.append((1, ("invert", ("net", complement))))
        for signature, inverted in ((value, False), (value ^ MASK, True)):
            net = self.by_value.get(signature)
            cost = None if net is None else self.copy_cost(net)
            if cost is not None:
                options.append((cost + 1, ("invert", ("new", net))) if inverted else (cost, ("new", net)))
        divisors = self.divisors()
        for net in extra:
            value_of = self.values[net]
            divisors = divisors + [(0, value_of, ("net", net)), (1, value_of ^ MASK, ("invert", ("net", net)))]
        for cost, signature, source in divisors:
            if not (signature ^ value) & care:
                options.append((cost, source))
        best = min(options, key=lambda option: option[0], default=None)
        if best is None or best[0] > 1:
            found = resubstitute(value, care, divisors, self.masters)
            if found is not None and (best is None or found[0] < best[0]):
                best = found
        return best

    def realize_value(self, value, care=None):
        """The cheapest net with the value on the care states"""
        best = self.plan_value(value, care)
        return None if best is None else self.build(best[1])

    def plan_fix(self, net, value, care, depth, shared=False, in_place=True):
        """The cheapest change that gives the net the value on the care states, as (cost, steps): a net in its
        place, or a change of one input of its driver, in place when no other load sees the driver's output and on a
        copy of the gate otherwise"""
        if not (self.values[net] ^ value) & care:
            return (0, None)
        options = []
        best = self.plan_value(value, care, [net])
        if best is not None:
            options.append((best[0], ("replace", best[1])))
        driver = self.graph.driver.get(net)
        if depth and driver is not None and driver[0] != "port" and not self.graph.is_cut(driver[0]):
            name = driver[0]
            in_place = in_place and (shared or len(self.graph.loads.get(net, [])) == 1)
            for pin, (required, pin_care) in sorted(self.requirements(name, value, care).items()):
                pin_net = self.graph.instances[name][1][pin]
                if not (self.values.get(pin_net, 0) ^ required) & pin_care:
                    continue
                if options and min(cost for cost, _ in options) <= (0 if in_place else 1):
                    break
                found = self.plan_fix(pin_net, required, pin_care, depth - 1, in_place=in_place)
                if found is not None:
                    options.append((found[0] + (0 if in_place else 1), ("pin", name, pin, in_place, found[1])))
        return min(options, key=lambda option: option[0], default=None)

    def requirements(self, name, value, care):
        """The value each input of a gate must take, the others kept, to give the output value on the care states"""
        master, pins = self.graph.instances[name]
        cell = self.graph.library[master]
        if len(cell["functions"]) != 1:
            return {}
        text = next(iter(cell["functions"].values()))
        function = self.functions.get(text)
        if function is None:
            function = self.functions[text] = compile_function(text, ())
        inputs = {pin: self.values.get(net, 0) for pin, net in pins.items() if cell["pins"].get(pin) == "input"}
        result = {}
        for pin in inputs:
            wrong_low = (function({**inputs, pin: 0}) ^ value) & care
            wrong_high = (function({**inputs, pin: MASK}) ^ value) & care
            if wrong_low & wrong_high:
                continue
            pin_care = wrong_low ^ wrong_high
            result[pin] = (wrong_low & pin_care, pin_care)
        return result

    def apply_fix(self, net, steps):
        """Carry out the steps of plan_fix; the net that then has the value"""
        if steps is None:
            return net
        if steps[0] == "replace":
            return self.build(steps[1])
        _, name, pin, in_place, inner = steps
        pin_net = self.graph.instances[name][1][pin]
        replacement = self.apply_fix(pin_net, inner)
        if in_place:
            if replacement != pin_net:
                self.move(name, pin, replacement)
            return net
        master, pins = self.graph.instances[name]
        output = self.new_net("net")
        copy = {}
        for input_pin, input_net in pins.items():
            if self.graph.direction(name, input_pin) != "output":
                copy[input_pin] = replacement if input_pin == pin else input_net
            else:
                copy[input_pin] = output if input_net == net else self.new_net("net")
        self.add_cell(master, copy)
        return output

    def build(self, source):
        kind = source[0]
        if kind == "net":
            return source[1]
        if kind == "new":
            return self.realize(source[1])
        if kind == "invert":
            return self.add_gate("not", [source[1]])
        return self.add_gate(source[1], source[2])

    def add_gate(self, kind, sources):
        """One new gate of a template over the given sources"""
        nets = [self.build(source) for source in sources]
        letters = sorted(set(re.findall(r"[A-Z]", TEMPLATES[kind])))
        inputs = {letter: self.values[net] for letter, net in zip(letters, nets)}
        value = compile_function(TEMPLATES[kind], letters)(inputs)
        if value in self.created:
            return self.created[value]
        master, pins_of, output_pin = self.masters[kind]
        output = self.new_net("net")
        pins = {pins_of[letter]: net for letter, net in zip(letters, nets)}
        pins[output_pin] = output
        self.add_cell(master, pins)
        self.values[output] = value
        self.created[value] = output
        return output

    def undo(self, name, pin):
        self.graph.instances[name][1][pin] = self.moves.pop((name, pin))
        self.connects = [entry for entry in self.connects if entry[:2] != (name, pin)]

    def revert(self, broken):
        """Take back the moves in the fan-in of inputs that the moves broke"""
        graph = self.graph
        seen = set()
        queue = [target_net(graph, key) for key in broken]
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
                    detail(f"take back {name}/{pin}, reading {self.moves[(name, pin)]}")
                    self.undo(name, pin)
                    reverted += 1
                queue.append(graph.instances[name][1][pin])
        for name, pin in broken:
            if (name, pin) in self.moves:
                self.undo(name, pin)
                reverted += 1
        graph.rebuild()
        return reverted

    def connect(self, name, pin, net):
        self.previous.add(self.graph.instances[name][1].get(pin))
        self.graph.instances[name][1][pin] = net
        self.connects.append((name, pin, net))

    def move(self, name, pin, net):
        """Connect a gate input that a later step may take back to its net in the netlist before"""
        self.moves.setdefault((name, pin), self.graph.instances[name][1][pin])
        self.connect(name, pin, net)

    def mismatches(self, values):
        """States in which each input of the new netlist differs in the patched design, by input"""
        ours = targets(self.graph)
        result = {}
        for key, net in targets(self.new).items():
            reference = self.new_values[net]
            result[key] = (values.get(ours[key]) ^ reference).bit_count() if key in ours else reference.bit_count() + 1
        return result

    def pools(self, values, keys):
        """Nets of the patched design and of the new netlist in the fan-in of the given inputs"""
        ours = targets(self.graph)
        theirs = targets(self.new)
        pool = cone_nets(self.graph, [ours[key] for key in keys if key in ours])
        new_pool = set()
        for net in cone_nets(self.new, [theirs[key] for key in keys]):
            driver = self.new.driver.get(net)
            if driver is not None and driver[0] != "port" and not self.new.is_cut(driver[0]):
                new_pool.add(net)
        return pool, new_pool


class Progress:
    """Inputs each phase fixes and cells it adds"""

    def __init__(self, patcher, held, wrong):
        self.patcher = patcher
        self.held = held
        self.wrong = wrong
        self.added = 0

    def start(self, phase):
        self.patcher.phase = phase

    def report(self, phase):
        patcher = self.patcher
        values = simulate(patcher.graph, self.held)
        wrong = compare(patcher.graph, values, patcher.new, patcher.new_values)
        added = len(patcher.cells) + len(patcher.registers)
        print(f"eco patch: {phase}: {len(self.wrong) - len(wrong)} inputs fixed, {added - self.added} cells added, "
              f"{len(wrong)} inputs still differ, {added} cells so far")
        self.wrong = wrong
        self.added = added
        return wrong


def bus_moves(patcher, rtl, held):
    """Move the gate inputs at the edge of logic that is a function of one changed bus to nets of its new values"""
    graph = patcher.graph
    values = simulate(graph, held)
    before = patcher.mismatches(values)
    keys = [key for key, count in before.items() if count]
    nets = [target_net(graph, key) for key in keys if key[0] == "port" or key[0] in patcher.old.instances]
    cone = {name for name in fanin_cells(graph, nets) if name in patcher.old.instances}
    candidates = {net for name in cone for pin, net in graph.instances[name][1].items() if not net.startswith("1'b")}
    versions = rtl.versions({net: values[net] for net in candidates if net in values})

    # find the gates at the edge, whose own output is no such function
    edge = {}
    for net in versions:
        for name, pin in graph.loads.get(net, []):
            if name in cone and not any(output in versions for output in outputs_of(graph, name)):
                edge[(name, pin)] = net
    gates = sorted({name for name, _ in edge})
    excluded = fanout_cone(graph, [net for name in gates for net in outputs_of(graph, name)])
    print(f"eco patch: {len(versions)} nets are functions of changed buses, {len(gates)} gates read them "
          f"at {len(edge)} inputs")

    # try the moves on stand-in nets of the new values first, so that no gate is built for a move taken back
    forced = {}
    for (name, pin), net in sorted(edge.items()):
        value, known = versions[net]
        stand_in = f"{patcher.prefix}_stand_in_{net}"
        forced[stand_in] = value & known | values[net] & ~known
        patcher.move(name, pin, stand_in)
    graph.rebuild()
    take_back_useless(patcher, held, before, set(edge), forced)
    edge = {(name, pin): net for (name, pin), net in edge.items() if (name, pin) in patcher.moves}
    for name, pin in edge:
        patcher.undo(name, pin)
    graph.rebuild()

    pool, new_pool = patcher.pools(values, keys)
    patcher.set_index(values, excluded, pool, new_pool)
    replacements = {}
    for (name, pin), net in sorted(edge.items()):
        if net not in replacements:
            value, known = versions[net]
            count = len(patcher.cells)
            replacements[net] = patcher.realize_value(value, known)
            detail(f"bus move {net}: {len(patcher.cells) - count} gates, {(MASK ^ known).bit_count()} states unknown")
        if replacements[net] is None:
            continue
        patcher.move(name, pin, replacements[net])
    graph.rebuild()
    take_back_useless(patcher, held, before, set(edge))


def take_back_useless(patcher, held, before, pins, forced=None):
    """Take back the moved gate inputs of each gate that breaks an input the change keeps, or leaves the inputs it
    reaches no nearer their new values, counted in differing states"""
    graph = patcher.graph
    for attempt in range(5):
        values = simulate(graph, held, forced)
        after = patcher.mismatches(values)
        bad = []
        for name in sorted({name for name, _ in pins}):
            moved = [pin for pin in graph.instances[name][1] if (name, pin) in pins and (name, pin) in patcher.moves]
            if not moved:
                continue
            reach = reached_targets(graph, outputs_of(graph, name))
            broken = any(before.get(key) == 0 and after.get(key) for key in reach)
            if broken or sum(after.get(key, 0) for key in reach) >= sum(before.get(key, 0) for key in reach):
                bad.extend((name, pin) for pin in moved)
        if not bad:
            break
        for name, pin in bad:
            detail(f"take back {name}/{pin} ({graph.instances[name][0]}), reading {patcher.moves[(name, pin)]}")
            patcher.undo(name, pin)
        graph.rebuild()
        print(f"eco patch: {len(bad)} moved inputs taken back, as they help no input")


def mutable_nets(graph, net, depth):
    """The net and the nets below it that a fix may change in place: those with no other load"""
    result = {net}
    driver = graph.driver.get(net)
    if depth and driver is not None and driver[0] != "port" and not graph.is_cut(driver[0]):
        for pin, input_net in graph.instances[driver[0]][1].items():
            if graph.direction(driver[0], pin) == "input" and len(graph.loads.get(input_net, [])) == 1:
                result |= mutable_nets(graph, input_net, depth - 1)
    return result


def levels(graph, nets):
    """Depth of each net in logic gates from the registers, memories, blocks and ports
    Buffers and inverters are not counted: timing repair of the routed netlist adds and removes them, and a count with
    them would order alike nets by where repair had buffered them."""
    level = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in level:
                stack.pop()
                continue
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port" or graph.is_cut(driver[0]):
                level[net] = 0
                stack.pop()
                continue
            inputs = [input_net for pin, input_net in graph.instances[driver[0]][1].items()
                      if graph.direction(driver[0], pin) == "input"]
            waiting = [input_net for input_net in inputs if input_net not in level]
            if waiting:
                stack.extend(waiting)
            else:
                step = 0 if is_buffer(graph, driver[0]) else 1
                level[net] = step + max((level[input_net] for input_net in inputs), default=0)
                stack.pop()
    return {net: level[net] for net in nets}


def rectify(patcher, held, find_roots, depth, label):
    """Give wrong nets their new values, lowest first, by a fix of their drivers' inputs or a net in their place.
    find_roots returns (net, value, loads) for each wrong net, loads being the inputs that want the value."""
    graph = patcher.graph
    failed = set()
    replaced = set()
    for attempt in range(8):
        values = simulate(graph, held)
        roots = [root for root in find_roots(values) if (root[0], root[2]) not in failed | replaced]
        if not roots:
            break
        level = levels(graph, [root[0] for root in roots])
        roots.sort(key=lambda root: (level[root[0]], root[0], root[2]))

        # fix the lowest wrong nets first, and none above a net fixed in the same pass
        chosen = []
        excluded = set()
        for net, value, loads in roots:
            if net in excluded:
                continue
            shared = set(loads) == set(graph.loads.get(net, []))
            chosen.append((net, value, loads, shared))
            gates = [name for name, _ in loads if name != "port" and name in graph.instances and not graph.is_cut(name)]
            excluded |= fanout_cone(graph, [output for name in gates for output in outputs_of(graph, name)])
            if not net.startswith("1'b") and (shared or len(graph.loads.get(net, [])) == 1):
                excluded |= fanout_cone(graph, [net]) | mutable_nets(graph, net, depth)
        keys = [key for key, count in patcher.mismatches(values).items() if count]
        pool, new_pool = patcher.pools(values, keys)
        patcher.set_index(values, excluded, pool, new_pool)
        fixed = 0
        for net, value, loads, shared in chosen:
            before = len(patcher.cells)
            plan = patcher.plan_fix(net, value, MASK, depth, shared)
            if plan is None:
                detail(f"{label} {net} {loads[0]}: no fix")
                failed.add((net, loads))
                continue
            replacement = patcher.apply_fix(net, plan[1])
            detail(f"{label} {net} {loads[0]}: {len(patcher.cells) - before} gates, {plan}")
            fixed += 1
            if replacement == net:
                continue
            replaced.add((net, loads))
            for name, pin in loads:
                if name in patcher.new.instances and name not in patcher.old.instances:
                    patcher.register(name)
                    patcher.registers[name]["D"] = replacement
                    graph.instances[name][1]["D"] = replacement
                elif graph.is_cut(name):
                    patcher.connect(name, pin, replacement)
                else:
                    patcher.move(name, pin, replacement)
        graph.rebuild()
        print(f"eco patch: {label}: {fixed} of {len(roots)} wrong nets fixed in pass {attempt + 1}, "
              f"{len(patcher.cells) + len(patcher.registers)} cells added so far")
    return failed


def frontier(patcher, rtl, old_values, held, depth):
    """Give each old net that carries a changed RTL signal its new value, where it is still wrong"""
    graph = patcher.graph
    old = patcher.old
    pairs = rtl.pairs
    substitutions = {}
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or old.is_cut(driver[0]):
            continue
        if value in pairs:
            substitutions[net] = pairs[value]
        elif value ^ MASK in pairs:
            substitutions[net] = pairs[value ^ MASK] ^ MASK

    # move only the loads that reach inputs still wrong and no other, as the old net may also serve logic the change
    # keeps
    def wants(load, wrong):
        if graph.is_cut(load[0]):
            return load in wrong
        reach = reached_targets(graph, outputs_of(graph, load[0]))
        return bool(reach) and reach <= wrong

    def find_roots(values):
        wrong = {key for key, count in patcher.mismatches(values).items() if count}
        roots = []
        for net, value in substitutions.items():
            driver = graph.driver.get(net)
            if driver is None or is_buffer(graph, driver[0]) and graph.instances[driver[0]][1]["A"] in substitutions:
                continue
            if values.get(net) == value or not graph.loads.get(net):
                continue
            if any(name == "port" for name, _ in graph.loads[net]):
                continue
            loads = tuple(sorted(load for load in graph.loads[net] if wants(load, wrong)))
            if loads:
                roots.append((net, value, loads))
        return roots

    rectify(patcher, held, find_roots, depth, "signal fixes")


def pin_moves(patcher, held, new, new_values):
    """Move single gate inputs in the cones of the inputs that still differ, where they read a changed signal"""
    graph = patcher.graph
    values = simulate(graph, held)
    before = patcher.mismatches(values)
    left = compare(graph, values, new, new_values)
    nets = [graph.instances[name][1][pin] for name, pin in left if name in patcher.old.instances]
    cone = {name for name in fanin_cells(graph, nets) if name in patcher.old.instances}
    outputs = [net for name in cone for net in outputs_of(graph, name)]
    excluded = fanout_cone(graph, outputs)
    patcher.set_index(values, excluded)
    moved = set()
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
            patcher.move(name, pin, replacement)
            moved.add((name, pin))
    graph.rebuild()
    print(f"eco patch: {len(cone)} gates in the cones of {len(left)} inputs, {len(moved)} of their inputs moved")
    take_back_useless(patcher, held, before, moved)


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

        # Leave every spare, though it drives nothing, for a later metal-only ECO
        if name not in graph.instances or graph.is_cut(name) or SPARE_CELL.match(name):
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


def clock_port(graph, name):
    """The clock port that reaches a register of the new netlist through buffers alone"""
    net = graph.instances[name][1].get("CLK")
    while net is not None:
        driver = graph.driver.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            return driver[1]
        if not is_buffer(graph, driver[0]) or graph.cell(driver[0])["functions"][driver[1]] != "A":
            break
        net = graph.instances[driver[0]][1]["A"]
    raise PatchError(f"the new register {name} is not clocked from a port through buffers alone; the patch adds "
                     f"no clock gate")


def build_patch(args, old, new, old_rtl, new_rtl, held, masters, prover):
    """One patch from the draws set now: moves at changed buses and signals, then new gates and copied cones"""
    start = prover.counts()
    old_values = simulate(old, held)
    new_values = simulate(new, held)
    print(f"eco patch: simulated {WIDTH * len(DRAWS)} random states in each netlist")

    changed = compare(old, old_values, new, new_values)
    print(f"eco patch: {len(changed)} register, memory, block and port inputs differ before the patch")

    patcher = Patcher(old, new, new_values, args.prefix, masters, prover)
    progress = Progress(patcher, held, changed)
    if old_rtl is not None:
        rtl = Rtl(old_rtl, new_rtl, held)
        patcher.pairs = rtl.signals
        unchanged = set(targets(new)) - set(changed)
        if args.bus_moves:
            progress.start("bus moves")
            bus_moves(patcher, rtl, held)
            progress.report("bus moves")
        if not args.exact:
            progress.start("signal fixes")
            frontier(patcher, rtl, old_values, held, args.depth)
            progress.report("signal fixes")
        if args.pin_moves:
            progress.start("pin moves")
            pin_moves(patcher, held, new, new_values)
            progress.report("pin moves")
        for attempt in range(5):
            values = simulate(patcher.graph, held)
            broken = [key for key in compare(patcher.graph, values, new, new_values) if key in unchanged]
            if not broken:
                break
            reverted = patcher.revert(broken)
            print(f"eco patch: {len(broken)} inputs broken by the moves, first {broken[0]}, "
                  f"{reverted} moves taken back")
            progress.report("moves taken back")
        else:
            raise PatchError("the moves still break inputs that the change keeps")

    # fix the inputs that still differ, and copy the new netlist's cones where no fix is found
    new_targets = targets(new)

    def find_roots(values):
        ours = targets(patcher.graph)
        roots = []
        for key in compare(patcher.graph, values, new, new_values):
            if key[0] == "port":
                raise PatchError(f"output port {key[1]} changes its function; the patch does not rewire ports")
            net = ours.get(key, "1'b0")
            roots.append((net, new_values[new_targets[key]], (key,)))
        return roots

    if args.exact:
        failed = [(net, keys) for net, value, keys in find_roots(simulate(patcher.graph, held))]
    else:
        progress.start("input fixes")
        failed = rectify(patcher, held, find_roots, args.depth, "input fixes")
        progress.report("input fixes")
    if failed:
        progress.start("copied cones")
        values = simulate(patcher.graph, held)
        pool, new_pool = patcher.pools(values, [key for _, (key,) in failed])
        patcher.set_index(values, (), pool, new_pool)
        for _, ((name, pin),) in sorted(failed):
            net = patcher.realize(new_targets[(name, pin)])
            if name in new.instances and name not in patcher.old.instances:
                patcher.register(name)
                patcher.registers[name]["D"] = net
                patcher.graph.instances[name][1]["D"] = net
            else:
                patcher.connect(name, pin, net)
        patcher.graph.rebuild()
        progress.report("copied cones")

    # prove every input of the patched design equal to the new netlist's, and copy the cones of those that differ
    # An input whose function changes only in states that random values miss keeps its old net, and a move or fix
    # can break an input in such states, so the inputs are proved too, not only the reused nets.
    start_inputs = prover.time
    for attempt in range(3):
        ours = targets(patcher.graph)
        pairs = [(key, ours[key], net) for key, net in sorted(new_targets.items()) if key in ours]
        differing = prover.inputs(patcher.graph, patcher.driver_of, new, pairs)
        print(f"eco patch: proofs: {len(pairs) - len(differing)} of {len(pairs)} inputs proved equal to the new "
              f"netlist's" + (f", {len(differing)} differ, first {differing[0]}" if differing else ""))
        if not differing:
            break
        ports = [key for key in differing if key[0] == "port"]
        if ports:
            raise PatchError(f"output port {ports[0][1]} differs from the new netlist's; the patch does not rewire "
                             f"ports")
        progress.start("proved inputs")
        count = len(patcher.cells) + len(patcher.registers)
        values = simulate(patcher.graph, held)
        pool, new_pool = patcher.pools(values, differing)
        patcher.set_index(values, (), pool, new_pool)
        for name, pin in differing:
            net = patcher.realize(new_targets[(name, pin)])
            if name in patcher.registers:
                patcher.registers[name]["D"] = net
                patcher.graph.instances[name][1]["D"] = net
            else:
                patcher.connect(name, pin, net)
        patcher.graph.rebuild()
        print(f"eco patch: proved inputs: {len(differing)} inputs given copied cones, "
              f"{len(patcher.cells) + len(patcher.registers) - count} cells added")
    else:
        raise PatchError("inputs still differ from the new netlist's after their cones were copied")
    values = simulate(patcher.graph, held)
    wrong = compare(patcher.graph, values, new, new_values)
    if wrong:
        raise PatchError(f"the patch leaves {len(wrong)} inputs wrong, first {wrong[:3]}")
    removed = sweep(patcher)
    patcher.graph.rebuild()

    proved, refused, runs, seconds = (now - before for now, before in zip(prover.counts(), start))
    print(f"eco patch: proofs: {proved} reused nets proved equal, {refused} refused; {runs} solver runs, "
          f"{seconds:.1f} s, of which {prover.time - start_inputs:.1f} s for the inputs")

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
    parser.add_argument("--no-bus-moves", dest="bus_moves", action="store_false",
                        help="leave out the moves at functions of changed RTL buses")
    parser.add_argument("--exact", action="store_true",
                        help="no fixes with don't cares: copy the new netlist's cones for every input that the moves "
                             "leave wrong")
    parser.add_argument("--depth", type=int, default=4, help="gate levels a fix may reach below a wrong net")
    parser.add_argument("--limit", type=int, default=300, help="most cells the patch may add")
    parser.add_argument("--prover", default="yosys-abc", help="ABC command that runs the proofs")
    parser.add_argument("--proof-seconds", type=int, default=120, help="time limit of one run of the solver")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory(prefix="eco_proof_") as folder:
        return make_patch(args, folder)


def make_patch(args, folder):
    library = read_liberty(args.liberty)
    library.update(generic_cells())
    print(f"eco patch: {len(library)} cells read")
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = value == "1"
    prover = Prover(args.prover, held, args.proof_seconds, folder)
    old = Graph(args.old, args.top, library)
    new = Graph(args.new, args.top, library)
    masters = choose_masters(library, old)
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
        patcher, removed = build_patch(args, old, new, old_rtl, new_rtl, held, masters, prover)
        fresh = [f"{kind}:{round_number}:{batch}" for batch in range(2) for kind in ("even", "dense", "sparse")]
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
          f"built on {WIDTH * len(draws)} random states and checked on {WIDTH * len(fresh)} fresh ones")
    print(f"eco patch: proofs of all builds: {prover.runs} solver runs, {prover.time:.1f} s")

    with open(args.patch, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        nets = sorted({net for _, _, pins in patcher.cells for net in pins.values() if net.startswith(args.prefix)}
                      | {entry["QN"] for entry in patcher.registers.values()})
        for net in nets:
            handle.write(f"net {net}\n")
        for name, entry in sorted(patcher.registers.items()):
            clock = clock_port(new, name)
            handle.write(f"register {name} {entry['master']} D={entry['D']} QN={entry['QN']} clock={clock}\n")
        for name, master, pins in patcher.cells:
            text = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            handle.write(f"cell {name} {master} {text}\n")
        # take the reconnected pins from the patched netlist itself, so that a move taken back leaves no line
        connects = []
        for name, (master, pins) in sorted(patcher.old.instances.items()):
            if name not in patcher.graph.instances:
                continue
            for pin, net in sorted(patcher.graph.instances[name][1].items()):
                if pins.get(pin) != net:
                    connects.append((name, pin, net))
        for name, pin, net in connects:
            handle.write(f"connect {name} {pin} {net}\n")
        for name in sorted(removed):
            handle.write(f"remove {name}\n")
    added = len(patcher.cells) + len(patcher.registers)
    kept = Counter(patcher.phase_of[name] for name, _, _ in patcher.cells)
    print(f"eco patch: {len(patcher.cells)} gates and {len(patcher.registers)} registers added, "
          f"{len(connects)} pins reconnected, {len(removed)} cells removed")
    print("eco patch: gates kept by phase: " + ", ".join(f"{phase} {count}" for phase, count in kept.items()))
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
