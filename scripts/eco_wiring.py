#!/usr/bin/env python3
# Wiring of a metal-only ECO in DEF
"""Trim and splice the routed wiring of the nets that a metal-only ECO changed.

trim:   takes out of each changed net the wire branches that only reached the pins it lost, or all of its wires
        where they pass through a lost pin, so that the net is routed again whole
splice: adds the wiring of the nets routed in the scratch session to the trimmed layout
"""

import argparse
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HALF_WIDTHS = {}
VIAS = {}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_technology(path):
    """Read each routing layer's half width and each via's metal shapes, in database units, from the technology LEF."""
    layer = None
    via = None
    via_layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer in LAYERS and layer not in HALF_WIDTHS:
                HALF_WIDTHS[layer] = round(float(words[1]) * 1000) // 2
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                VIAS[via] = {}
            elif words[0] == "LAYER" and via is not None:
                via_layer = words[1]
            elif words[0] == "RECT" and via is not None and via_layer in LAYERS:
                VIAS[via][via_layer] = tuple(round(float(value) * 1000) for value in words[1:5])
            elif words[0] == "END" and via is not None and words[1:2] == [via]:
                via = None
    missing = [layer for layer in LAYERS if layer not in HALF_WIDTHS]
    if missing:
        raise SystemExit(f"eco wiring: no width for {' '.join(missing)} in {path}")


def read_changes(path):
    """Return {net: {"kind": kind, "pins": [(inst, pin, state, [(layer, rect)])]}} from eco_nets.txt."""
    nets = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                current = nets.setdefault(words[1], {"kind": words[2], "pins": []})
            elif words[0] == "pin":
                shapes = []
                for part in " ".join(words[4:]).split(";"):
                    fields = part.split()
                    if len(fields) == 5:
                        shapes.append((fields[0], tuple(int(value) for value in fields[1:])))
                current["pins"].append((words[1], words[2], words[3], shapes))
    return nets


def split_nets(lines):
    """Return the line ranges of the NETS section's entries as {name: (first, last)} and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[name] = (first, index)
        index += 1
    return entries, start, end


def parse_entry(lines):
    """Split a net entry into its header text and its wire elements, each (text, layer, kind, geometry)."""
    text = " ".join(line.strip() for line in lines).rstrip(";").strip()
    parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", text)
    header = parts[0].strip()
    routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", text)
    status = routed.group(1) if routed else "ROUTED"
    if "+ SHIELD" in header or "+ SUBNET" in header:
        raise ValueError(f"unsupported net entry: {header[:80]}")
    elements = []
    for part in parts[1:]:
        part = part.strip()
        if not part:
            continue
        layer = part.split()[0]
        points = []
        extensions = []
        previous = None
        for x_text, y_text, extension in POINT.findall(part.split("RECT")[0]):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            previous = (x, y)
            points.append(previous)
            extensions.append(int(extension) if extension else None)
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if rect:
            x, y = points[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            elements.append((part, layer, "rect", {layer: (x + dx1, y + dy1, x + dx2, y + dy2)}))
        elif len(points) >= 2:
            # Segments reach half their width past their ends, as the layer's default extension.
            # A point's own extension, where the router gives one, takes the place of the default.
            half = HALF_WIDTHS[layer]
            for index, ((x1, y1), (x2, y2)) in enumerate(zip(points, points[1:])):
                first = half if extensions[index] is None else extensions[index]
                second = half if extensions[index + 1] is None else extensions[index + 1]
                low, high = ((first, second) if (x1, y1) <= (x2, y2) else (second, first))
                if x1 == x2:
                    box = (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
                else:
                    box = (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
                elements.append((part, layer, "segment", {layer: box}))
            if words[-1] != ")":
                raise ValueError(f"unsupported wire element: {part}")
        elif words[-1] != ")" and len(points) == 1:
            x, y = points[0]
            if words[-1] not in VIAS:
                raise ValueError(f"unknown via: {part}")
            shapes = {via_layer: (x + x1, y + y1, x + x2, y + y2)
                      for via_layer, (x1, y1, x2, y2) in VIAS[words[-1]].items()}
            elements.append((part, layer, "via", shapes))
        else:
            raise ValueError(f"unsupported wire element: {part}")
    return header, status, elements


def element_layers(element):
    """Return the metal layers that an element touches."""
    return list(element[3])


def element_masks(element):
    """Return the masks that an element draws on: its metals, and a via's cut layer."""
    masks = set(element[3])
    if element[2] == "via":
        masks.add(f"V{LAYERS.index(element[1]) + 1}")
    return masks


def mask_list(elements):
    masks = set().union(*[element_masks(element) for element in elements]) if elements else set()
    return " ".join(sorted(masks, key=lambda mask: (int(mask[1:]), mask[0]))) or "no layer"


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def touches(first, second):
    return any(layer in second[3] and overlap(rect, second[3][layer]) for layer, rect in first[3].items())


def touches_pin(element, shapes):
    return any(layer in element[3] and overlap(element[3][layer], rect) for layer, rect in shapes)


def neighbours(elements):
    """Return each element's touching elements, by index."""
    by_layer = {}
    for index, element in enumerate(elements):
        for layer in element_layers(element):
            by_layer.setdefault(layer, []).append(index)
    result = [set() for _ in elements]
    for layer, members in by_layer.items():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if overlap(elements[first][3][layer], elements[second][3][layer]):
                    result[first].add(second)
                    result[second].add(first)
    return result


def pieces(elements, links, keep, pins):
    """Return how many connected pieces the kept elements and the pins form, joined through the pins' shapes too."""
    return len(groups(elements, links, keep, pins))


def groups(elements, links, keep, pins):
    """Return the connected pieces of the kept elements and the pins, each with its elements and pins."""
    count = len(elements)
    graph = {index: {other for other in links[index] if other in keep} for index in keep}
    for number, shapes in enumerate(pins):
        node = count + number
        graph[node] = {index for index in keep if touches_pin(elements[index], shapes)}
        for index in graph[node]:
            graph[index].add(node)
    seen = set()
    result = []
    for start in graph:
        if start in seen:
            continue
        members = {start}
        stack = [start]
        seen.add(start)
        while stack:
            for other in graph[stack.pop()]:
                if other not in seen:
                    seen.add(other)
                    members.add(other)
                    stack.append(other)
        result.append({"elements": {node for node in members if node < count},
                       "pins": {node for node in members if node >= count}})
    return result


class RouteWhole(Exception):
    """The net's lost pins cannot be cut off without parting its other pins."""


def trim_net(name, elements, pins, top_layer):
    """Return the indices of the elements to keep once the net's lost pins are cut off.

    The branch to each lost pin is taken back element by element from the pin, as long as taking an element out
    leaves the kept pins and the rest of the wiring in no more pieces than before. It stops at the element where the
    branch joins the net's other wires, at any element on a kept pin, and at any element that reaches above the top
    layer, whose mask must not change. The part of the branch above that layer then stays on the net as a stub.
    """
    kept_pins = [shapes for _, _, state, shapes in pins if state == "kept" and shapes]
    lost_pins = [shapes for _, _, state, shapes in pins if state == "left"]
    kept_names = {(instance, pin) for instance, pin, state, _ in pins if state == "kept"}
    for instance, pin, state, _ in pins:
        if state == "left" and (instance, pin) in kept_names:
            raise SystemExit(f"eco wiring: {name}: pin {instance} {pin} is recorded as kept and as lost")
    links = neighbours(elements)
    top = LAYERS.index(top_layer)
    high = {index for index, element in enumerate(elements) if any(LAYERS.index(layer) > top for layer in element[3])}
    anchored = high | {index for index, element in enumerate(elements)
                       if any(touches_pin(element, shapes) for shapes in kept_pins)}

    # Keep the wires on the top layer under a stub too, since a via's pad alone there is under the minimum area
    anchored |= {index for index, element in enumerate(elements)
                 if top_layer in element[3] and element[2] != "via" and links[index] & high}

    # A net left with one pin and no new one needs no wires on the layers that may change
    if len(kept_pins) <= 1 and not any(state == "joined" for _, _, state, _ in pins):
        anchored = high
    keep = set(range(len(elements)))
    before = pieces(elements, links, keep, kept_pins)
    count = before
    queue = collections.deque(index for index, element in enumerate(elements)
                              if any(touches_pin(element, shapes) for shapes in lost_pins))
    while queue:
        index = queue.popleft()
        if index not in keep or index in anchored:
            continue
        trial = keep - {index}
        trial_count = pieces(elements, links, trial, kept_pins)
        if trial_count > count:
            continue
        keep = trial
        count = trial_count
        queue.extend(other for other in links[index] if other in keep)

    # Take out what is left of the branches without a kept pin, such as a patch that held two cut vias together
    removed = set(range(len(elements))) - keep
    for group in groups(elements, links, keep, kept_pins):
        if not group["pins"] and any(links[index] & removed for index in group["elements"]):
            keep -= group["elements"] - anchored
    count = pieces(elements, links, keep, kept_pins)

    # Check the cut: no kept element reaches a lost pin, and the kept wiring is in no more pieces than before
    # Where the wires pass through a lost pin to reach kept pins, the net is routed again whole, which only a net
    # with no wire above the top layer allows. The message names the wire on the lost pin, or the joint.
    for index in keep:
        for shapes in lost_pins:
            if touches_pin(elements[index], shapes):
                if high:
                    raise SystemExit(f"eco wiring: {name}: a kept wire still reaches a lost pin, and the net has"
                                     f" wires above {top_layer}: {elements[index][0]}")
                raise RouteWhole(elements[index][0])
    # A lost pin that joined two parts of the net's wires in the start counts as a joint there
    whole = pieces(elements, links, set(range(len(elements))), kept_pins + lost_pins)
    if count > whole:
        if high:
            raise SystemExit(f"eco wiring: {name}: the kept wiring and pins fall into {count} pieces, against {whole},"
                             f" and the net has wires above {top_layer}")
        raise RouteWhole(f"a joint of {count} pieces")
    return keep


def ascending(part):
    """Write a wire segment from its lower point to its higher one, as the router writes its own nets.

    The scratch router draws some segments of a branch backwards, and the extraction of the sign-off command leaves
    the nets with such segments unconnected.
    """
    element = path_element(part)
    if element["kind"] != "segment":
        return part
    ends = sorted(zip(element["points"], element["extensions"]))
    return segment_text(element["layer"], element["taper"], *[point for point, _ in ends],
                        [extension for _, extension in ends])


SEGMENT = re.compile(r"^(\S+)((?: TAPER)?) \( (-?\d+) (-?\d+)((?: -?\d+)?) \) \( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)$")
VIA = re.compile(r"^(\S+)((?: TAPER)?) \( (-?\d+) (-?\d+) \) (\w+)$")
RECT = re.compile(r"^(\S+)((?: TAPER)?) \( (-?\d+) (-?\d+) \) RECT ")


def path_element(part):
    """Return a wire element as {kind, layer, taper, points, via, text}, its points as (x, y, layer)."""
    match = SEGMENT.match(part)
    if match:
        layer, taper, x1, y1, extension1, x2, y2, extension2 = match.groups()
        first = (int(x1), int(y1))
        second = (first[0] if x2 == "*" else int(x2), first[1] if y2 == "*" else int(y2))
        return {"kind": "segment", "layer": layer, "taper": taper, "points": [first, second], "text": part,
                "extensions": [extension1.strip() or None, extension2.strip() or None]}
    match = VIA.match(part)
    if match:
        layer, taper, x, y, via = match.groups()
        index = LAYERS.index(layer)
        return {"kind": "via", "layer": layer, "taper": taper, "points": [(int(x), int(y))], "via": via,
                "layers": LAYERS[index:index + 2] if via.startswith(f"VIA{index + 1}") else LAYERS[index - 1:index + 1],
                "text": part}
    match = RECT.match(part)
    if match:
        layer, taper, x, y = match.groups()
        return {"kind": "rect", "layer": layer, "taper": taper, "points": [(int(x), int(y))], "text": part}
    raise SystemExit(f"eco wiring: unsupported wire element: {part}")


def segment_text(layer, taper, first, second, extensions=(None, None)):
    x_text = "*" if second[0] == first[0] else str(second[0])
    y_text = "*" if second[1] == first[1] else str(second[1])
    first_extension, second_extension = (f" {value}" if value is not None else "" for value in extensions)
    return f"{layer}{taper} ( {first[0]} {first[1]}{first_extension} ) ( {x_text} {y_text}{second_extension} )"


def split_where_joined(old_parts, added_parts):
    """Split each old segment at the points inside it where a branch's element starts, ends or lands.

    The extraction joins wires at shared points only, and a branch that meets an old wire inside one of its segments
    was left unconnected there.
    """
    old = [path_element(part) for part in old_parts]
    points = set()
    for element in (path_element(part) for part in added_parts):
        layers = element.get("layers", [element["layer"]])
        points.update((x, y, layer) for x, y in element["points"] for layer in layers)
    result = []
    for element in old:
        pieces = [element]
        if element["kind"] == "segment":
            (x1, y1), (x2, y2) = element["points"]
            inside = sorted((x, y) for x, y, layer in points if layer == element["layer"]
                            and (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)
                                 or y1 == y2 == y and min(x1, x2) < x < max(x1, x2)))
            if inside:
                ends = sorted(zip(element["points"], element["extensions"]))
                stops = [ends[0][0]] + inside + [ends[1][0]]
                pieces = []
                for number, (first, second) in enumerate(zip(stops, stops[1:])):
                    extensions = (ends[0][1] if number == 0 else None,
                                  ends[1][1] if number == len(stops) - 2 else None)
                    pieces.append({"text": segment_text(element["layer"], element["taper"], first, second,
                                                        extensions)})
        result.extend(piece["text"] for piece in pieces)
    return result


def entry_lines(header, status, parts):
    """Write a net entry with one wire element a line, as the layout tool does."""
    if not parts:
        return [f"    {header} ;\n"]
    lines = [f"    {header}\n", f"      + {status} {parts[0]}\n"]
    lines += [f"      NEW {part}\n" for part in parts[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def unique_parts(elements, keep=None):
    parts = []
    for index, element in enumerate(elements):
        if (keep is None or index in keep) and element[0] not in parts:
            parts.append(element[0])
    return parts


def trim(args):
    read_technology(args.lef)
    changes = read_changes(args.nets)
    with open(args.def_file) as file:
        lines = file.readlines()
    entries, _, _ = split_nets(lines)
    replaced = {}
    whole = []
    for name, change in sorted(changes.items()):
        if name not in entries or not any(state == "left" for _, _, state, _ in change["pins"]):
            continue
        first, last = entries[name]
        header, status, elements = parse_entry(lines[first:last + 1])
        if not elements:
            continue
        all_parts = unique_parts(elements)
        try:
            keep = trim_net(name, elements, change["pins"], args.top_layer)
        except RouteWhole as crossing:
            replaced[first] = (last, entry_lines(header, status, []))
            whole.append(name)
            print(f"eco wiring: {name}: its wires pass through a lost pin at {crossing}, so all {len(all_parts)}"
                  f" wire elements are taken out, on {mask_list(elements)}, and it is routed again whole")
            continue
        kept_parts = unique_parts(elements, keep)
        replaced[first] = (last, entry_lines(header, status, kept_parts))
        cut = [element for index, element in enumerate(elements) if index not in keep]
        print(f"eco wiring: {name}: {len(all_parts) - len(kept_parts)} of {len(all_parts)} wire elements cut off"
              f" with its lost pins, on {mask_list(cut)}")
    write_with(lines, replaced, args.out)
    with open(args.whole, "w") as file:
        file.write("# Nets that the trim took all wires off, to be routed again whole\n")
        file.writelines(f"{name}\n" for name in whole)


def write_with(lines, replaced, path):
    with open(path, "w") as file:
        index = 0
        while index < len(lines):
            if index in replaced:
                last, new_lines = replaced[index]
                file.writelines(new_lines)
                index = last + 1
            else:
                file.write(lines[index])
                index += 1


def read_whole(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip() and not line.startswith("#")}


def splice(args):
    read_technology(args.lef)
    changes = read_changes(args.nets)
    whole = read_whole(args.whole)
    with open(args.routed) as file:
        routed_lines = file.readlines()
    routed_entries, _, _ = split_nets(routed_lines)
    with open(args.def_file) as file:
        lines = file.readlines()
    entries, _, _ = split_nets(lines)
    replaced = {}
    for name in sorted(changes):
        if not any(state == "joined" for _, _, state, _ in changes[name]["pins"]) and name not in whole:
            continue

        # A net that kept its wires was routed as a branch of its own name
        routed_name = name + "__branch" if name + "__branch" in routed_entries else name
        if routed_name not in routed_entries:
            if name in whole:
                raise SystemExit(f"eco wiring: {name} was to be routed again whole and is not in the routed layout")
            continue
        first, last = routed_entries[routed_name]
        _, _, new_elements = parse_entry(routed_lines[first:last + 1])
        new_elements = [(ascending(part), *rest) for part, *rest in new_elements]
        if name not in entries:
            raise SystemExit(f"eco wiring: {name} is not in the patched layout")
        first, last = entries[name]
        header, status, old_elements = parse_entry(lines[first:last + 1])
        old_parts = unique_parts(old_elements)
        if routed_name == name:
            # A net routed under its own name was routed whole, and its new wires take the place of the old
            parts = unique_parts(new_elements)
            replaced[first] = (last, entry_lines(header, status, parts))
            gone = [element for element in old_elements if element[0] not in parts]
            new = [element for element in new_elements if element[0] not in old_parts]
            print(f"eco wiring: {name}: routed whole, {len(parts)} wire elements in the place of {len(old_parts)},"
                  f" on {mask_list(new + gone)}")
            continue
        added = [part for part in unique_parts(new_elements) if part not in old_parts]
        old_split = split_where_joined(old_parts, added)
        added = [part for part in added if part not in old_split]
        replaced[first] = (last, entry_lines(header, status, old_split + added))
        new = [element for element in new_elements if element[0] in added]
        split = len(old_split) - len(old_parts)
        print(f"eco wiring: {name}: {len(added)} wire elements added to {len(old_parts)}, on {mask_list(new)}"
              + (f", old segments split at {split} points where the branch joins" if split else ""))
    write_with(lines, replaced, args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trim")
    command.add_argument("--nets", required=True, help="changed nets, from the patch step")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--def", dest="def_file", required=True, help="patched layout")
    command.add_argument("--out", required=True)
    command.add_argument("--top-layer", default=LAYERS[-1], help="highest layer whose wires may be cut off")
    command.add_argument("--whole", required=True, help="list of the nets to route again whole, written")
    command.set_defaults(run=trim)
    command = commands.add_parser("splice")
    command.add_argument("--nets", required=True, help="changed nets, from the patch step")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--def", dest="def_file", required=True, help="trimmed layout")
    command.add_argument("--routed", required=True, help="layout of the scratch session")
    command.add_argument("--whole", required=True, help="nets to route again whole, from the trim")
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    sys.exit(main())
