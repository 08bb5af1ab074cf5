# ==============================================================================
# ir_layers.py
# Drop at the slices with one layer's resistance halved
# ==============================================================================
# Usage: ir_layers.py VOLTS SLICE_PREFIX DECK.sp [TABLE.csv]
#
# Reads a supply net's deck as written by the grid solver, draws each slice
# at its pins' centres as flow/sgr_top/ir_draw.py does, and gives the worst
# drop at a slice with every resistor as written and then with the wires of
# one layer, or the vias between two, at half their resistance.

import csv
import importlib.util
import os
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("ir_draw", os.path.join(HERE, "..", "flow", "sgr_top", "ir_draw.py"))
DRAW = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(DRAW)


def main():
    if len(sys.argv) not in (4, 5):
        DRAW.fail("usage: ir_layers.py VOLTS SLICE_PREFIX DECK.sp [TABLE.csv]")
    level = float(sys.argv[1])
    prefix, path = sys.argv[2], sys.argv[3]
    nodes, ends_a, ends_b, conductance, sinks, fixed, supply = DRAW.read_deck(path)
    names = {index: name for name, index in nodes.items()}
    injected_map, centres, _ = DRAW.draw_slices(names, sinks, prefix)
    injected = numpy.zeros(len(nodes))
    for index, current in injected_map.items():
        injected[index] = current

    layer = numpy.array([DRAW.place(names, index)[0] for index in range(len(nodes))])
    low = numpy.minimum(layer[ends_a], layer[ends_b])
    high = numpy.maximum(layer[ends_a], layer[ends_b])
    groups = {}
    for bottom in sorted(set(low.tolist())):
        groups[f"M{bottom}"] = (low == bottom) & (high == bottom)
        if ((low == bottom) & (high > bottom)).any():
            groups[f"V{bottom}"] = (low == bottom) & (high > bottom)

    def worst(scale):
        voltage = DRAW.solve(len(nodes), ends_a, ends_b, conductance * scale, injected, fixed)
        drop = voltage - supply if supply == 0.0 else supply - voltage
        return max(float(drop[indices].max()) for indices in centres.values()) * 1e3

    rows = [("as written", len(conductance), worst(numpy.ones_like(conductance)))]
    print(f"ir_layers: as written {rows[0][2]:.3f} mV ({100.0 * rows[0][2] / 1e3 / level:.3f}%)")
    for group, chosen in groups.items():
        if not chosen.any():
            continue
        value = worst(numpy.where(chosen, 2.0, 1.0))
        rows.append((group, int(chosen.sum()), value))
        print(f"ir_layers: {group} halved ({chosen.sum()} resistors) {value:.3f} mV, "
              f"{rows[0][2] - value:.3f} mV less", flush=True)
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w", newline="") as channel:
            table = csv.writer(channel)
            table.writerow(["halved", "resistors", "slice_drop_mv", "gain_mv"])
            for group, count, value in rows:
                table.writerow([group, count, f"{value:.3f}", f"{rows[0][2] - value:.3f}"])


if __name__ == "__main__":
    main()
