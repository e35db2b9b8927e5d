#!/usr/bin/env python3
# Power split of a signed-off level
import argparse
import csv
import hashlib
import json
import os
import re
import sys

PARTS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
SIZES = ["placed_cells", "logic_cells", "cell_area_um2", "clock_arrival_clk_func_SS_ns", "clock_arrival_clk_func_FF_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Clock tree cells by the names the flow and the tree builder give them; clock gates by their cell
CLOCK_KINDS = [
    ("trunk buffers", lambda name, cell: name.startswith("clktrunk_")),
    ("delay buffers", lambda name, cell: name.startswith("clkdelay_")),
    ("tree buffers", lambda name, cell: name.startswith("clkbuf_")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
]


class Missing(Exception):
    pass


def figures_of(path, level):
    if not os.path.exists(path):
        raise Missing(f"no sign-off report {path}")
    report = json.load(open(path))
    if report.get("top") != level:
        raise Missing(f"{path} is the report of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    absent = [name for name in PARTS + SIZES if name not in figures]
    if absent:
        raise Missing(f"{path} has no {', '.join(absent)}")
    total = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")
    corner = re.search(r"mode (\S+), corner (\S+)", total)
    if not corner:
        raise Missing(f"{path} names no mode and corner of its power")
    return report, figures, corner.groups()


def instances_of(path):
    if not os.path.exists(path):
        raise Missing(f"no power table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise Missing(f"{path} has no rows with the columns {', '.join(COLUMNS)}")
    try:
        return {row["instance"]: (row["cell"], *(float(row[column]) * 1e3 for column in COLUMNS[2:])) for row in rows}
    except ValueError as error:
        raise Missing(f"{path} has a row that does not parse ({error})")


def holds_of(path):
    if not os.path.exists(path):
        raise Missing(f"no list of hold cells {path}; run make bank-holds and top-holds first")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"{path} lists no hold cell")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["fde_bank", "fde"])
    parser.add_argument("--signoff", help="sign-off folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--layout", help="layout folder of the level (build/flow/LEVEL)")
    parser.add_argument("--report", help="report to write (LAYOUT/reports/power_split.rpt)")
    args = parser.parse_args()
    signoff = args.signoff or f"build/signoff/{args.level}"
    layout = args.layout or f"build/flow/{args.level}"
    report_path = args.report or os.path.join(layout, "reports", "power_split.rpt")
    lines = []

    def say(text=""):
        lines.append(text)
        print(f"power split: {text}" if text else "", flush=True)

    try:
        report, figures, (mode, corner) = figures_of(os.path.join(signoff, "report.json"), args.level)
        instances = instances_of(os.path.join(signoff, "power", "instances.tsv"))
        holds = holds_of(os.path.join(layout, "reports", "hold_cells.tsv"))
        design = os.path.join(layout, "final.def")
        if not os.path.exists(design):
            raise Missing(f"no layout {design}")
        digest = hashlib.sha256(open(design, "rb").read()).hexdigest()
    except (Missing, OSError, json.JSONDecodeError) as error:
        print(f"power split: FAIL, {error}")
        return 1

    # Hold the report to the layout and its table, since their figures are put side by side
    signed = {path: value for path, value in report.get("inputs", {}).items() if path.endswith("final.def")}
    if not signed:
        print(f"power split: FAIL, {signoff}/report.json names no final.def among its inputs")
        return 1
    if digest not in signed.values():
        print(f"power split: FAIL, sign-off judged {', '.join(signed)} with another content than {design}")
        return 1
    sums = [sum(values[index] for values in instances.values()) for index in (1, 2, 3)]
    for part, value in zip(("internal", "switching", "leakage"), sums):
        if abs(value - figures[f"{part}_power_mw"]) > 1e-6 * max(1.0, value):
            print(f"power split: FAIL, the table's {part} power {value:.6f} mW is not the report's "
                  f"{figures[f'{part}_power_mw']:.6f} mW")
            return 1
    lost = [row["cell"] for row in holds if row["cell"] not in instances]
    if lost:
        print(f"power split: FAIL, {len(lost)} hold cells are not in the power table, such as {', '.join(lost[:3])}")
        return 1

    # Sign-off's split
    total = figures["power_mw"]
    cells = total - figures["macro_power_mw"]
    say(f"{args.level}, sign-off {report.get('verdict')} of {signoff}, workload power in mode {mode} at {corner}")
    for name in PARTS:
        say(f"{name:30s} {figures[name]:10.4f}")
    say(f"{'placed_cells':30s} {figures['placed_cells']:10d}")
    say(f"{'logic_cells':30s} {figures['logic_cells']:10d}")
    say(f"{'cell_area_um2':30s} {figures['cell_area_um2']:10.2f}")
    for name in SIZES[3:]:
        say(f"{name:30s} {figures[name] * 1e3:10.1f} ps")
    table = sum(values[4] for values in instances.values())
    say(f"instances in the table     {len(instances)}, {table:.4f} mW; the rest of the total is the memories' and "
        f"blocks' own figures that sign-off adds ({total - table:.4f} mW)")
    say(f"cells' power (total less macros) {cells:.4f} mW")
    say()

    # Shares of the hold cells and the clock tree
    def share(label, names):
        power = sum(instances[name][4] for name in names)
        say(f"{label:54s} {len(names):6d} cells {power:10.5f} mW {100 * power / total:7.3f}% of the total "
            f"{100 * power / cells:7.3f}% of the cells' power")
        return power

    hold_names = [row["cell"] for row in holds]
    share("hold cells", hold_names)
    area = sum(float(row["area_um2"]) for row in holds)
    say(f"{'hold cells area':54s} {area:10.2f} um2, {100 * area / figures['cell_area_um2']:.1f}% of cell_area_um2")
    groups = {}
    for row in holds:
        groups.setdefault((row["endpoint"], row["startpoint"]), []).append(row["cell"])
    for (endpoint, startpoint), names in sorted(groups.items(), key=lambda item: -len(item[1])):
        share(f"  {endpoint} from {startpoint}", names)
    clock_total = 0.0
    for kind, test in CLOCK_KINDS:
        names = [name for name, values in instances.items() if test(name, values[0])]
        if not names:
            say(f"{kind:54s} absent")
            continue
        clock_total += share(kind, names)
    say(f"{'clock tree cells':54s} {clock_total:10.5f} mW {100 * clock_total / total:7.3f}% of the total, "
        f"against sign-off's clock group of {figures['clock_power_mw']:.4f} mW")

    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power split: report {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
