# ==============================================================================
# unit_cells_table.py
# Prints a table of cells by unit and checks its total
# ==============================================================================
# Usage: unit_cells_table.py FIGURES.json TABLE.csv [LANES.csv]
# FIGURES.json is the stage's cells.json from the flow. The total row must
# equal its cells and cell area, and the counted rows must add up to the total.
# The lanes' table, if given, must add up to the lane rows of the main table.

import csv
import json
import sys

COUNTED = ("rtl", "flow")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: unparsed row {row}")


if len(sys.argv) not in (3, 4):
    sys.exit("usage: unit_cells_table.py FIGURES.json TABLE.csv [LANES.csv]")
figures_path, table_path = sys.argv[1:3]
try:
    with open(figures_path) as handle:
        figures = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {figures_path}: {error}")
if "cells" not in figures or "cell_area_um2" not in figures:
    fail(f"no cells or cell_area_um2 in {figures_path}")

rows = read_rows(table_path)
totals = [row for row in rows if row.get("group") == "total"]
if len(totals) != 1:
    fail(f"{table_path}: {len(totals)} total rows")
total = totals[0]

# ------------------------------------------------------------------------------
# Print
# ------------------------------------------------------------------------------
print(f"{table_path} ({figures.get('stage', '?')})")
print(f"  {'group':<6} {'unit':<64} {'cells':>8} {'area um2':>10} {'cells %':>8}")
total_cells = number(total, "cells", table_path)
for row in rows:
    cells = number(row, "cells", table_path)
    area = number(row, "area_um2", table_path)
    share = f"{100.0 * cells / total_cells:8.1f}" if row["group"] in COUNTED + ("total",) and total_cells else " " * 8
    print(f"  {row['group']:<6} {row['unit']:<64} {cells:8.0f} {area:10.2f} {share}")

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
failures = []
counted_cells = sum(number(row, "cells", table_path) for row in rows if row["group"] in COUNTED)
counted_area = sum(number(row, "area_um2", table_path) for row in rows if row["group"] in COUNTED)
if counted_cells != total_cells:
    failures.append(f"{table_path}: the units add up to {counted_cells:.0f} cells, the total row gives {total_cells:.0f}")
if abs(counted_area - number(total, "area_um2", table_path)) > 0.01 * len(rows):
    failures.append(f"{table_path}: the units add up to {counted_area:.2f} um2, the total row gives {total['area_um2']}")
if total_cells != figures["cells"]:
    failures.append(f"{table_path}: total {total_cells:.0f} cells, {figures_path} gives {figures['cells']}")
if abs(number(total, "area_um2", table_path) - figures["cell_area_um2"]) > 0.005:
    failures.append(f"{table_path}: total {total['area_um2']} um2, {figures_path} gives {figures['cell_area_um2']}")

if len(sys.argv) == 4:
    lanes_path = sys.argv[3]
    lane_rows = read_rows(lanes_path)
    print(f"{lanes_path}")
    print(f"  {'lane':<7} {'stage':>5} {'registers':>9} {'gates':>6} {'logic':>7} {'cells':>7} {'area um2':>9}  contents")
    by_lane = {}
    for row in lane_rows:
        cells = number(row, "cells", lanes_path)
        parts = sum(number(row, key, lanes_path) for key in ("registers", "clock_gates", "logic"))
        if parts != cells:
            failures.append(f"{lanes_path}: {row['lane']} stage {row['stage']} parts add up to {parts:.0f}, not {cells:.0f}")
        by_lane[row["lane"]] = by_lane.get(row["lane"], 0) + cells
        print(f"  {row['lane']:<7} {row['stage']:>5} {row['registers']:>9} {row['clock_gates']:>6} {row['logic']:>7} "
              f"{cells:7.0f} {number(row, 'area_um2', lanes_path):9.2f}  {row['contents']}")
    units = {row["unit"]: number(row, "cells", table_path) for row in rows if row["group"] == "rtl"}
    if not by_lane:
        failures.append(f"{lanes_path}: no lanes")
    for lane, cells in sorted(by_lane.items()):
        if units.get(lane) != cells:
            failures.append(f"{lanes_path}: {lane} has {cells:.0f} cells by stage, {units.get(lane)} in {table_path}")

for text in failures:
    print(f"FAIL {text}")
if failures:
    sys.exit(1)
print(f"PASS {table_path}: {total_cells:.0f} cells, as in {figures_path}")
