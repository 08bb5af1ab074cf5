# ==============================================================================
# handoff_gds.py
# Hand-off GDS read back by the layout viewer
# ==============================================================================
# Run as: klayout -zz -r scripts/handoff_gds.py -rd gds=FILE -rd lef=FILE
#         -rd level=NAME -rd out=TABLE
# The stream must hold one top cell named after the level, whose outline is
# the LEF abstract's, with every cell that it places defined and drawn.

import re

import klayout.db as db

# Cells that the kit gives as an empty stub, placed by the slice
EMPTY_CELLS = {"fakeregfile_128x64"}
# Hardened blocks that each level places, with their count
BLOCKS = {"sgr_top": {"sgr_slice": 8}, "sgr_slice": {"fakeregfile_128x64": 8}}

rows = []


def result(outcome, text):
    rows.append((gds, outcome, text))
    print(f"{outcome} {gds}: {text}")


def finish():
    with open(out, "w") as stream:
        stream.writelines("\t".join(row) + "\n" for row in rows)
    raise SystemExit(0 if all(row[1] == "PASS" for row in rows) else 1)


# ------------------------------------------------------------------------------
# Abstract outline
# ------------------------------------------------------------------------------
with open(lef) as stream:
    text = stream.read()
match = re.search(r"MACRO\s+" + re.escape(level) + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if not match:
    result("FAIL", f"no SIZE of {level} in {lef}")
    finish()
width, height = float(match.group(1)), float(match.group(2))

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    result("FAIL", f"unreadable: {error}")
    finish()

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    result("FAIL", f"top cells {tops} instead of {level}")
    finish()
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    result("FAIL", f"extent {box} against the abstract's 0 0 {width} {height}")
    finish()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name not in EMPTY_CELLS)
if empty:
    result("FAIL", f"{len(empty)} cells without shapes, first {empty[0]}")
    finish()

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()
for block, expected in BLOCKS[level].items():
    if counts.get(block, 0) != expected:
        result("FAIL", f"{counts.get(block, 0)} instances of {block}, {expected} expected")
        finish()

blocks = ", ".join(f"{count} x {name}" for name, count in BLOCKS[level].items())
result("PASS", f"read by KLayout: one top cell {level}, {width} x {height} um as the abstract, "
       f"{layout.cells()} cells all drawn but the kit's memory stub, {blocks}, "
       f"{len(list(layout.layer_indexes()))} layers")
finish()
