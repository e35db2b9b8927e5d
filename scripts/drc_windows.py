# DRC windows over an ECO's wiring
#
# Run as: klayout -zz -rd before=DEF -rd after=DEF -rd drc=FOLDER -rd report=FILE -r scripts/drc_windows.py
# FOLDER is the drc folder of a sign-off run of the after layout. The report judges nothing.

import glob
import json
import math
import os
import re
import sys

import pya

sys.path.insert(0, "scripts")
import mask_nets  # noqa: E402


def stop(message):
    print(f"drc windows: FAIL, {message}")
    sys.exit(1)


# Read the window count from the sign-off run's note
report_json = os.path.join(os.path.dirname(os.path.normpath(drc)), "report.json")
try:
    with open(report_json) as file:
        notes = json.load(file)["checks"]["drc"]["notes"]
except (OSError, KeyError, ValueError) as error:
    stop(f"no drc notes in {report_json} ({error})")
counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
counts = [match for match in counts if match]
if len(counts) != 1:
    stop(f"{report_json} gives no count of windows")
checked_count, total = (int(value) for value in counts[0].groups())

# Read the die and the wiring that differs between the layouts
with open(after) as file:
    head = file.read(20000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
try:
    old_nets = mask_nets.read_nets(before)
    new_nets = mask_nets.read_nets(after)
except (OSError, ValueError) as error:
    stop(str(error))

# Take the grid whose windows are nearest to square among those with the total count
width, height = die[2] - die[0], die[3] - die[1]
pairs = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
columns, rows = min(pairs, key=lambda pair: abs(math.log(width / pair[0] / (height / pair[1]))))
step_x, step_y = width / columns, height / rows
print(f"drc windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um, "
      f"the deck ran on {checked_count}")


def square(x, y):
    return (min(columns - 1, int((x - die[0]) / step_x)), min(rows - 1, int((y - die[1]) / step_y)))


# Place each checked window from its cut
# A cut holds every shape that touches the window and a small margin, whole, so the least right edge and the greatest
# left edge of its wires and vias lie inside the window or its margin. The nearest tap, which may lie outside, has no
# wire above M1. A cut that reaches more than a quarter of a window past the window of its centre is not on the grid.
metals = {(20, 0), (21, 0)} | {(layer, 0) for layer in range(25, 95, 5)}
cuts = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
if len(cuts) != checked_count:
    stop(f"{len(cuts)} window cuts in {drc}, against {checked_count} in the note")
checked = {}
beyond = 0.0
for path in cuts:
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    left, bottom, right, up = -math.inf, -math.inf, math.inf, math.inf
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in metals:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            left, bottom = max(left, box.left), max(bottom, box.bottom)
            right, up = min(right, box.right), min(up, box.top)
            shapes.next()
    if not all(map(math.isfinite, (left, bottom, right, up))):
        stop(f"{os.path.basename(path)} has no wire or via")
    column, row = square((left + right) / 2, (bottom + up) / 2)
    outside = max(die[0] + column * step_x - min(left, right), max(left, right) - die[0] - (column + 1) * step_x,
                  die[1] + row * step_y - min(bottom, up), max(bottom, up) - die[1] - (row + 1) * step_y)
    if outside > min(step_x, step_y) / 4:
        stop(f"{os.path.basename(path)} reaches {outside:.3f} um past window {column},{row}, so it is not on the grid")
    if (column, row) in checked:
        stop(f"{os.path.basename(path)} and {checked[column, row]} lie in the same window {column},{row}")
    checked[column, row] = os.path.basename(path)
    beyond = max(beyond, outside)
print(f"drc windows: {len(checked)} cuts placed, each within {beyond:.3f} um of its window")

# Hold the placed windows to the report's markers, each of which touches a checked window
markers, marked = 0, set()
with open(os.path.join(drc, "violations.txt")) as file:
    for line in file:
        x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
        low, high = square(x1 - 0.001, y1 - 0.001), square(x2 + 0.001, y2 + 0.001)
        near = {(column, row) for column in range(low[0], high[0] + 1) for row in range(low[1], high[1] + 1)}
        near &= set(checked)
        if not near:
            stop(f"the marker {line.strip()} lies in no placed window")
        markers += 1
        marked |= near
print(f"drc windows: the report's {markers} markers lie in {len(marked)} of the placed windows")

# Count the changed shapes in each window, each wire segment in every window that it crosses
changed = {}
for name in sorted(set(old_nets) | set(new_nets)):
    for layer, shape in old_nets.get(name, set()) ^ new_nets.get(name, set()):
        points = [(x / units, y / units) for x, y, _ in shape[-1]]
        segments = list(zip(points, points[1:])) or [(points[0], points[0])]
        for (x1, y1), (x2, y2) in segments:
            (column_low, row_low), (column_high, row_high) = square(min(x1, x2), min(y1, y2)), square(max(x1, x2), max(y1, y2))
            for column in range(column_low, column_high + 1):
                for row in range(row_low, row_high + 1):
                    entry = changed.setdefault((column, row), [0, set()])
                    entry[0] += 1
                    entry[1].add(name)

# Report the windows
lines = ["# written by scripts/drc_windows.py", "column\trow\tx um\ty um\tchanged shapes\tnets\tchecked as"]
for column, row in sorted(changed):
    shapes, names = changed[(column, row)]
    where = checked.get((column, row), "not checked")
    lines.append(f"{column}\t{row}\t{die[0] + column * step_x:.3f} to {die[0] + (column + 1) * step_x:.3f}\t"
                 f"{die[1] + row * step_y:.3f} to {die[1] + (row + 1) * step_y:.3f}\t{shapes}\t{len(names)}\t{where}")
    print(f"drc windows: window {column},{row} with {shapes} changed shapes of {len(names)} nets: {where}")
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
covered = [key for key in changed if key in checked]
print(f"drc windows: {len(covered)} of the {len(changed)} windows that the changed wiring touches were checked, with "
      f"{sum(changed[key][0] for key in covered)} of {sum(entry[0] for entry in changed.values())} changed shapes; "
      f"written to {report}")
