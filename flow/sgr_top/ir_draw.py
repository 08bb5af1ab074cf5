# ==============================================================================
# ir_draw.py
# Top drop with each slice drawn at its pins' centres
# ==============================================================================
# Usage: ir_draw.py VOLTS SLICE_PREFIX OUT.json NET=DECK.sp [NET=DECK.sp ...]
#
# The grid solver spreads a hardened block's current evenly over every node of
# its supply pins. Sign-off draws it at the centre of the pins instead, and on
# release 2.0's first routed top it read 2.4 times the solver's drop. Here the
# solver's network is taken as written, each slice's current is split evenly
# over the centres of its supply pin shapes, and the network is solved again.

import json
import re
import sys

import numpy
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import splu

NODE = re.compile(r"^(?:ITermNode|Node)_M(\d+)_(\d+)_(\d+)$", re.IGNORECASE)
SINK = re.compile(r"^\* Sink for (\S+)/(\S+)$")
CONTROL = (".OPTION", ".OP", ".END", ".SAVE")


def fail(message):
    sys.exit(f"FAIL ir_draw: {message}")


# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------
def read_deck(path):
    nodes = {}

    def node(name):
        if name == "0":
            return -1
        index = nodes.get(name)
        if index is None:
            if not NODE.match(name):
                fail(f"{path}: node {name} has no layer and place")
            index = nodes[name] = len(nodes)
        return index

    ends_a, ends_b, conductance = [], [], []
    sinks = []
    fixed = {}
    owner = None
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*"):
                match = SINK.match(text)
                owner = match.group(1) if match else None
                continue
            if text.upper().startswith(CONTROL):
                continue
            fields = text.split()
            kind = fields[0][0].upper()
            if kind == "R" and len(fields) == 4 and fields[3].upper().startswith("R="):
                value = float(fields[3][2:])
                if value <= 0:
                    fail(f"{path}:{number}: resistor of {value} ohm")
                ends_a.append(node(fields[1]))
                ends_b.append(node(fields[2]))
                conductance.append(1.0 / value)
            elif kind == "I" and len(fields) == 5 and fields[3].upper() == "DC":
                current = float(fields[4])
                if fields[1] == "0":
                    sinks.append((owner, node(fields[2]), current))
                elif fields[2] == "0":
                    sinks.append((owner, node(fields[1]), -current))
                else:
                    fail(f"{path}:{number}: current source between two nodes")
                owner = None
            elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3].upper() == "DC":
                fixed[node(fields[1])] = float(fields[4])
            else:
                fail(f"{path}:{number}: unparsed line: {text[:80]}")
    if not conductance or not sinks or not fixed:
        fail(f"{path}: no resistors, sinks or sources")
    volts = set(fixed.values())
    if len(volts) != 1:
        fail(f"{path}: sources at {sorted(volts)} V")
    return nodes, numpy.array(ends_a), numpy.array(ends_b), numpy.array(conductance), sinks, fixed, volts.pop()


def solve(count, ends_a, ends_b, conductance, injected, fixed):
    free = numpy.ones(count, bool)
    voltage = numpy.zeros(count)
    for index, value in fixed.items():
        free[index] = False
        voltage[index] = value
    rows = numpy.concatenate([ends_a, ends_b, ends_a, ends_b])
    cols = numpy.concatenate([ends_a, ends_b, ends_b, ends_a])
    values = numpy.concatenate([conductance, conductance, -conductance, -conductance])
    matrix = coo_matrix((values, (rows, cols)), shape=(count, count)).tocsc()
    keep = numpy.where(free)[0]
    held = numpy.where(~free)[0]
    right = injected[keep] - matrix[keep][:, held] @ voltage[held]
    voltage[keep] = splu(matrix[keep][:, keep].tocsc(), permc_spec="MMD_AT_PLUS_A").solve(right)
    return voltage


# ------------------------------------------------------------------------------
# Slices at their pins' centres
# ------------------------------------------------------------------------------
def place(names, index):
    layer, x, y = NODE.match(names[index]).groups()
    return int(layer), int(x), int(y)


def draw_slices(names, sinks, prefix):
    slices = {}
    injected = {}
    for owner, index, current in sinks:
        if owner is not None and owner.startswith(prefix):
            entry = slices.setdefault(owner, {"current": 0.0, "shapes": {}})
            entry["current"] += current
            layer, x, y = place(names, index)
            entry["shapes"].setdefault((layer, y), []).append((x, index))
        else:
            injected[index] = injected.get(index, 0.0) + current
    if not slices:
        fail(f"no sinks of instances named {prefix}*")
    centres = {}
    for owner, entry in sorted(slices.items()):
        shapes = entry["shapes"]
        share = entry["current"] / len(shapes)
        centres[owner] = []
        for (layer, y), points in sorted(shapes.items()):
            middle = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
            index = min(points, key=lambda point: abs(point[0] - middle))[1]
            injected[index] = injected.get(index, 0.0) + share
            centres[owner].append(index)
    return injected, centres, {owner: entry["current"] for owner, entry in slices.items()}


def main():
    if len(sys.argv) < 5:
        fail("usage: ir_draw.py VOLTS SLICE_PREFIX OUT.json NET=DECK.sp ...")
    level = float(sys.argv[1])
    prefix, out = sys.argv[2], sys.argv[3]
    figures = {}
    for argument in sys.argv[4:]:
        if "=" not in argument:
            fail(f"argument {argument} is not NET=DECK")
        net, path = argument.split("=", 1)
        nodes, ends_a, ends_b, conductance, sinks, fixed, supply = read_deck(path)
        names = {index: name for name, index in nodes.items()}
        injected_map, centres, currents = draw_slices(names, sinks, prefix)
        injected = numpy.zeros(len(nodes))
        for index, current in injected_map.items():
            injected[index] = current
        # A ground net's sinks push current in; a supply net's draw it out.
        voltage = solve(len(nodes), ends_a, ends_b, conductance, injected, fixed)
        drop = voltage - supply if supply == 0.0 else supply - voltage
        worst = float(drop.max())
        cells = [index for owner, index, _ in sinks if owner is None or not owner.startswith(prefix)]
        slice_drops = {owner: float(drop[indices].max()) for owner, indices in centres.items()}
        figures[net] = {
            "supply_v": supply,
            "drop_mv": round(worst * 1e3, 3),
            "drop_pct": round(100.0 * worst / level, 3),
            "cells_drop_mv": round(float(drop[cells].max()) * 1e3, 3) if cells else 0.0,
            "slices_ma": round(sum(currents.values()) * 1e3, 3),
            "slice_drop_mv": {owner: round(value * 1e3, 3) for owner, value in sorted(slice_drops.items())},
        }
        print(f"ir_draw {net}: worst {worst * 1e3:.3f} mV ({100.0 * worst / level:.3f}%), "
              f"slices {max(slice_drops.values()) * 1e3:.3f} mV at {max(slice_drops, key=slice_drops.get)}")
    with open(out, "w") as channel:
        json.dump(figures, channel, indent=1)
        channel.write("\n")


if __name__ == "__main__":
    main()
