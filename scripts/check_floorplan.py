#!/usr/bin/env python3
# Floorplan and scan check of a placed level
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Every item prints PASS, FAIL or OPEN. An item that fails but is listed in
signoff/pending under its key (floorplan-LEVEL-ITEM) is OPEN. The script
exits 1 on any FAIL, and also when a section that it needs is missing.
"""
import argparse
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACRO_ORIENTS = {"N", "FN", "S", "FS"}
EDGE_OF_PREFIX = {
    "fde": [
        (r"^(pix_|clk$)", "west"),
        (r"^load_", "north"),
        (r"^(dfct_|csr_|scan_|rst_n$|bus_rst_n$|bus_clk$)", "south"),
    ],
    "fde_bank": [(r".", "north")],
}
TOP_LAYER = {"fde": 7, "fde_bank": 5}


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
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def parse_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for block in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", block)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if placed:
            status, x, y, orient = placed.groups()
            components.append((match.group(1), match.group(2), status, int(x) / units, int(y) / units, orient))
        else:
            components.append((match.group(1), match.group(2), "UNPLACED", 0.0, 0.0, "N"))
    pins = []
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if not placed:
            pins.append((name.replace("\\", ""), None, None, None))
            continue
        pins.append((name.replace("\\", ""), int(placed.group(1)) / units, int(placed.group(2)) / units,
                     layer.group(1) if layer else None))
    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            kind = match.group(2) or "PLACEMENT"
            blockages.append((kind, [int(value) / units for value in match.groups()[2:]]))
    nets = section(text, "NETS")
    wires = re.findall(r"(?:ROUTED|NEW) (M\d+)", nets)
    scan_inputs = re.findall(r"\( (\S+) SI \)", nets)
    return die, components, pins, blockages, wires, scan_inputs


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["fde", "fde_bank"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the outline's utilization")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of hardened blocks")
    parser.add_argument("--bank-lib", help="timing view of the bank, for its area")
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--utilization", type=float, default=0.55)
    args = parser.parse_args()

    results = []
    pending = pending_keys()

    def item(name, ok, detail):
        key = f"floorplan-{args.level}-{name}"
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        results.append(verdict)
        print(f"{verdict:4s} {key}: {detail}", flush=True)

    try:
        sizes = lef_sizes(glob.glob(os.path.join(KIT, "*.lef")) + args.lef)
        die, components, pins, blockages, wires, scan_inputs = parse_def(args.def_file)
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

    # Outline and keep-out
    if args.level == "fde":
        item("outline", abs(width / height - 1.5) < 0.01, f"width over height {width / height:.4f}, 1.5 wanted")
        setup = open(args.setup).read()
        fixed = {name: re.search(rf"^set {name} ([\d.]+)", setup, re.M) for name in ("die_width", "die_height")}
        if not all(fixed.values()):
            print("FAIL floorplan-fde-outline-fixed: the settings give no fixed die_width and die_height")
            return 1
        fixed = {name: float(match.group(1)) for name, match in fixed.items()}
        item("outline-fixed", abs(width - fixed["die_width"]) < 0.001 and abs(height - fixed["die_height"]) < 0.001,
             f"die {width:.3f} x {height:.3f} um, {fixed['die_width']:.3f} x {fixed['die_height']:.3f} fixed at RTL freeze")
        side = width / 6.0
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
    if args.floorplan_def and args.level == "fde":
        # a bank counts with its own cells and memories, which its timing view gives
        _, floorplan_components, *_ = parse_def(args.floorplan_def)
        start = area_of(floorplan_components, sizes, lambda master: master != "fde_bank")
        banks = sum(1 for c in floorplan_components if c[1] == "fde_bank")
        match = re.search(r"cell\s*\(\s*\"?fde_bank\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", read_text(args.bank_lib), re.S)
        if not match:
            print("FAIL floorplan-fde-outline-utilization: no area in the bank's timing view")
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
    if args.level == "fde":
        banks = [c for c in macros if c[1] == "fde_bank"]
        rows = sorted({round(y, 2) for _, _, _, _, y, _ in banks})
        item("bank-count", len(banks) == args.banks, f"{len(banks)} banks, {args.banks} wanted")
        item("bank-rows", len(rows) == 2, f"banks stand in {len(rows)} rows")
        if len(rows) == 2:
            wrong = [name for name, _, _, _, y, orient in banks
                     if (round(y, 2) == rows[1]) != (orient == "FS")]
            item("bank-facing", not wrong, f"{len(wrong)} banks not facing the band (north row FS, south row N)")
        memories = [c for c in macros if c[1] == "fakeram_256x64"]
        if len(rows) == 2:
            low = rows[0] + bank_area[1]
            band = [c for c in memories if c[4] >= low and c[4] + sizes[c[1]][1] <= rows[1] + 1e-6]
            item("band-memories", len(band) == len(memories) == 12, f"{len(band)} of {len(memories)} front-end memories in the band")

    # Pins by edge
    wrong = []
    for name, x, y, layer in pins:
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted in EDGE_OF_PREFIX[args.level]:
            if re.search(pattern, name.split("[")[0]):
                if edge != wanted:
                    wrong.append(f"{name} on {edge}")
                break
        else:
            wrong.append(f"{name} has no edge")
    item("pin-edges", not wrong, f"{len(pins)} signal pins, {len(wrong)} off their edge {wrong[:3]}")

    # Routing layers
    match = re.search(r"set routing_layers M(\d+)-M(\d+)", open(args.setup).read())
    item("layers-setting", bool(match) and int(match.group(1)) >= 1 and int(match.group(2)) <= TOP_LAYER[args.level],
         f"routing_layers {match.group(0).split()[-1] if match else 'not set'}, M1 to M{TOP_LAYER[args.level]} allowed")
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
    if args.level == "fde":
        names = {name.split("[")[0] for name, *_ in pins}
        count = sum(1 for name, *_ in pins if name.startswith("scan_in["))
        item("scan-ports", {"scan_en", "scan_in", "scan_out"} <= names and count == 16, f"{count} scan_in ports, 16 wanted")

    failed = results.count("FAIL")
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'}: {results.count('PASS')} pass, {results.count('OPEN')} open, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
