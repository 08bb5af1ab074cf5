# ==============================================================================
# ir_hotspots.py
# Worst static drop by group, before and after the IR stage
# ==============================================================================
# Usage: ir_hotspots.py VOLTS LIMIT_PCT BEFORE_DIR AFTER_DIR
# Each folder holds sign-off's VDD.voltage.csv and VSS.voltage.csv of one
# level. The groups are the core_clk buffers, the cells inside the lane's
# register area (where the level holds a lane) and the whole level.

import csv
import os
import re
import sys

CLOCK = re.compile(r"^(clkbuf_.*core_clk|u_slice[0-9]+_clock_delay.*)$")
LANE = re.compile(r"u_lane[0-9]")


def read(path, volts, power):
    if not os.path.exists(path):
        sys.exit(f"FAIL missing {path}")
    cells = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            voltage = float(row["Voltage"])
            drop = volts - voltage if power else voltage
            x, y = float(row["X location"]), float(row["Y location"])
            if name not in cells or drop > cells[name][0]:
                cells[name] = (drop, x, y)
    if not cells:
        sys.exit(f"FAIL no points in {path}")
    return cells


def lane_box(cells):
    points = sorted((x, y) for name, (_, x, y) in cells.items() if LANE.search(name))
    if len(points) < 100:
        return None
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low, high = len(xs) // 50, len(xs) - 1 - len(xs) // 50
    return xs[low], ys[low], xs[high], ys[high]


def worst(cells, test):
    drops = [(drop, name) for name, (drop, x, y) in cells.items() if test(name, x, y)]
    return max(drops) if drops else None


if len(sys.argv) != 5:
    sys.exit("usage: ir_hotspots.py VOLTS LIMIT_PCT BEFORE_DIR AFTER_DIR")
volts = float(sys.argv[1])
limit_mv = volts * float(sys.argv[2]) * 10.0
print(f"{'rail':<5} {'group':<18} {'before mV':>10} {'share':>7} {'after mV':>10} {'share':>7}  worst cell after")
for rail in ("VDD", "VSS"):
    maps = [read(os.path.join(folder, f"{rail}.voltage.csv"), volts, rail == "VDD") for folder in sys.argv[3:5]]
    box = lane_box(maps[0])
    groups = [("core_clk buffers", lambda name, x, y: bool(CLOCK.match(name)))]
    if box:
        groups.append(("lane register area", lambda name, x, y: box[0] <= x <= box[2] and box[1] <= y <= box[3]))
    groups.append(("whole level", lambda name, x, y: True))
    for label, test in groups:
        before, after = (worst(cells, test) for cells in maps)
        if before is None or after is None:
            sys.exit(f"FAIL no cells of {label} on {rail}")
        print(f"{rail:<5} {label:<18} {before[0] * 1000:>10.3f} {before[0] * 1000 / limit_mv:>7.1%} "
              f"{after[0] * 1000:>10.3f} {after[0] * 1000 / limit_mv:>7.1%}  {after[1]}")
