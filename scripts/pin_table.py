#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Pin groups of a routed level: edge, layer and position
# ==============================================================================
# Usage: python3 scripts/pin_table.py DEF LABEL=REGEX...
# Prints, for each group of pins whose names match REGEX, the edge, the count
# on each layer and the range of the pins' centres along the edge, in um.
# With LABEL=@INSTANCE it prints the instance's origin instead, and with
# LABEL=REGEX@INSTANCE@HEIGHT it takes only the pins level with the instance.
# The integration notes' pin tables (sections 2.2 and 2.3) are read from it.

import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: pin_table.py DEF LABEL=REGEX...")
with open(sys.argv[1]) as stream:
    text = stream.read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
pins = {}
section = text[text.index("\nPINS "):text.index("END PINS")]
for entry in section.split(";\n")[1:]:
    name = re.search(r"^\s*-\s+(\S+)", entry)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not (name and layer and place):
        continue
    x = int(place.group(1)) / units + (int(layer.group(2)) + int(layer.group(4))) / 2 / units
    y = int(place.group(2)) / units + (int(layer.group(3)) + int(layer.group(5))) / 2 / units
    pins[name.group(1).replace("\\", "")] = (layer.group(1), x, y)


def edge(x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
print(f"die {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f}, {len(pins)} pins")
for item in sys.argv[2:]:
    label, _, pattern = item.partition("=")
    if pattern.startswith("@"):
        instance = re.search(r"-\s+" + re.escape(pattern[1:]) + r"\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not instance:
            sys.exit(f"FAIL no instance {pattern[1:]}")
        print(f"{label}: origin {int(instance.group(1)) / units:.3f} {int(instance.group(2)) / units:.3f}")
        continue
    band = None
    if "@" in pattern:
        pattern, instance_name, height = pattern.split("@")
        instance = re.search(r"-\s+" + re.escape(instance_name) + r"\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not instance:
            sys.exit(f"FAIL no instance {instance_name}")
        low = int(instance.group(2)) / units
        band = (low, low + float(height))
    members = [(name, *pins[name]) for name in pins if re.fullmatch(pattern, name)
               and (band is None or band[0] <= pins[name][2] <= band[1])]
    if not members:
        sys.exit(f"FAIL no pin matches {pattern}")
    edges = sorted({edge(x, y) for _, _, x, y in members})
    layers = {}
    for _, layer, _, _ in members:
        layers[layer] = layers.get(layer, 0) + 1
    for side in edges:
        along = [(y if side in ("west", "east") else x) for _, _, x, y in members if edge(x, y) == side]
        axis = "y" if side in ("west", "east") else "x"
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"{label}: {len(members)} pins, {side}, {layer_text}, {axis} = {min(along):.2f} to {max(along):.2f}")
