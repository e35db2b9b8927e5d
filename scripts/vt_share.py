#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist."""

import argparse
import os
import re
import sys
from collections import Counter

# ASAP7 cell names end in the threshold flavour
CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    flavours = Counter()
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists in Verilog")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"vt_share: FAIL {path} is missing")
            failed = True
            continue
        print(f"vt_share: reading {path}")
        flavours = count(path)
        total = sum(flavours.values())
        if total == 0:
            print(f"vt_share: FAIL {path}: no ASAP7 standard cells found")
            failed = True
            continue
        for name in ("LVT", "RVT", "SLVT", "SRAM"):
            print(f"  {name:5s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f}%")
        share = 100.0 * flavours["SLVT"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"vt_share: {verdict} {path}: SLVT {share:.2f}% of {total} cells, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
