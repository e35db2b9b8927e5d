#!/usr/bin/env python3
"""Spare cell check of a routed layout"""

import argparse
import os
import re
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                "MXR90": "FW"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SPARE = re.compile(r"spare_\d+_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_record(path):
    """Return the recorded spares: name -> (master, x, y, orientation, {pin: net})"""
    spares = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orientation, pins = line.rstrip("\n").split("\t")
            connections = dict(pin.split("=", 1) for pin in pins.split(",") if pin)
            spares[name] = (master, int(x), int(y), ORIENTATIONS[orientation], connections)
    return spares


def read_def(path, net_names):
    """Return the spare components, by their names, and the pins of the given nets and of every net that reaches one"""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue

            # Keep a net's statement only up to its first option, ahead of its wires
            if section == "COMPONENTS" or not statement or "+" not in "".join(statement):
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join("".join(statement).split())
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match and SPARE.match(name):
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                elif SPARE.match(name):
                    components[name] = ("unplaced", 0, 0, "")
            else:
                pins = CONNECTION.findall(text.split(" +")[0])
                if name in net_names or any(SPARE.match(instance) for instance, _ in pins):
                    nets[name] = pins
    return components, nets


def read_taken(path):
    """Return the spares that a metal-only ECO took over, from its mapping record"""
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        column = header.index("spare")
        return {line.rstrip("\n").split("\t")[column] for line in file if line.strip()}


def check(args):
    for path in (args.record, args.def_file):
        if not os.path.isfile(path):
            print(f"spares: FAIL, {path} is missing")
            return 2
    spares = read_record(args.record)
    if not spares:
        print(f"spares: FAIL, {args.record} records no spare")
        return 2
    names = set(spares)
    taken = read_taken(args.taken) if args.taken else set()
    if taken - names:
        print(f"spares: FAIL, {args.taken} takes {sorted(taken - names)[:3]}, which the record misses")
        return 2
    recorded_nets = {net for spare in spares.values() for net in spare[4].values()}
    components, nets = read_def(args.def_file, recorded_nets)
    faults = []

    # Find each spare at its master, place and orientation
    for name, (master, x, y, orientation, _) in sorted(spares.items()):
        if name not in components:
            faults.append(f"{name} is missing")
        elif components[name] != (master, x, y, orientation):
            faults.append(f"{name} is {' '.join(map(str, components[name]))}, recorded "
                          f"{master} {x} {y} {orientation}")

    # Find each spare's pins on their recorded nets and no others, and each tie net with no other pin
    found = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in names:
                found.setdefault(instance, {})[pin] = net
    for name, spare in sorted(spares.items()):
        if name in components and name not in taken and found.get(name, {}) != spare[4]:
            faults.append(f"{name} has pins {found.get(name, {})}, recorded {spare[4]}")
    for net in sorted(recorded_nets):
        strangers = [f"{instance}/{pin}" for instance, pin in nets.get(net, []) if instance not in names]
        if strangers:
            faults.append(f"tie net {net} also reaches {strangers[:3]}")

    # Find no spare that the record misses
    extra = [name for name in components if name not in names]
    faults += [f"{name} is not recorded" for name in extra]

    clusters = {name.split("_")[1] for name in spares}
    print(f"spares: {args.def_file}: {len(spares)} recorded spares in {len(clusters)} clusters, "
          f"{len(taken)} taken over by an ECO, {len(spares) - len(faults)} found as inserted")
    for fault in faults[:10]:
        print(f"spares:   {fault}")
    if faults:
        print(f"spares: FAIL, {len(faults)} faults")
        return 1
    print("spares: PASS")
    return 0


def fault(args):
    """Write a copy of a layout with one recorded spare moved by one site, or removed with its pins"""
    spares = read_record(args.record)
    name = args.name
    if name not in spares:
        print(f"spares: {name} is not in {args.record}")
        return 2
    moved = 0
    with open(args.def_file) as source, open(args.out, "w") as copy:
        for line in source:
            words = line.split()
            if words[:2] == ["-", name] and len(words) > 2:
                moved += 1
                if args.kind == "removed":
                    continue
                line = re.sub(r"\(\s*(-?\d+)", lambda match: f"( {int(match.group(1)) + args.step}", line, count=1)
            elif args.kind == "removed" and f"( {name} " in line:
                line = re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)\s*", "", line)
            copy.write(line)
    if not moved:
        print(f"spares: {name} not found in {args.def_file}")
        return 2
    print(f"spares: {args.out} has {name} {args.kind}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checked = commands.add_parser("check", help="compare a routed layout with the record of its spares")
    faulty = commands.add_parser("fault", help="write a layout with one spare moved or removed")
    for command in (checked, faulty):
        command.add_argument("--record", required=True, help="spares as placed, written by the place stage")
        command.add_argument("--def", dest="def_file", required=True, help="routed layout")
    checked.add_argument("--taken", help="mapping record of a metal-only ECO: its spares keep master and place only")
    faulty.add_argument("--out", required=True)
    faulty.add_argument("--kind", choices=("moved", "removed"), required=True)
    faulty.add_argument("--name", required=True, help="spare to move or remove")
    faulty.add_argument("--step", type=int, default=54, help="move in database units")
    args = parser.parse_args()
    return check(args) if args.command == "check" else fault(args)


if __name__ == "__main__":
    sys.exit(main())
