# ==============================================================================
# ir_map.py
# Picture of static IR drop per rail
# ==============================================================================
# Run as: python3 flow/lib/ir_map.py VOLTS LIMIT_PCT OUT.png VDD.voltage.csv VSS.voltage.csv
# Each rail is one panel, north up. Colour runs from blue (no drop) to red at
# the limit; white marks drop over the limit.

import csv
import struct
import sys
import zlib

import numpy

BIN_UM = 0.54
SCALE = 4


def drop_grid(path, volts, power):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = volts - voltage if power else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    width = int(max(x for x, _, _ in points) / BIN_UM) + 2
    height = int(max(y for _, y, _ in points) / BIN_UM) + 2
    grid = numpy.full((height, width), numpy.nan)
    for x, y, drop in points:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid[::-1], max(drop for _, _, drop in points)


def colours(grid, limit):
    share = numpy.clip(numpy.nan_to_num(grid, nan=0.0) / limit, 0.0, None)
    red = numpy.clip(2.0 * share, 0.0, 1.0)
    blue = numpy.clip(2.0 - 2.0 * share, 0.0, 1.0)
    green = numpy.clip(1.0 - numpy.abs(2.0 * share - 1.0), 0.0, 1.0) * 0.8
    image = numpy.stack([red, green, blue], axis=-1)
    image[share > 1.0] = 1.0
    image[numpy.isnan(grid)] = 0.15
    return (image * 255).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py VOLTS LIMIT_PCT OUT.png VDD.voltage.csv VSS.voltage.csv")
    volts, limit_pct, out, power_csv, ground_csv = float(sys.argv[1]), float(sys.argv[2]), *sys.argv[3:]
    limit = volts * limit_pct / 100.0
    panels = []
    for path, power in ((power_csv, True), (ground_csv, False)):
        grid, worst = drop_grid(path, volts, power)
        panels.append(colours(grid, limit))
        print(f"ir_map: {path}: worst {1000 * worst:.2f} mV, {100 * worst / volts:.3f} % (limit {limit_pct} %)")
    width = max(panel.shape[1] for panel in panels)
    gap = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
    padded = [numpy.pad(panel, ((0, 0), (0, width - panel.shape[1]), (0, 0))) for panel in panels]
    image = numpy.concatenate([padded[0], gap, padded[1]])
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(out, image)
    print(f"ir_map: {out}")


main()
