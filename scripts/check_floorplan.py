#!/usr/bin/env python3
# Floorplan and scan check of a placed level
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Every item prints PASS, FAIL or OPEN. An item that fails but is listed in
signoff/pending under its key (floorplan-LEVEL-ITEM) is OPEN. The script
exits 1 on any FAIL, and also when a section that it needs is missing.

A derivative level names the top's settings and then its own with --setup,
and the last value of a setting wins.
"""
import argparse
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACRO_ORIENTS = {"N", "FN", "S", "FS"}
TOP_PINS = [
    (r"^(pix_|clk$)", "west"),
    (r"^load_", "north"),
    (r"^(dfct_|csr_|scan_|rst_n$|bus_rst_n$|bus_clk$)", "south"),
]
EDGE_OF_PREFIX = {"fde": TOP_PINS, "fde4": TOP_PINS, "fde_bank": [(r".", "north")]}
TOP_LAYER = {"fde": 7, "fde4": 7, "fde_bank": 5}
TOP_LEVELS = {"fde", "fde4"}

# Banks and bank rows of each top level
BANKS = {"fde": 16, "fde4": 4}
BANK_ROWS = {"fde": 2, "fde4": 1}

# Pin edge of a 256x64 memory by orientation
# The memory's pins are on M4 along its west edge as drawn.
MEMORY = "fakeram_256x64"
MEMORY_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

# Least free width beside a memory's pin edge
# The sixteen-bank top routed with 9.22 um between its east pair and the core's east edge, its narrowest channel,
# and with 18.40 um, or 9.20 um for each of the two pin edges, between its second and third pairs. An earlier
# floorplan with 8 um between facing pairs overflowed in global routing. A channel must therefore give 9.2 um to
# every memory pin edge that opens onto it, which is 18.4 um between two facing pairs.
CHANNEL_PER_PIN_EDGE = 9.2


class Missing(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Missing(f"no {name} section")
    return match.group(2)


def lef_sizes(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            outputs[match.group(1)] = set(re.findall(r"^\s*PIN (\S+)\s+DIRECTION OUTPUT", match.group(2), re.M))
    return sizes, outputs


def read_settings(paths):
    text = "\n".join(open(path).read() for path in paths)

    def setting(name):
        values = re.findall(rf"^set {name} ([\d.-]+)", text, re.M)
        return float(values[-1]) if values else None

    return text, setting


def parse_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for block in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if placed:
            status, x, y, orient = placed.groups()
            components.append((name, match.group(2), status, int(x) / units, int(y) / units, orient))
        else:
            components.append((name, match.group(2), "UNPLACED", 0.0, 0.0, "N"))
    pins = []
    inputs = set()
    for block in ("\n" + section(text, "PINS")).split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        if "DIRECTION INPUT" in block:
            inputs.add(name)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if not placed:
            pins.append((name, None, None, None))
            continue
        pins.append((name, int(placed.group(1)) / units, int(placed.group(2)) / units,
                     layer.group(1) if layer else None))
    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            kind = match.group(2) or "PLACEMENT"
            blockages.append((kind, [int(value) / units for value in match.groups()[2:]]))
    nets = section(text, "NETS")
    wires = re.findall(r"(?:ROUTED|NEW) (M\d+)", nets)
    scan_inputs = [name.replace("\\", "") for name in re.findall(r"\( (\S+) SI \)", nets)]
    return die, components, pins, blockages, wires, scan_inputs, Netlist(nets, inputs)


class Netlist:
    """Connections of the signal nets, by net and by instance pin"""

    def __init__(self, nets, inputs):
        self.inputs = inputs
        self.members = {}
        self.net_of = {}
        for block in ("\n" + nets).split("\n    - ")[1:]:
            name = block.split()[0]
            connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                           for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split(" + ")[0])]
            self.members[name] = connections
            for connection in connections:
                self.net_of[connection] = name


def pending_keys():
    keys = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def area_of(components, sizes, keep):
    return sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components if keep(master))


def channels(memories, macros, sizes, keepout, core):
    """Free width beside each memory's pin edge, with the pin edges that open onto it"""
    boxes = [(name, master, orient, footprint(x, y, orient, sizes[master])) for name, master, _, x, y, orient in macros]
    if keepout is not None:
        boxes.append(("the keep-out", None, None, keepout))
    found = []
    for name, master, _, x, y, orient in memories:
        box = footprint(x, y, orient, sizes[master])
        side = MEMORY_PIN_SIDE.get(orient)
        if side is None:
            found.append((name, orient, None, 0.0, "no pin edge", 1))
            continue
        if side == "west":
            width, facing = box[0] - core[0], "the core edge"
        else:
            width, facing = core[2] - box[2], "the core edge"
        edges = 1
        for other, other_master, other_orient, other_box in boxes:
            if other == name or not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if side == "west" and other_box[0] < box[0]:
                gap = box[0] - other_box[2]
            elif side == "east" and other_box[2] > box[2]:
                gap = other_box[0] - box[2]
            else:
                continue
            if gap < width:
                width, facing = gap, other
                edges = 2 if other_master == MEMORY and MEMORY_PIN_SIDE.get(other_orient) not in (None, side) else 1
        found.append((name, orient, side, width, facing, edges))
    return found


def trace_chain(netlist, outputs, masters, output_port, bank_registers):
    """Follow a chain back from its output port, and return its input port, length and banks"""
    net = netlist.net_of.get(("PIN", output_port))
    length = 0
    banks = []
    seen = set()
    while True:
        if net is None or net in seen:
            raise ValueError(f"{output_port} runs into {'a loop' if net else 'an open net'}")
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in netlist.members[net]
                   if (instance == "PIN" and pin in netlist.inputs)
                   or (instance != "PIN" and pin in outputs.get(masters.get(instance), ()))]
        if len(drivers) != 1:
            raise ValueError(f"net {net} of {output_port} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, length, banks
        master = masters[instance]
        if master.startswith("SDF"):
            length += 1
            link = "SI"
        elif master == "fde_bank" and pin == "scan_out":
            length += bank_registers
            banks.append(instance)
            link = "scan_in"
        elif master.startswith("DLL"):
            link = "D"
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            link = "A"
        else:
            raise ValueError(f"{output_port} meets {master} {instance}/{pin}")
        net = netlist.net_of.get((instance, link))


def span_of(name, spans):
    for pattern, axis, low, high in spans:
        if re.search(pattern, name.split("[")[0]):
            return axis, low, high
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["fde", "fde4", "fde_bank"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the outline's utilization")
    parser.add_argument("--setup", action="append", required=True,
                        help="flow settings, the top's before a derivative's own")
    parser.add_argument("--lef", action="append", default=[], help="LEF of hardened blocks")
    parser.add_argument("--bank-lib", help="timing view of the bank, for its area")
    parser.add_argument("--banks", type=int, help="banks of a top level, 16 for fde and 4 for fde4 unless given")
    parser.add_argument("--utilization", type=float, default=0.55)
    args = parser.parse_args()
    top = args.level in TOP_LEVELS
    bank_count = args.banks if args.banks is not None else BANKS.get(args.level, 0)

    results = []
    pending = pending_keys()

    def item(name, ok, detail):
        key = f"floorplan-{args.level}-{name}"
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        results.append(verdict)
        print(f"{verdict:4s} {key}: {detail}", flush=True)

    try:
        sizes, outputs = lef_sizes(glob.glob(os.path.join(KIT, "*.lef")) + args.lef)
        die, components, pins, blockages, wires, scan_inputs, netlist = parse_def(args.def_file)
        setup, setting = read_settings(args.setup)
    except (Missing, AttributeError, OSError) as error:
        print(f"FAIL floorplan-{args.level}: cannot read the inputs ({error})")
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check: {args.level} die {width:.3f} x {height:.3f} um, {len(components)} components, {len(pins)} pins")

    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    item("views", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:3]}")
    if unknown:
        return 1

    def is_macro(master):
        return master.startswith(("fakeram", "fakeregfile", "fde_bank"))

    macros = [c for c in components if is_macro(c[1])]
    cells = [c for c in components if not is_macro(c[1])]
    keepout = None

    # Read the top's settings
    if top:
        wanted = ("die_width", "die_height", "keepout", "core_margin", "bank_channel", "scan_pin_span",
                  "scan_chains", "bank_registers")
        values = {name: setting(name) for name in wanted}
        if None in values.values():
            missing = [name for name, value in values.items() if value is None]
            print(f"FAIL floorplan-{args.level}-settings: the settings give no {', '.join(missing)}")
            return 1
        margin = values["core_margin"]
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    # Outline and keep-out
    if top:
        item("outline", abs(width / height - 1.5) < 0.01, f"width over height {width / height:.4f}, 1.5 wanted")
        item("outline-fixed", abs(width - values["die_width"]) < 0.001 and abs(height - values["die_height"]) < 0.001,
             f"die {width:.3f} x {height:.3f} um, {values['die_width']:.3f} x {values['die_height']:.3f} fixed "
             f"in the settings")
        side = values["keepout"]
        keepout = (die[2] - side, die[3] - side, die[2], die[3])
        placement = [box for kind, box in blockages if kind == "PLACEMENT"]
        found = any(abs(box[0] - keepout[0]) < 1.0 and abs(box[1] - keepout[1]) < 1.0 and
                    box[2] >= die[2] - 0.01 and box[3] >= die[3] - 0.01 for box in placement)
        item("keepout-placement", found, f"placement blockage of {side:.2f} um at the northeast corner")
        for layer in ("M1", "M2", "M3", "M4", "M5"):
            found = any(kind == layer and box[0] <= keepout[0] + 1.0 and box[1] <= keepout[1] + 1.0 and
                        box[2] >= die[2] - 0.01 and box[3] >= die[3] - 0.01 for kind, box in blockages)
            item(f"keepout-{layer}", found, f"routing blockage on {layer} over the keep-out")
        inside = [name for name, master, _, x, y, orient in components
                  if overlap(footprint(x, y, orient, sizes[master]), keepout)]
        item("keepout-empty", not inside, f"{len(inside)} instances in the keep-out {inside[:3]}")

    # Utilization
    free = width * height - (0 if keepout is None else (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]))
    bank_area = sizes.get("fde_bank", (0, 0))
    used = area_of(components, sizes, lambda master: True)
    print(f"check: placed utilization {100 * used / free:.1f}% of {free:.0f} um2 (outlines of banks and macros)")
    if args.floorplan_def and top:
        # a bank counts with its own cells and memories, which its timing view gives
        _, floorplan_components, *_ = parse_def(args.floorplan_def)
        start = area_of(floorplan_components, sizes, lambda master: master != "fde_bank")
        banks = sum(1 for c in floorplan_components if c[1] == "fde_bank")
        match = re.search(r"cell\s*\(\s*\"?fde_bank\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", read_text(args.bank_lib), re.S)
        if not match:
            print(f"FAIL floorplan-{args.level}-outline-utilization: no area in the bank's timing view")
            return 1
        start += banks * float(match.group(1))
        item("outline-utilization", abs(start / free - args.utilization) <= 0.02,
             f"synthesized cells, memories and {banks} banks {start:.0f} um2 fill {100 * start / free:.1f}% "
             f"of the die less the keep-out, {100 * args.utilization:.0f}% wanted")
    item("utilization", used / free <= 0.80, f"{100 * used / free:.1f}% of the free area, at most 80% for routing")

    # Macros
    bad = [f"{name} {orient}" for name, master, status, x, y, orient in macros if orient not in MACRO_ORIENTS]
    item("macro-orientation", not bad, f"{len(macros)} macros, {len(bad)} not N, FN, S or FS {bad[:3]}")
    loose = [name for name, master, status, *_ in macros if status != "FIXED"]
    item("macro-fixed", not loose, f"{len(loose)} macros not fixed")
    outside = [name for name, master, _, x, y, orient in macros
               if not (x >= die[0] and y >= die[1] and footprint(x, y, orient, sizes[master])[2] <= die[2] + 1e-6
                       and footprint(x, y, orient, sizes[master])[3] <= die[3] + 1e-6)]
    item("macro-inside", not outside, f"{len(outside)} macros outside the die")

    # Bank rows
    rows = []
    if top:
        banks = [c for c in macros if c[1] == "fde_bank"]
        rows = sorted({round(y, 2) for _, _, _, _, y, _ in banks})
        item("bank-count", len(banks) == bank_count, f"{len(banks)} banks, {bank_count} wanted")
        row_count = BANK_ROWS[args.level]
        item("bank-rows", len(rows) == row_count, f"banks stand in {len(rows)} rows, {row_count} wanted")
    if top and len(rows) == 2:
        wrong = [name for name, _, _, _, y, orient in banks
                 if (round(y, 2) == rows[1]) != (orient == "FS")]
        item("bank-facing", not wrong, f"{len(wrong)} banks not facing the band (north row FS, south row N)")
    if top and len(rows) == 1:
        wrong = [name for name, *_, orient in banks if orient != "FS"]
        item("bank-facing", not wrong, f"{len(wrong)} banks not mirrored to face the band (FS)")
        row_top = rows[0] + bank_area[1]
        item("bank-north", core[3] - 0.27 < row_top <= core[3] + 1e-6,
             f"bank row from y {rows[0]:.3f} to {row_top:.3f} um, the core's north edge at {core[3]:.3f} um")

    # Memories in the band and beside the bank row
    memories = [c for c in macros if c[1] == MEMORY]
    if top and len(rows) == 2:
        low = rows[0] + bank_area[1]
        band = [c for c in memories if c[4] >= low and c[4] + sizes[c[1]][1] <= rows[1] + 1e-6]
        item("band-memories", len(band) == len(memories) == 12, f"{len(band)} of {len(memories)} front-end memories in the band")
    if top and len(rows) == 1:
        stacked_pairs = int(setting("stacked_lane_pairs") or 0)
        band = [c for c in memories if c[4] >= core[1] - 1e-6 and c[4] + sizes[c[1]][1] <= rows[0] + 1e-6]
        item("band-memories", len(band) == len(memories) - 2 * stacked_pairs,
             f"{len(band)} of {len(memories)} front-end memories in the band below the bank row, "
             f"{len(memories) - 2 * stacked_pairs} wanted")
        row_end = max(footprint(x, y, orient, sizes[master])[2] for _, master, _, x, y, orient in banks)
        beside = [c[0] for c in memories if c[3] >= row_end - 1e-6 and footprint(*c[3:6], sizes[c[1]])[2] <= keepout[0]
                  and c[4] >= rows[0] - 1e-6]

        # the stacked memories must be the last rule lanes'
        def lane(name):
            match = re.search(r"g_lane\[(\d+)\]", name)
            return int(match.group(1)) if match else -1

        lanes = sorted((c[0] for c in memories if lane(c[0]) >= 0), key=lane)
        last = set(lanes[len(lanes) - 2 * stacked_pairs:]) if stacked_pairs else set()
        differ = sorted(set(beside) ^ last)
        item("stacked-memories", not differ,
             f"{len(beside)} memories between the bank row and the keep-out, the last {2 * stacked_pairs} rule "
             f"lanes' wanted, {len(differ)} differ {differ[:2]}")

    # Channels beside the memories' pin edges
    if top:
        found = channels(memories, macros, sizes, keepout, core)
        for name, orient, side, room, facing, edges in sorted(found, key=lambda entry: entry[0]):
            least = CHANNEL_PER_PIN_EDGE * edges
            short = re.search(r"g_(line|lane)\[(\d+)\]", name)
            key = f"{short.group(1)}{short.group(2)}" if short else name
            item(f"channel-{key}", side is not None and room >= least - 0.0005,
                 f"{name} {orient}, {room:.3f} um {side or ''} of its pins to {facing}, {edges} pin "
                 f"edge{'s' if edges > 1 else ''}, at least {least:.1f} um wanted")

    # Pins by edge
    wrong = []
    for name, x, y, layer in pins:
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted_edge in EDGE_OF_PREFIX[args.level]:
            if re.search(pattern, name.split("[")[0]):
                if edge != wanted_edge:
                    wrong.append(f"{name} on {edge}")
                break
        else:
            wrong.append(f"{name} has no edge")
    item("pin-edges", not wrong, f"{len(pins)} signal pins, {len(wrong)} off their edge {wrong[:3]}")

    # Pins by stretch of their edge
    if top and rows:
        north_y = rows[-1]
        pitch = bank_area[0] + values["bank_channel"]
        scan_span = values["scan_pin_span"]
        if len(rows) == 2:
            west = (rows[0] + bank_area[1], north_y)
            north = (core[0], keepout[0])
            south_count = sum(1 for c in banks if round(c[4], 2) == rows[0])
            scan_from = core[0] + south_count * pitch
            south = (scan_from + scan_span, core[2])
        else:
            west = (core[0], north_y)
            north = (core[0], core[0] + len(banks) * pitch - values["bank_channel"])
            south_span = setting("south_pin_span")
            if south_span is None:
                print(f"FAIL floorplan-{args.level}-pin-spans: the settings give no south_pin_span")
                return 1
            south = (core[2] - south_span, core[2])
            scan_from = south[0] - scan_span
        spans = [(r"^(pix_|clk$)", "y", *west), (r"^load_", "x", *north),
                 (r"^scan_", "x", scan_from, scan_from + scan_span),
                 (r"^(dfct_|csr_|rst_n$|bus_rst_n$|bus_clk$)", "x", *south)]
        wrong = []
        for name, x, y, layer in pins:
            span = span_of(name, spans)
            if x is None or span is None:
                continue
            axis, low, high = span
            along = y if axis == "y" else x
            if not low - 0.001 <= along <= high + 0.001:
                wrong.append(f"{name} at {axis} {along:.3f}")
        item("pin-spans", not wrong,
             f"{len(wrong)} pins off their stretch {wrong[:3]}: pix_ and clk at y {west[0]:.2f} to {west[1]:.2f}, "
             f"load_ at x {north[0]:.2f} to {north[1]:.2f}, scan_ at x {scan_from:.2f} to {scan_from + scan_span:.2f}, "
             f"the other south pins at x {south[0]:.2f} to {south[1]:.2f}")

    # Routing layers
    match = re.findall(r"set routing_layers M(\d+)-M(\d+)", setup)
    match = match[-1] if match else None
    item("layers-setting", bool(match) and int(match[0]) >= 1 and int(match[1]) <= TOP_LAYER[args.level],
         f"routing_layers {'M%s-M%s' % match if match else 'not set'}, M1 to M{TOP_LAYER[args.level]} allowed")
    high = sorted({layer for layer in wires if int(layer[1:]) > TOP_LAYER[args.level]})
    item("layers-wires", not high, f"signal wires above M{TOP_LAYER[args.level]}: {high}")
    high_pins = [name for name, x, y, layer in pins if layer and int(layer[1:]) > TOP_LAYER[args.level]]
    item("layers-pins", not high_pins, f"{len(high_pins)} pins above M{TOP_LAYER[args.level]}")

    # Scan, without the spares, which are on no chain
    flops = [c for c in cells if re.match(r"(DFF|SDF|ASYNC_DFF)", c[1]) and not re.match(r"spare_\d+_", c[0])]
    plain = [c[0] for c in flops if not c[1].startswith("SDF")]
    item("scan-flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:2]}")
    gates = [c for c in cells if c[1].startswith("ICG")]
    item("clock-gates", bool(gates), f"{len(gates)} clock gates")
    stitched = set(scan_inputs)
    open_inputs = [c[0] for c in flops if c[1].startswith("SDF") and c[0] not in stitched]
    item("scan-chains", flops and not open_inputs, f"{len(flops) - len(open_inputs)} of {len(flops)} scan inputs stitched")
    if top:
        chain_count = int(values["scan_chains"])
        names = {name.split("[")[0] for name, *_ in pins}
        count = sum(1 for name, *_ in pins if name.startswith("scan_in["))
        item("scan-ports", {"scan_en", "scan_in", "scan_out"} <= names and count == chain_count,
             f"{count} scan_in ports, {chain_count} wanted")

    # Chains through the banks
    # Chain k runs through bank k's own chain for k below the bank count, and the others through top flops alone.
    if top:
        masters = {c[0]: c[1] for c in components}
        lengths = {}
        wrong = []
        for k in range(int(values["scan_chains"])):
            try:
                start, length, banks_passed = trace_chain(netlist, outputs, masters, f"scan_out[{k}]",
                                                          int(values["bank_registers"]))
            except ValueError as error:
                wrong.append(str(error))
                continue
            indices = [int(match.group(1)) if (match := re.search(r"g_bank\[(\d+)\]", name)) else -1
                       for name in banks_passed]
            lengths[k] = (length, bool(indices))
            if start != f"scan_in[{k}]":
                wrong.append(f"scan_out[{k}] starts at {start}")
            if indices != ([k] if k < bank_count else []):
                wrong.append(f"chain {k} through banks {indices}")
            print(f"check: chain {k} from {start}, {length} scan cells, banks {indices}")
        item("scan-chain-banks", not wrong, f"{len(lengths)} chains traced, {len(wrong)} wrong {wrong[:3]}")
        through = [length for length, with_bank in lengths.values() if with_bank]
        longest = max(through, default=0)
        longer = [k for k, (length, with_bank) in lengths.items() if length > longest]
        overall = max((length for length, _ in lengths.values()), default=0)
        item("scan-chain-lengths", bool(through) and not longer,
             f"longest chain through a bank {longest} scan cells, longest chain {overall}, {len(longer)} chains "
             f"longer {longer[:3]}")

    failed = results.count("FAIL")
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'}: {results.count('PASS')} pass, {results.count('OPEN')} open, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
