# ==============================================================================
# stream_gds.py
# Routed DEF merged with the cells' GDS into one stream
# ==============================================================================
# Run as: klayout -zz -r stream_gds.py -rd def=D -rd out=O -rd tech=LYT
#         -rd lefs="L1 L2 ..." -rd gds="G1 G2 ..." -rd allow_empty=REGEX

import re
import sys

import pya

settings = {name: globals().get(name) for name in ("def", "out", "tech", "lefs", "gds", "allow_empty")}
for name in ("def", "out", "tech", "lefs", "gds"):
    if not settings[name]:
        sys.exit(f"stream_gds: -rd {name}= is missing")

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------
# The LEF files are given with absolute paths. The technology file names them
# relative to the folder of the DEF, and vias go missing with only a warning
# when that folder is another.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(settings["def"], options)
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"stream_gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Cell views from the LEF are emptied, so the cells' own GDS takes their place.
# Vias that the DEF defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in settings["gds"].split():
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone, with its hierarchy
# ------------------------------------------------------------------------------
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top.name)
stream_top.copy_tree(top)

allowed = re.compile(settings["allow_empty"] or "^$")
missing = sorted({cell.name for cell in stream.each_cell()
                  if cell.cell_index() != stream_top.cell_index() and cell.is_empty()
                  and not allowed.fullmatch(cell.name)})
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
print(f"stream_gds: {stream.cells()} cells, {vias} via cells, top {stream_top.name}")
# Without time stamps, the same layout streams to the same bytes, so that a
# rebuild's GDS can be compared with an earlier one by its hash.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(settings["out"], options)
