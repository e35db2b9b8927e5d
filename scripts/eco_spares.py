#!/usr/bin/env python3
"""Metal-only ECO patch onto spare cells"""

import argparse
import itertools
import hashlib
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_patch  # noqa: E402
import netlist  # noqa: E402
from eco_patch import PatchError  # noqa: E402

# Spare types by the generic gate that the technology mapping gives
GATE_KINDS = {
    "$_NOT_": "inverter", "$_BUF_": "buffer", "$_NAND_": "nand2", "$_NOR_": "nor2",
    "$_AOI4_": "aoi22", "$_OAI4_": "oai22", "$_XOR_": "xor2",
}
KIND_FUNCTIONS = {
    "inverter": "!A", "buffer": "A", "nand2": "!(A * B)", "nor2": "!(A + B)",
    "aoi22": "!((A * B) + (C * D))", "oai22": "!((A + B) * (C + D))", "xor2": "A ^ B",
}
SPARE_GATES = ("NAND", "NOR", "XOR", "AOI4", "OAI4")
TERM_LITERALS = 5
PROOF_CANDIDATES = 4
CASE_ROUNDS = 6
CASE_COPIES = 256
FLIP_RATES = (64, 32, 16, 8)


def detail(text):
    if os.environ.get("ECO_PATCH_DETAIL"):
        print(f"eco spares: {text}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Spare record and placement

def read_record(path, units):
    """Spare cells of the record as instance, master, cluster, and x and y in um

    The place stage's record gives the origin in database units and names each cell spare_NN_TYPE_N, NN being its
    cluster; a stand-in record gives a cluster column and um."""
    spares = []
    header = None
    with open(path) as handle:
        for line in handle:
            fields = line.strip().lstrip("#").split()
            if not fields:
                continue
            if header is None:
                if {"instance", "master", "x", "y"} <= set(fields):
                    header = fields
                continue
            if line.startswith("#"):
                continue
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            cluster = row.get("cluster") or re.match(r"(spare_\d+)_", row["instance"])
            if cluster is None:
                raise PatchError(f"{path}: {row['instance']} has no cluster")
            scale = 1.0 if "cluster" in header else 1.0 / units
            spares.append({"instance": row["instance"], "master": row["master"],
                           "cluster": cluster if isinstance(cluster, str) else cluster.group(1),
                           "x": float(row["x"]) * scale, "y": float(row["y"]) * scale,
                           "pins": dict(item.split("=") for item in row.get("pins", "").split(",") if item)})
    if header is None:
        raise PatchError(f"{path}: no header with instance, master, x and y")
    if not spares:
        raise PatchError(f"{path}: no spare cells")
    return spares


def read_places(path):
    """Origins of the placed cells of a DEF, in um, by instance name, and the database units per um"""
    places = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise PatchError(f"{path}: no placed components")
    return places, units


def write_stand_in(path, places, scope, clusters, masters):
    """A record of planned clusters around the cells of a scope, for a base that has no spares yet"""
    points = [place for name, place in places.items() if name.startswith(scope)]
    if not points:
        raise PatchError(f"no placed cell in {scope}")
    centre_x = sum(x for x, _ in points) / len(points)
    centre_y = sum(y for _, y in points) / len(points)
    content = [("sdfh", 2), ("inverter", 4), ("buffer", 2), ("nand2", 4), ("nor2", 4), ("aoi22", 1), ("oai22", 1),
               ("xor2", 1), ("tiehi", 1), ("tielo", 1)]
    with open(path, "w") as handle:
        handle.write("instance\tmaster\tcluster\tx\ty\n")
        for index in range(clusters):
            angle = 2 * math.pi * index / clusters
            x = centre_x + 15.0 * math.cos(angle)
            y = centre_y + 15.0 * math.sin(angle)
            cluster = f"spare_csr_{index}"
            for kind, count in content:
                for number in range(count):
                    handle.write(f"{cluster}_{kind}_{number}\t{masters[kind]}\t{cluster}\t{x:.3f}\t"
                                 f"{y + 0.27 * number:.3f}\n")
    print(f"eco spares: wrote a stand-in record of {clusters} clusters around ({centre_x:.1f}, {centre_y:.1f}) um")


def spare_kinds(library, spares):
    """The kind of each spare master by its Liberty function, with its input pins in the order of the function"""
    kinds = {}
    for master in sorted({spare["master"] for spare in spares}):
        cell = library.get(master)
        if cell is None:
            raise PatchError(f"the spare master {master} is not in the Liberty files")
        if cell["cut"]:
            if "QN" in cell["pins"] and "D" in cell["pins"]:
                kinds[master] = ("flop", {})
            elif cell["functions"] and list(cell["functions"].values())[0] in ("0", "1"):
                kinds[master] = ("tie", {})
            else:
                kinds[master] = ("other", {})
            continue
        if len(cell["functions"]) != 1:
            kinds[master] = ("other", {})
            continue
        output, text = next(iter(cell["functions"].items()))
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        if not inputs:
            kinds[master] = ("tie", {})
            continue
        found = ("other", {})
        for kind, function in KIND_FUNCTIONS.items():
            letters = sorted(set(re.findall(r"[A-Z]", function)))
            if len(letters) != len(inputs):
                continue
            wanted = eco_patch.truth_table(function, letters)
            for order in itertools.permutations(inputs):
                if eco_patch.truth_table(text, list(order)) == wanted:
                    found = (kind, {**dict(zip(letters, order)), "Y": output})
                    break
            if found[0] != "other":
                break
        kinds[master] = found
    return kinds


# Rectification by a term on the old net

def literal_values(graph, values, nets):
    """Both polarities of the nets, as (value, net, inverted), the nets with the most loads first

    Nets of one value, such as a register's output and the buffers after it, then give the term the one whose
    delay a new load changes least."""
    result = []
    for net in sorted(nets, key=lambda net: (-len(graph.loads.get(net, [])), net)):
        if net in values and not net.startswith("1'b") and net in graph.driver:
            result.append((values[net], net, False))
            result.append((values[net] ^ eco_patch.MASK, net, True))
    return result


def cover_term(need, forbid, literals):
    """Fewest literals whose AND is 1 on every needed state and 0 on every forbidden one, on the states drawn"""
    usable = [(position, literal) for position, literal in enumerate(literals) if not need & ~literal[0]]
    term = eco_patch.MASK
    chosen = []
    while term & forbid:
        best = min(usable, key=lambda item: ((term & item[1][0] & forbid).bit_count(), item[0]), default=None)
        if best is not None:
            best = best[1]
        if best is None or (term & best[0] & forbid) == (term & forbid) or len(chosen) == TERM_LITERALS:
            return None
        chosen.append(best)
        term &= best[0]
    return chosen


def rectify_term(patcher, values, key, old_net, new_net, literals):
    """Give a target the new value as the old net ORed with an AND term, or ANDed with a NAND term, when both hold on
    the states drawn and the solver proves the result; the net that then has it, or None"""
    old_value = values[old_net]
    new_value = patcher.new_values[new_net]
    added = new_value & ~old_value
    dropped = old_value & ~new_value
    if added and dropped:
        return None
    need, forbid = (added, ~new_value & eco_patch.MASK) if added else (dropped, new_value)
    chosen = cover_term(need, forbid, literals)
    if chosen is None:
        detail(f"{key}: no term of at most {TERM_LITERALS} literals")
        return None
    graph = patcher.graph
    count = len(patcher.cells)
    created = dict(patcher.created)
    patcher.prover.example = {}
    known = dict(patcher.values)
    nets = []
    for value, net, inverted in chosen:
        nets.append(patcher.add_gate("not", [("net", net)]) if inverted else net)
    term = nets[0]
    for net in nets[1:]:
        term = patcher.add_gate("and", [("net", term), ("net", net)])
    if added:
        result = patcher.add_gate("or", [("net", old_net), ("net", term)])
    else:
        result = patcher.add_gate("and", [("net", old_net), ("invert", ("net", term))])
    graph.rebuild()
    if patcher.prover.equal(graph, result, patcher.driver_of, patcher.new, new_net):
        names = [("!" if inverted else "") + net for _, net, inverted in chosen]
        print(f"eco spares: {key[0]}/{key[1]}: the old net {'OR' if added else 'AND NOT'} "
              f"({' AND '.join(names)}), proved")
        return result
    detail(f"{key}: the term {[net for _, net, _ in chosen]} is refused by the proof")
    for name, _, _ in patcher.cells[count:]:
        del graph.instances[name]
    patcher.cells = patcher.cells[:count]
    patcher.created = created
    patcher.values = known
    graph.rebuild()
    return None


# States near a counterexample

def cases_near(example):
    """The solver's distinguishing state and copies of it with a few leaves flipped, at several rates"""
    seed = hashlib.sha256(repr(sorted(example.items())).encode()).hexdigest()
    source = random.Random(seed)
    keys = sorted(example)
    states = [dict(example)]
    for copy in range(1, CASE_COPIES):
        rate = FLIP_RATES[copy % len(FLIP_RATES)]
        states.append({key: example[key] ^ (source.randrange(rate) == 0) for key in keys})
    return states


class Cases:
    """Simulation of the patched design and the new netlist again, after states are added to the cases draw"""

    def __init__(self, patcher, held, values, pool, new_pool):
        self.patcher = patcher
        self.held = held
        self.pool = pool
        self.new_pool = new_pool
        self.values = values
        self.added = 0

    def add(self, example):
        patcher = self.patcher
        eco_patch.add_cases(cases_near(example))
        self.added += 1
        patcher.graph.rebuild()
        self.values = eco_patch.simulate(patcher.graph, self.held)
        patcher.new_values = eco_patch.simulate(patcher.new, self.held)
        patcher.by_value = {}
        for net, value in patcher.new_values.items():
            if not net.startswith("1'b") and net in patcher.new.driver:
                patcher.by_value.setdefault(value, net)
        patcher.set_index(self.values, (), self.pool, self.new_pool)


def guided_term(patcher, cases, key, old_net, new_net, own, pool):
    """A proved term on the old net, with the solver's counterexamples and states near them added to the draws
    while the terms found on the states so far are refused; the net that then has the new value, or None"""
    prover = patcher.prover
    for attempt in range(CASE_ROUNDS):
        values = cases.values
        example = {}
        if values[old_net] != patcher.new_values[new_net]:
            for nets in (own, pool):
                result = rectify_term(patcher, values, key, old_net, new_net,
                                      literal_values(patcher.graph, values, nets))
                if result is not None:
                    return result
                example = prover.example or example
            if not example:
                return None
        else:
            if prover.equal(patcher.graph, old_net, patcher.driver_of, patcher.new, new_net):
                return old_net
            example = prover.example
            if not example:
                detail(f"{key}: the solver gave no distinguishing state")
                return None
        cases.add(example)
        print(f"eco spares: {key[0]}/{key[1]}: {len(example)} leaves of a distinguishing state and "
              f"{CASE_COPIES - 1} states near it added to the draws")
    return None


# Patch logic

def build_logic(args, old, new, masters, prover):
    """New registers and the nets that the changed inputs take, as gates in a copy of the old netlist"""
    held = {port: value == "1" for port, value in (item.split("=") for item in args.hold)}
    old_values = eco_patch.simulate(old, held)
    new_values = eco_patch.simulate(new, held)
    changed = eco_patch.compare(old, old_values, new, new_values)
    print(f"eco spares: {len(changed)} register, memory, block and port inputs differ on "
          f"{eco_patch.WIDTH * len(eco_patch.DRAWS)} random states")
    patcher = eco_patch.Patcher(old, new, new_values, args.prefix, masters, prover)
    old_targets = eco_patch.targets(old)
    new_targets = eco_patch.targets(new)
    for key in changed:
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changes its function; the patch does not rewire ports")

    # add the new registers
    registers = sorted({name for name, _ in changed if name not in old.instances})
    for name in registers:
        patcher.register(name)
    patcher.graph.rebuild()
    values = eco_patch.simulate(patcher.graph, held)

    # gather the nets of the changed inputs' cones and of the cones of the other bits of their buses
    stems = {re.sub(r"\[\d+\]", "", name) for name, _ in changed}
    related = [net for (name, pin), net in old_targets.items() if re.sub(r"\[\d+\]", "", name) in stems]
    pool = eco_patch.cone_nets(old, related) | {patcher.registers[name]["QN"] for name in registers}
    literals = literal_values(patcher.graph, values, pool)
    new_pool = eco_patch.cone_nets(new, [new_targets[key] for key in changed])
    new_pool = {net for net in new_pool if net in new.driver and new.driver[net][0] != "port"
                and not new.is_cut(new.driver[net][0])}
    patcher.set_index(values, (), pool, new_pool)
    cases = Cases(patcher, held, values, pool, new_pool)
    print(f"eco spares: {len(registers)} new registers, {len(literals) // 2} nets may form terms")
    new_qns = {patcher.registers[name]["QN"] for name in registers}

    def term_or_copy(key, old_net, label):
        name, pin = key
        own = eco_patch.cone_nets(old, [old_net]) | new_qns
        result = guided_term(patcher, cases, key, old_net, new_targets[key], own, pool)
        if result is None:
            result = patcher.realize(new_targets[key])
            print(f"eco spares: {name}/{pin}: copy of the new netlist's cone{label}")
        return result

    # give each changed input a term on its old net, or a copy of the new netlist's cone
    outputs = {}
    for key in changed:
        name, pin = key
        if name in patcher.registers:
            continue
        result = term_or_copy(key, old_targets[key], "")
        outputs[key] = result
        patcher.connect(name, pin, result)
    for name in registers:
        net = patcher.realize(new.instances[name][1]["D"])
        patcher.registers[name]["D"] = net
        patcher.graph.instances[name][1]["D"] = net
        outputs[(name, "D")] = net
    patcher.graph.rebuild()

    # prove every input, and copy the new netlist's cones for those whose change the random states missed
    for attempt in range(3):
        ours = eco_patch.targets(patcher.graph)
        pairs = [(key, ours[key], net) for key, net in sorted(new_targets.items()) if key in ours]
        differing = prover.inputs(patcher.graph, patcher.driver_of, new, pairs)
        print(f"eco spares: proofs: {len(pairs) - len(differing)} of {len(pairs)} inputs proved equal to the new "
              f"netlist's" + (f", {len(differing)} differ, first {differing[0]}" if differing else ""))
        if not differing:
            break
        for key in differing:
            if key[0] in patcher.registers:
                values = eco_patch.simulate(patcher.graph, held)
                patcher.set_index(values, (), *patcher.pools(values, [key]))
                net = patcher.realize(new_targets[key])
                patcher.registers[key[0]]["D"] = net
                patcher.graph.instances[key[0]][1]["D"] = net
                print(f"eco spares: {key[0]}/{key[1]}: copy of the new netlist's cone")
            else:
                stem = re.sub(r"\[\d+\]", "", key[0])
                pool |= eco_patch.cone_nets(old, [net for (name, _), net in old_targets.items()
                                                  if re.sub(r"\[\d+\]", "", name) == stem])
                new_pool |= {net for net in eco_patch.cone_nets(new, [new_targets[key]]) if net in new.driver
                             and new.driver[net][0] != "port" and not new.is_cut(new.driver[net][0])}
                cases.values = eco_patch.simulate(patcher.graph, held)
                patcher.set_index(cases.values, (), pool, new_pool)
                net = term_or_copy(key, ours[key], ", as no proved term was found")
                patcher.connect(key[0], key[1], net)
            outputs[key] = net
        patcher.graph.rebuild()
    else:
        raise PatchError("inputs still differ from the new netlist's after their cones were copied")
    return patcher, outputs, registers


def map_logic(patcher, outputs, folder, allowed):
    """Map the patch's gates onto the allowed spare types; the mapped gates as (kind, pins by letter, output net), the
    nets by local name, the local aliases, and the patch outputs, some of which come straight from an existing net"""
    outputs = dict(outputs)
    graph = patcher.graph
    cells = {name: pins for name, _, pins in patcher.cells}
    driven = {net for name, pins in cells.items() for pin, net in pins.items() if graph.direction(name, pin) == "output"}
    inputs = sorted({net for name, pins in cells.items() for pin, net in pins.items()
                     if graph.direction(name, pin) == "input" and net not in driven and not net.startswith("1'b")})
    result_nets = sorted(set(outputs.values()))
    names = {"1'b0": "zero", "1'b1": "one"}
    names.update({net: f"i{index}" for index, net in enumerate(inputs)})
    names.update({net: f"o{index}" for index, net in enumerate(result_nets) if net in driven})
    for net in sorted(driven):
        names.setdefault(net, f"w{len(names)}")
    lines = [".model eco_logic", ".inputs " + " ".join(names[net] for net in inputs),
             ".outputs " + " ".join(names[net] for net in result_nets if net in driven), ".names zero", ".names one",
             "1"]
    prover = patcher.prover
    for name, pins in cells.items():
        master = graph.instances[name][0]
        for pin, net in pins.items():
            if graph.direction(name, pin) != "output":
                continue
            pin_names = sorted(input_pin for input_pin in pins if graph.direction(name, input_pin) == "input")
            cover = prover.cover(graph, name, pin, pin_names)
            lines.append(".names " + " ".join([names[pins[p]] for p in pin_names] + [names[net]]))
            lines.extend(f"{row} 1" if row else "1" for row in cover)
    lines += [".end", ""]
    blif = os.path.join(folder, "logic.blif")
    mapped = os.path.join(folder, "mapped.v")
    with open(blif, "w") as handle:
        handle.write("\n".join(lines))
    script = (f"read_blif -sop {blif}; techmap; abc -g {','.join(allowed)}; opt_clean; "
              f"write_verilog -noexpr -noattr {mapped}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": os.environ.get("TMPDIR", "/tmp")})
    if result.returncode != 0:
        raise PatchError(f"the mapping onto spare types failed: {' '.join((result.stderr or result.stdout).split())[:300]}")
    module = netlist.read(mapped)["eco_logic"]
    back = {local: net for net, local in names.items() if not net.startswith("1'b")}
    alias = {}
    equal = {}
    for left, right in module.assigns:
        if left in back and right in back:
            equal[back[left]] = back[right]
        elif left in back:
            alias[right] = left
        else:
            alias[left] = right
    gates = []
    for instance in module.instances:
        kind = GATE_KINDS.get(instance.master)
        if kind is None:
            raise PatchError(f"the mapping gave {instance.master}, which no spare type has")
        pins = {pin: bits[0] for pin, bits in instance.pins.items()}
        gates.append((kind, pins))
    for key, net in outputs.items():
        outputs[key] = equal.get(net, net)
    return gates, back, alias, outputs


def fit_spares(patcher, outputs, folder, available):
    """Map the patch's gates, again without each type that runs short, and put the inverters beyond the spare
    inverters on two-input gates with both inputs joined"""
    allowed = list(SPARE_GATES)
    while True:
        gates, back, alias, mapped_outputs = map_logic(patcher, outputs, folder, allowed)
        counts = Counter(kind for kind, _ in gates)
        short = [kind for kind, count in sorted(counts.items()) if count > available.get(kind, 0)
                 and kind != "inverter"]
        if not short:
            break
        dropped = [name for name, kind in GATE_KINDS.items() if kind in short and name[2:-1] in allowed]
        if not dropped:
            raise PatchError(f"too few spares of type {short[0]}: {counts[short[0]]} needed, "
                             f"{available.get(short[0], 0)} in the record")
        allowed = [name for name in allowed if f"$_{name}_" not in dropped]
        print(f"eco spares: {', '.join(f'{counts[kind]} {kind}' for kind in short)} needed, more than the spares "
              f"hold, so the logic is mapped again without {', '.join(short)}")

    # join both inputs of a spare NAND or NOR for each inverter that is short
    spare_counts = {kind: available.get(kind, 0) - counts.get(kind, 0) for kind in ("nand2", "nor2")}
    extra = counts.get("inverter", 0) - available.get("inverter", 0)
    result = []
    for kind, pins in gates:
        if kind == "inverter" and extra > 0:
            host = max(spare_counts, key=lambda name: (spare_counts[name], name))
            if spare_counts[host] <= 0:
                raise PatchError(f"too few spare inverters: {counts['inverter']} needed, "
                                 f"{available.get('inverter', 0)} in the record, and no NAND or NOR left")
            spare_counts[host] -= 1
            extra -= 1
            result.append((host, {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]}))
            continue
        result.append((kind, pins))
    if counts.get("inverter", 0) > available.get("inverter", 0):
        print(f"eco spares: {counts['inverter'] - available.get('inverter', 0)} inverters put on NAND or NOR spares "
              f"with joined inputs")
    return result, back, alias, mapped_outputs


# Spare assignment

def assign(gates, back, alias, outputs, registers, patcher, spares, kinds, places, reach, prefix, scope):
    """Nearest free spare of its type for each mapped gate and new register; the patch lines and the record rows"""
    graph = patcher.graph
    free = {}
    for spare in spares:
        free.setdefault(kinds[spare["master"]][0], []).append(spare)
    internal = {}

    def net_of(local):
        local = alias.get(local, local)
        if local in back:
            return back[local]
        if local.startswith("1'b"):
            raise PatchError("the mapping left a constant input, which the spares take from their ties")
        internal.setdefault(local, f"{prefix}_wire{len(internal) + 1}")
        return internal[local]

    def place_of(name):
        if name in places:
            return places[name]
        return None

    # anchor each gate at the cells it joins
    mapped = []
    for kind, pins in gates:
        nets = {pin: net_of(local) for pin, local in pins.items()}
        mapped.append((kind, nets))
    loads = {}
    for key, net in outputs.items():
        loads.setdefault(net, []).append(key[0])
    scope_points = [place for name, place in places.items() if name.startswith(scope)]
    centre = (sum(x for x, _ in scope_points) / len(scope_points), sum(y for _, y in scope_points) / len(scope_points))
    placed = {}
    lines = []
    rows = []
    used = set()
    outputs_of = {}

    def take(kind, points, label):
        pool = [spare for spare in free.get(kind, []) if spare["instance"] not in used]
        if not pool:
            raise PatchError(f"no free spare of type {kind} for {label}")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = min(pool, key=lambda spare: (math.hypot(spare["x"] - x, spare["y"] - y), spare["instance"]))
        distance = math.hypot(best["x"] - x, best["y"] - y)
        if distance > reach:
            raise PatchError(f"the nearest free {kind} spare for {label} is {distance:.1f} um away, more than {reach} um")
        used.add(best["instance"])
        return best, distance

    def purpose(net, seen=None):
        seen = seen or set()
        found = set()
        for key, output in outputs.items():
            if output == net:
                found.add(f"{re.sub(r'[$].*', '', key[0])}/{key[1]}")
        for index, (kind, nets) in enumerate(mapped):
            if index in seen:
                continue
            if net in [value for pin, value in nets.items() if pin != "Y"]:
                found |= purpose(nets["Y"], seen | {index})
        return found

    for kind, nets in mapped:
        outputs_of[nets["Y"]] = kind

    # take the gates from their sources on, so that each joins the spares of the gates before it
    producer = {nets["Y"]: index for index, (_, nets) in enumerate(mapped)}
    order = []
    visiting = set()

    def visit(index):
        if index in visiting or index in order:
            return
        visiting.add(index)
        for pin, net in mapped[index][1].items():
            if pin != "Y" and net in producer:
                visit(producer[net])
        order.append(index)

    for index in range(len(mapped)):
        visit(index)
    spots = {}
    for index in order:
        kind, nets = mapped[index]
        points = []
        for pin, net in nets.items():
            driver = graph.driver.get(net)
            if pin != "Y" and net in spots:
                points.append(spots[net])
            elif pin != "Y" and driver and driver[0] != "port" and place_of(driver[0]):
                points.append(place_of(driver[0]))
        points += [place_of(name) for name in loads.get(nets["Y"], []) if place_of(name)]
        points = points or [centre]
        spare, distance = take(kind, points, f"{kind} to {nets['Y']}")
        placed[index] = spare
        spots[nets["Y"]] = (spare["x"], spare["y"])
        master = spare["master"]
        pin_of = kinds[master][1]
        for pin, net in sorted(nets.items()):
            lines.append(f"connect {spare['instance']} {pin_of[pin]} {net}")
        rows.append((",".join(sorted(purpose(nets["Y"]))) or "-", spare["instance"], master, spare["cluster"],
                     f"{spare['x']:.2f},{spare['y']:.2f}", f"{distance:.1f}",
                     " ".join(f"{pin_of[pin]}={net}" for pin, net in sorted(nets.items()))))
    flops = []
    for name in registers:
        entry = patcher.registers[name]
        driver = graph.driver.get(entry["D"])
        points = [spots[entry["D"]]] if entry["D"] in spots else []
        if not points and driver and driver[0] != "port" and place_of(driver[0]):
            points.append(place_of(driver[0]))
        points += [(placed[index]["x"], placed[index]["y"]) for index, (_, nets) in enumerate(mapped)
                   if entry["QN"] in [net for pin, net in nets.items() if pin != "Y"]]
        spare, distance = take("flop", points or [centre], name)
        register_name = name.split("$_")[0]
        d_net = entry["D"]
        flops.append((spare, register_name, entry))
        lines.append(f"register {spare['instance']} {register_name} clock=bus_clk")
        lines.append(f"connect {spare['instance']} D {d_net}")
        lines.append(f"connect {spare['instance']} QN {entry['QN']}")
        rows.append((f"{register_name} register", spare["instance"], spare["master"], spare["cluster"],
                     f"{spare['x']:.2f},{spare['y']:.2f}", f"{distance:.1f}", f"D={d_net} QN={entry['QN']}"))
    for key, net in sorted(outputs.items()):
        if key[0] in patcher.registers:
            continue
        lines.append(f"connect {key[0]} {key[1]} {net}")
    new_nets = sorted({nets["Y"] for _, nets in mapped} | {entry["QN"] for _, _, entry in flops})
    return [f"net {net}" for net in new_nets] + lines, rows


# Patched netlist

def apply_patch(netlist_path, patch_lines, spares, kinds, renames, clock_of, target):
    """The netlist with the patch applied as text; the spare flops take the names of the registers they become"""
    with open(netlist_path) as handle:
        text = handle.read()
    modules = netlist.read(netlist_path)
    top = modules["fde"]
    instances = {instance.name: instance for instance in top.instances}
    pins = {name: {pin: bits[0] if bits else None for pin, bits in instance.pins.items()}
            for name, instance in instances.items()}
    masters = {name: instance.master for name, instance in instances.items()}
    added = []

    # give the spares missing from the netlist their ties, as a spare base would
    for spare in spares:
        name = spare["instance"]
        if name in pins:
            continue
        kind, pin_of = kinds[spare["master"]]
        if kind == "flop":
            pin_of = {"D": "D", "SE": "SE", "SI": "SI", "CLK": "CLK", "Y": "QN"}
        elif kind == "tie":
            continue
        pins[name] = {pin: "1'b0" for letter, pin in pin_of.items() if letter != "Y"}
        pins[name][pin_of["Y"]] = f"{name}_open"
        masters[name] = spare["master"]
        added.append(name)
    nets = []
    changed = set()
    for line in patch_lines:
        fields = line.split()
        if fields[0] == "net":
            nets.append(fields[1])
        elif fields[0] == "connect":
            name, pin, net = fields[1:4]
            if name not in pins:
                raise PatchError(f"the patch connects {name}, which the netlist lacks")
            pins[name][pin] = net
            changed.add(name)
        elif fields[0] == "register":
            name = fields[1]
            pins[name]["CLK"] = clock_of
            changed.add(name)
    widths = top.widths

    def bit(net):
        if net is None:
            return ""
        if net.startswith("1'b"):
            return net
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if match and widths.get(match.group(1)) is not None:
            return f"{escaped(match.group(1))}[{match.group(2)}]"
        return escaped(net)

    def statement(name):
        body = ", ".join(f".{pin}({bit(net)})" for pin, net in sorted(pins[name].items()))
        return f"{masters[name]} {escaped(renames.get(name, name))} ({body});"

    cuts = [(instances[name].text_span[0], instances[name].text_span[1], statement(name))
            for name in sorted(changed) if name in instances]
    cuts.sort()
    pieces = []
    position = 0
    for start, end, replacement in cuts:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    rest = text[position:]
    end = rest.rindex("endmodule")
    extra = [f"wire {escaped(net)};" for net in nets]
    extra += [f"wire {escaped(name + '_open')};" for name in added]
    extra += [statement(name) for name in added]
    pieces.append(rest[:end] + "\n".join(extra) + "\n" + rest[end:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))


def prove_netlist(path, new, library, prover, held):
    """Inputs of the patched netlist that differ from the new netlist's, after a check on random states"""
    graph = eco_patch.Graph(path, "fde", library)
    ours = eco_patch.targets(graph)
    theirs = eco_patch.targets(new)
    missing = sorted(set(theirs) - set(ours))
    if missing:
        return missing
    values = eco_patch.simulate(graph, held)
    new_values = eco_patch.simulate(new, held)
    wrong = eco_patch.compare(graph, values, new, new_values)
    if wrong:
        print(f"eco spares: {len(wrong)} inputs differ on random states, first {wrong[0]}")
        return wrong
    pairs = [(key, ours[key], net) for key, net in sorted(theirs.items())]
    differing = prover.inputs(graph, graph.driver.get, new, pairs)
    print(f"eco spares: proofs: {len(pairs) - len(differing)} of {len(pairs)} inputs of the patched netlist proved "
          f"equal to the new netlist's")
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the revision before")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the revision before")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--spares", required=True, help="spare record of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's nets")
    parser.add_argument("--scope", default="u_csr.u_registers.", help="cells the new registers join")
    parser.add_argument("--reach", type=float, default=60.0, help="farthest a spare may be from its logic, in um")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a constant")
    parser.add_argument("--patch", required=True, help="metal-only patch to write")
    parser.add_argument("--record", required=True, help="mapping record to write (TSV)")
    parser.add_argument("--patched", help="patched netlist to write and prove")
    parser.add_argument("--swap-test", action="store_true",
                        help="also prove a copy of the patch with two connections swapped, which must differ")
    parser.add_argument("--stand-in", type=int, metavar="CLUSTERS",
                        help="first write a record of planned clusters around the scope to the spare record path")
    parser.add_argument("--prover", default=os.environ.get("ECO_PROVER"),
                        help="command that proves two cones equal (default: ECO_PROVER of the environment)")
    parser.add_argument("--proof-seconds", type=int, default=120)
    args = parser.parse_args()
    with tempfile.TemporaryDirectory(prefix="eco_spares_") as folder:
        return run(args, folder)


def run(args, folder):
    library = eco_patch.read_liberty(args.liberty)
    library.update(eco_patch.generic_cells())
    held = {port: value == "1" for port, value in (item.split("=") for item in args.hold)}
    places, units = read_places(args.layout)
    print(f"eco spares: {len(places)} placed cells read")
    if args.stand_in:
        masters = {"sdfh": "SDFHx1_ASAP7_75t_R", "inverter": "INVx1_ASAP7_75t_R", "buffer": "BUFx2_ASAP7_75t_R",
                   "nand2": "NAND2xp5_ASAP7_75t_R", "nor2": "NOR2xp33_ASAP7_75t_R", "aoi22": "AOI22xp5_ASAP7_75t_R",
                   "oai22": "OAI22xp5_ASAP7_75t_R", "xor2": "XOR2xp5_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R",
                   "tielo": "TIELOx1_ASAP7_75t_R"}
        write_stand_in(args.spares, places, args.scope, args.stand_in, masters)
    spares = read_record(args.spares, units)
    for spare in spares:
        place = places.get(spare["instance"])
        if place and math.hypot(place[0] - spare["x"], place[1] - spare["y"]) > 0.01:
            raise PatchError(f"{spare['instance']} is at ({place[0]:.3f}, {place[1]:.3f}) um in the layout, not where "
                             f"the record has it")
    kinds = spare_kinds(library, spares)
    counts = Counter(kinds[spare["master"]][0] for spare in spares)
    print("eco spares: spares by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    prover = eco_patch.Prover(args.prover, held, args.proof_seconds, folder)
    old = eco_patch.Graph(args.old, "fde", library)
    new = eco_patch.Graph(args.new, "fde", library)
    masters = eco_patch.choose_masters(library, old)
    eco_patch.set_draws(["even:0", "dense:0", "sparse:0", "even:1", "dense:1", "sparse:1", "cases:0"])
    patcher, outputs, registers = build_logic(args, old, new, masters, prover)
    print(f"eco spares: {len(patcher.cells)} gates before mapping")
    available = Counter(kinds[spare["master"]][0] for spare in spares)
    gates, back, alias, outputs = fit_spares(patcher, outputs, folder, available)
    print("eco spares: mapped gates: " + ", ".join(f"{kind} {count}" for kind, count in
                                                   sorted(Counter(kind for kind, _ in gates).items())))
    lines, rows = assign(gates, back, alias, outputs, registers, patcher, spares, kinds, places, args.reach,
                         args.prefix, args.scope)
    used = Counter(row[2] for row in rows)
    print("eco spares: spares used: " + ", ".join(f"{master} {count}" for master, count in sorted(used.items())))
    print(f"eco spares: farthest spare {max(float(row[5]) for row in rows):.1f} um from the cells it joins")
    with open(args.patch, "w") as handle:
        handle.write(f"# generated by scripts/eco_spares.py from {args.old} and {args.new}\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.record, "w") as handle:
        handle.write("function\tspare\tmaster\tcluster\tplace_um\tdistance_um\tnets\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco spares: wrote {args.patch} and {args.record}")
    if not args.patched:
        return 0

    # prove the patched netlist, and a copy with two connections swapped
    renames = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "register":
            renames[fields[1]] = next(name for name in registers if name.split("$_")[0] == fields[2])
    anchor = next(name for name in sorted(old.instances) if name.startswith(args.scope) and "CLK" in
                  old.instances[name][1])
    clock = old.instances[anchor][1]["CLK"]
    apply_patch(args.old, lines, spares, kinds, renames, clock, args.patched)
    differing = prove_netlist(args.patched, new, library, prover, held)
    if differing:
        print(f"eco spares: FAIL, {len(differing)} inputs of the patched netlist differ, first {differing[0]}")
        return 1
    print("eco spares: the patched netlist equals the new netlist at every register, memory, block and port input")
    if args.swap_test:
        targets = [index for index, line in enumerate(lines) if line.startswith("connect ")
                   and line.split()[1] not in {spare["instance"] for spare in spares}]
        if len(targets) < 2:
            print("eco spares: FAIL, the patch has fewer than two target connections to swap")
            return 1
        swapped = list(lines)
        first, second = targets[0], targets[1]
        head_a, net_a = swapped[first].rsplit(" ", 1)
        head_b, net_b = swapped[second].rsplit(" ", 1)
        swapped[first], swapped[second] = f"{head_a} {net_b}", f"{head_b} {net_a}"
        print(f"eco spares: swap test: {swapped[first]} / {swapped[second]}")
        apply_patch(args.old, swapped, spares, kinds, renames, clock, args.patched + ".swapped")
        differing = prove_netlist(args.patched + ".swapped", new, library, prover, held)
        if not differing:
            print("eco spares: FAIL, the swapped patch is not found different")
            return 1
        print(f"eco spares: swap test: {len(differing)} inputs found different, first {differing[0]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, netlist.NetlistError) as error:
        print(f"eco spares: FAIL, {error}")
        sys.exit(1)
