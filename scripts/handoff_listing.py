#!/usr/bin/env python3
# ==============================================================================
# handoff_listing.py
# Read-back results joined to each level's manifest
# ==============================================================================
# Usage: python3 scripts/handoff_listing.py HANDOFF_DIR TABLE...
# Each TABLE holds rows of path, PASS or FAIL, and what read the file. The IR
# maps, their voltage tables and the activity window are read here. Every
# file of a manifest must end with a passing read, or the script exits 1.

import csv
import os
import struct
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    sys.exit("usage: handoff_listing.py HANDOFF_DIR TABLE...")
handoff = os.path.realpath(sys.argv[1])

reads = {}
for table in sys.argv[2:]:
    if not os.path.isfile(table):
        fail(f"missing read-back table {table}")
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("PASS", "FAIL"):
                fail(f"{table}:{number}: unreadable row {line.strip()!r}")
            reads.setdefault(os.path.realpath(fields[0]), []).append((fields[1], fields[2]))


# ------------------------------------------------------------------------------
# Files read here
# ------------------------------------------------------------------------------
def read_voltages(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    header = [name.strip().lower() for name in rows[0]]
    column = next((index for index, name in enumerate(header) if "volt" in name), None)
    if column is None:
        return ("FAIL", f"no voltage column in {rows[0]}")
    values = [float(row[column]) for row in rows[1:] if row]
    if not values:
        return ("FAIL", "no nodes")
    return ("PASS", f"read as a table: {len(values)} nodes, {min(values):.4f} to {max(values):.4f} V")


def read_picture(path):
    with open(path, "rb") as stream:
        head = stream.read(24)
    if head[:8] != b"\x89PNG\r\n\x1a\n" or head[12:16] != b"IHDR":
        return ("FAIL", "not a PNG picture")
    width, height = struct.unpack(">II", head[16:24])
    return ("PASS", f"PNG picture, {width} x {height} pixels")


def read_window(path):
    bounds = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                bounds[fields[0]] = fields[1]
    if "from_ns" not in bounds or "to_ns" not in bounds:
        return ("FAIL", "no from_ns and to_ns")
    return ("PASS", f"read as the steady-state window, {bounds['from_ns']} to {bounds['to_ns']} ns")


READERS = [(".voltage.csv", read_voltages), (".png", read_picture), ("_window.txt", read_window)]

# ------------------------------------------------------------------------------
# Manifests
# ------------------------------------------------------------------------------
# A file handed off in both folders, such as the virus activity, is read once.
manifests = {}
for level in sorted(os.listdir(handoff)):
    manifest = os.path.join(handoff, level, "MANIFEST.tsv")
    if os.path.isfile(manifest):
        with open(manifest) as stream:
            manifests[level] = [line.rstrip("\n").split("\t") for line in stream]
read_by_hash = {}
for level, rows in manifests.items():
    digest_column = rows[0].index("sha256")
    for row in rows[1:]:
        path = os.path.realpath(os.path.join(handoff, level, row[0]))
        if path in reads:
            read_by_hash.setdefault(row[digest_column], (f"{level}/{row[0]}", reads[path]))

failed = 0
for level in sorted(os.listdir(handoff)):
    folder = os.path.join(handoff, level)
    manifest = os.path.join(folder, "MANIFEST.tsv")
    if not os.path.isfile(manifest):
        continue
    with open(manifest) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    header = rows[0]
    if "read_back" in header:
        keep = header.index("read_back")
        rows = [row[:keep] for row in rows]
    out_rows = [rows[0] + ["read_back"]]
    for row in rows[1:]:
        dest = row[0]
        path = os.path.realpath(os.path.join(folder, dest))
        found = reads.get(path, [])
        for suffix, reader in READERS:
            if dest.endswith(suffix):
                found = found + [reader(path)]
        digest = row[rows[0].index("sha256")]
        if not found and digest in read_by_hash:
            twin, twin_reads = read_by_hash[digest]
            found = [(outcome, f"the same bytes as {twin}, {text}") for outcome, text in twin_reads]
        if dest == "NOTES.txt":
            found = [("PASS", "notes, read by people")]
        if not found:
            found = [("FAIL", "read back by no tool")]
        outcome = "PASS" if all(item[0] == "PASS" for item in found) else "FAIL"
        text = "; ".join(dict.fromkeys(item[1] for item in found))
        if outcome == "FAIL":
            failed += 1
            print(f"FAIL {level}/{dest}: {text}")
        out_rows.append(row + [f"{outcome} {text}"])
    with open(manifest, "w") as stream:
        stream.writelines("\t".join(row) + "\n" for row in out_rows)
    print(f"{manifest}: {len(out_rows) - 1} files")

if failed:
    fail(f"{failed} files not read back")
print("PASS every handed-off file was read back")
