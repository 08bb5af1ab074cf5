# ==============================================================================
# ir_hotspots.py
# Static drop and hot-spot excess by group, before and after
# ==============================================================================
# Usage: ir_hotspots.py VOLTS LIMIT_PCT BEFORE_IR BEFORE_DEF AFTER_IR AFTER_DEF [TABLE.csv]
# Each IR folder holds sign-off's VDD.voltage.csv and VSS.voltage.csv of one
# level, and each DEF is the layout that they were computed on. A cell's
# excess is its drop less the median drop of the other cells within 10 um of
# it (specification, section 10.1).

import csv
import os
import re
import sys

import numpy

RADIUS_UM = 10.0
WORST = 10
CLOCK_PORT = "core_clk"
TREE_CELL = re.compile(r"^(BUF|HB|INV|ICG)")
TREE_INPUT = {"A", "CLK"}
TREE_OUTPUT = {"Y", "GCLK"}
LANE = re.compile(r"u_lane[0-9]")


def fail(message):
    sys.exit(f"FAIL ir_hotspots: {message}")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_def(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    masters, nets, section, net, text = {}, {}, None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: unparsed component line: {line.strip()}")
                masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = []
                    text = words[2:]
                else:
                    text = words
                for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(text)):
                    nets[net].append((plain(pin[0]), pin[1]))
    if not masters or not nets:
        fail(f"{path}: no components or no nets")
    return masters, nets


def clock_tree(masters, nets):
    """Buffers, inverters and clock gates reached from the clock port."""
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net
    start = by_pin.get(("PIN", CLOCK_PORT))
    if start is None:
        fail(f"no net on port {CLOCK_PORT}")
    tree, queue = set(), [start]
    while queue:
        net = queue.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in tree or pin not in TREE_INPUT:
                continue
            if not TREE_CELL.match(masters.get(inst, "")):
                continue
            tree.add(inst)
            for output in TREE_OUTPUT:
                if (inst, output) in by_pin:
                    queue.append(by_pin[(inst, output)])
    if len(tree) < 10:
        fail(f"only {len(tree)} cells found on the {CLOCK_PORT} tree")
    return tree


# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------
def read_drop(path, volts, power):
    if not os.path.exists(path):
        fail(f"missing {path}")
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for needed in ("Instance", "Voltage", "X location", "Y location"):
            if needed not in (reader.fieldnames or []):
                fail(f"{path}: no column {needed}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            drop = volts - voltage if power else voltage
            name = plain(row["Instance"])
            if name not in cells or drop > cells[name][0]:
                cells[name] = (drop, x, y)
    if not cells:
        fail(f"no points in {path}")
    return cells


def excesses(cells, names):
    order = sorted(cells)
    index = {name: i for i, name in enumerate(order)}
    drop = numpy.array([cells[name][0] for name in order])
    x = numpy.array([cells[name][1] for name in order])
    y = numpy.array([cells[name][2] for name in order])
    bins = {}
    for i, key in enumerate(zip((x // RADIUS_UM).astype(int), (y // RADIUS_UM).astype(int))):
        bins.setdefault(key, []).append(i)
    bins = {key: numpy.array(members) for key, members in bins.items()}
    result = {}
    for name in names:
        i = index[name]
        column, row = int(x[i] // RADIUS_UM), int(y[i] // RADIUS_UM)
        near = numpy.concatenate([bins.get((column + dx, row + dy), numpy.array([], dtype=int))
                                  for dx in (-1, 0, 1) for dy in (-1, 0, 1)])
        near = near[(near != i) & ((x[near] - x[i]) ** 2 + (y[near] - y[i]) ** 2 <= RADIUS_UM ** 2)]
        if len(near) == 0:
            fail(f"no cell within {RADIUS_UM} um of {name}")
        result[name] = drop[i] - numpy.median(drop[near])
    return result


def lane_box(cells):
    points = [(x, y) for name, (_, x, y) in cells.items() if LANE.search(name)]
    if len(points) < 100:
        return None
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low, high = len(xs) // 50, len(xs) - 1 - len(xs) // 50
    return xs[low], ys[low], xs[high], ys[high]


def measure(ir_dir, def_path, volts):
    masters, nets = read_def(def_path)
    tree = clock_tree(masters, nets)
    figures = {}
    for rail in ("VDD", "VSS"):
        cells = read_drop(os.path.join(ir_dir, f"{rail}.voltage.csv"), volts, rail == "VDD")
        missing = [name for name in tree if name not in cells]
        if missing:
            fail(f"{rail}: {len(missing)} clock cells have no drop, first {missing[0]}")
        lane = [name for name in cells if LANE.search(name)]
        box = lane_box(cells)
        worst = {"core_clk buffers": max(cells[name][0] for name in tree),
                 "whole level": max(drop for drop, _, _ in cells.values())}
        if box:
            worst["lane register area"] = max(drop for drop, x, y in cells.values()
                                              if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        excess = {"core_clk buffers": excesses(cells, tree)}
        if lane:
            excess["lane cells"] = excesses(cells, lane)
        for group, values in excess.items():
            ranked = sorted(values.items(), key=lambda item: -item[1])[:WORST]
            figures[(rail, "excess", group)] = ranked
        for group, value in worst.items():
            figures[(rail, "worst", group)] = value
    return figures, len(tree)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (7, 8):
        sys.exit("usage: ir_hotspots.py VOLTS LIMIT_PCT BEFORE_IR BEFORE_DEF AFTER_IR AFTER_DEF [TABLE.csv]")
    volts = float(sys.argv[1])
    limit_mv = volts * float(sys.argv[2]) * 10.0
    before, before_tree = measure(sys.argv[3], sys.argv[4], volts)
    after, after_tree = measure(sys.argv[5], sys.argv[6], volts)
    print(f"clock cells on the {CLOCK_PORT} tree: {before_tree} before, {after_tree} after")
    rows, missed = [], 0
    print(f"{'rail':<5} {'measure':<36} {'before uV':>10} {'after uV':>10} {'change':>8}  target")
    for key in sorted(before, key=lambda key: (key[0], key[1] != "worst", key[2])):
        rail, kind, group = key
        if key not in after:
            fail(f"{rail} {group}: no figures after")
        if kind == "worst":
            old, new = before[key] * 1e6, after[key] * 1e6
            label, met, target = f"worst drop, {group}", after[key] <= before[key], "no worse"
        else:
            old = sum(value for _, value in before[key]) / len(before[key]) * 1e6
            new = sum(value for _, value in after[key]) / len(after[key]) * 1e6
            label, met, target = f"worst {WORST} excess (mean), {group}", new <= old / 2, "halved"
        missed += not met
        change = (new - old) / old if old else 0.0
        print(f"{rail:<5} {label:<36} {old:>10.1f} {new:>10.1f} {change:>+8.1%}  {target}: {'met' if met else 'MISSED'}")
        rows.append((rail, kind, group, f"{old:.1f}", f"{new:.1f}", f"{change:+.3f}", target, "met" if met else "missed"))
    for key in sorted(after):
        if key[1] == "excess":
            print(f"{key[0]} worst {key[2]} after: " + ", ".join(f"{name} {value * 1e6:.0f}" for name, value in after[key][:3]))
    print(f"share of the level's limit ({limit_mv:.1f} mV): worst drop after "
          + ", ".join(f"{rail} {after[(rail, 'worst', 'whole level')] * 1e3 / limit_mv:.1%}" for rail in ("VDD", "VSS")))
    if len(sys.argv) == 8:
        with open(sys.argv[7], "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("rail", "measure", "group", "before_uv", "after_uv", "change", "target", "verdict"))
            writer.writerows(rows)
    print(f"targets missed: {missed}")


main()
