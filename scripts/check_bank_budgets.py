#!/usr/bin/env python3
"""Bank input arrivals in a routed top against the bank's minimum input delays"""

import argparse
import fnmatch
import math
import re
import sys

DELAY = re.compile(r"^\s*set_input_delay\s.*?-min\s+([0-9.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]\s*$")


def read_minimums(path):
    """Minimum delays as (value, patterns) in the file's order"""
    minimums = []
    for number, line in enumerate(open(path), 1):
        if not re.match(r"^\s*set_input_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: a minimum delay that the check cannot read: {line.strip()}")
        minimums.append((float(match.group(1)), (match.group(2) or match.group(3)).split()))
    if not minimums:
        raise ValueError(f"{path}: no minimum input delay")
    return minimums


def read_arrivals(path):
    """Earliest arrivals as {(mode, group): (ps, pin)} from the report of scripts/bank_input_budgets.tcl"""
    arrivals = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("mode"):
        raise ValueError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: a line that the check cannot read: {line}")
        mode, group, arrival, _, pin = fields
        arrivals[(mode, group)] = (float(arrival), pin)
    if not arrivals:
        raise ValueError(f"{path}: no arrival")
    return arrivals


def minimum_of(group, minimums):
    """The minimum delay of a group: the last line that names it, as in SDC, or 0 ps"""
    value = 0.0
    for delay, patterns in minimums:
        if any(fnmatch.fnmatchcase(group, pattern) for pattern in patterns):
            value = delay
    return value


def check(args):
    try:
        arrivals = read_arrivals(args.report)
        minimums = read_minimums(args.minimums)
    except (OSError, ValueError) as error:
        print(f"budgets: FAIL, {error}")
        return 2
    modes = sorted({mode for mode, _ in arrivals})

    # Stop on a minimum that names no group the top times
    unseen = [f"{mode} {pattern}" for mode in modes for _, patterns in minimums for pattern in patterns
              if not any(fnmatch.fnmatchcase(group, pattern) for arrival_mode, group in arrivals
                         if arrival_mode == mode)]
    if unseen:
        print(f"budgets: FAIL, no arrival at the top for {len(unseen)} minimums: {', '.join(unseen[:4])}")
        return 2

    # Compare each group's earliest arrival with its minimum
    below = []
    print(f"budgets: {'mode':6s} {'group':12s} {'arrival':>8s} {'minimum':>8s} {'margin':>8s}  earliest pin")
    for (mode, group), (arrival, pin) in sorted(arrivals.items()):
        minimum = minimum_of(group, minimums)
        margin = arrival - minimum
        print(f"budgets: {mode:6s} {group:12s} {arrival:8.1f} {minimum:8.1f} {margin:+8.1f}  {pin}")
        if margin < 0:
            below.append((margin, mode, group, arrival, minimum))
    if below:
        for margin, mode, group, arrival, minimum in sorted(below):
            print(f"budgets: FAIL, {mode} {group} arrives at {arrival:.1f} ps, {-margin:.1f} ps below its minimum "
                  f"of {minimum:g} ps")
        return 1
    least = min((arrival - minimum_of(group, minimums), mode, group)
                for (mode, group), (arrival, _) in arrivals.items())
    print(f"budgets: PASS, {len(arrivals)} groups at or above their minimums in {args.report}, the least by "
          f"{least[0]:.1f} ps ({least[1]} {least[2]})")
    return 0


def fault(args):
    """Copy the minimums with one group's minimum raised to the next 5 ps above its earliest arrival"""
    arrivals = read_arrivals(args.report)
    earliest = min((arrival for (_, group), (arrival, _) in arrivals.items() if group == args.group), default=None)
    if earliest is None:
        print(f"budgets: no arrival of {args.group} in {args.report}")
        return 2
    raised = 5 * (math.floor(earliest / 5) + 1)
    text = open(args.minimums).read()
    text += ("\n# Fault: a minimum above the earliest arrival\n"
             f"set_input_delay {{*}}$clk_reference -min {raised} [get_ports {args.group}]\n")
    open(args.output, "w").write(text)
    print(f"budgets: {args.output} raises the minimum of {args.group} to {raised} ps, above its earliest arrival of "
          f"{earliest:.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="arrivals of a routed top against the minimums")
    command.add_argument("report", help="report of scripts/bank_input_budgets.tcl")
    command.add_argument("minimums", help="the bank's minimum input delays")
    command.set_defaults(run=check)
    command = commands.add_parser("fault", help="minimums with one group's raised above its arrival")
    command.add_argument("report")
    command.add_argument("minimums")
    command.add_argument("output")
    command.add_argument("--group", required=True)
    command.set_defaults(run=fault)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
