#!/usr/bin/env python3
"""Nets whose wiring differs between two routed layouts, by mask layer"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
FIXED_VIA = re.compile(r"^VIA(\d)(\d)")


def via_layers(text):
    """Return the layers of each via that the layout defines, by name"""
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        layers[match.group(1)] = match.groups()[1:]
    return layers


def layers_of_via(name, defined):
    if name in defined:
        return defined[name]
    match = FIXED_VIA.match(name)
    if not match:
        raise ValueError(f"via {name} has no layers")
    lower, upper = match.groups()
    return (f"M{lower}", f"V{lower}", f"M{upper}")


def elements(routing, defined):
    """Return the wiring of one net as a set of (layer, shape) on every layer that it draws"""
    shapes = set()
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", routing)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = (None, None)
        for x, y, extension in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y, extension))
            last = (x, y)
        rest = POINT.sub(" ", part).split()[1:]
        if "RECT" in rest:
            shapes.add((layer, ("rect", tuple(points))))
        elif rest and rest[0] not in ("RECT", "VIRTUAL", "MASK", "TAPER", "STYLE"):
            for via_layer in layers_of_via(rest[0], defined):
                shapes.add((via_layer, ("via", rest[0], tuple(points))))
        if len(points) > 1 or (len(points) == 1 and not rest):
            shapes.add((layer, ("wire", tuple(points))))
    return shapes


def read_nets(path):
    """Return each net's wiring shapes by layer, from the NETS section of a DEF"""
    with open(path) as handle:
        text = handle.read()
    defined = via_layers(text[text.find("\nVIAS"):text.find("\nEND VIAS")])
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routing = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        nets[name] = elements(routing, defined)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="routed DEF of the start")
    parser.add_argument("after", help="routed DEF after the change")
    parser.add_argument("--report", required=True, help="table of layers and nets to write")
    args = parser.parse_args()

    # Read both layouts' nets
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"mask nets: FAIL, {error}")
        return 2

    # Collect the nets that gain or lose a shape on each layer
    changed = {}
    for name in sorted(set(before) | set(after)):
        difference = before.get(name, set()) ^ after.get(name, set())
        for layer in {layer for layer, _ in difference}:
            changed.setdefault(layer, []).append(name)
    order = sorted(changed, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    with open(args.report, "w") as handle:
        handle.write("# written by scripts/mask_nets.py\nlayer\tnets\tnames\n")
        for layer in order:
            handle.write(f"{layer}\t{len(changed[layer])}\t{' '.join(changed[layer])}\n")
    for layer in order:
        print(f"mask nets: {layer}: {len(changed[layer])} nets, {' '.join(changed[layer][:6])}"
              f"{' ...' if len(changed[layer]) > 6 else ''}")
    print(f"mask nets: {len(order)} layers with changed wiring, written to {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
