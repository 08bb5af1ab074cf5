# ==============================================================================
# picture.py
# Layout picture of a top stage
# ==============================================================================
# Run as: klayout -zz -r flow/sgr_top/picture.py with DEF_FILE, IMAGE,
# VIEWS_DIR and FLOW_HOME in the environment.

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
lef_files.append(os.path.join(os.environ["VIEWS_DIR"], "sgr_slice.lef"))

# ------------------------------------------------------------------------------
# Cell sizes from the LEF views
# ------------------------------------------------------------------------------
sizes = {}
for path in lef_files:
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# ------------------------------------------------------------------------------
# Placement, with the routes left out
# ------------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lef_files
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_labels = False
options.lefdef_config = lefdef
placed = pya.Layout()
placed.read(os.environ["DEF_FILE"], options)
die = placed.top_cell().dbbox()

# One box a cell: slices, logic cells, taps and fill apart
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("die", "slice", "logic", "other"), 1)}
top.shapes(layers["die"]).insert(die)
for inst in placed.top_cell().each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    if name == "sgr_slice":
        kind = "slice"
    elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
        kind = "other"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(box)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
styles = {"die": (0xffffff, 0x000000, 1), "slice": (0x9aa7b8, 0x30405a, 0), "logic": (0xd04020, 0xd04020, 0),
          "other": (0xe8e8e8, 0xe8e8e8, 0)}
for kind in ("die", "other", "slice", "logic"):
    fill, frame, pattern = styles[kind]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(os.environ.get("HEIGHT", "1200"))
width = max(1, int(height * (die.width() + 4.0) / (die.height() + 4.0)))
view.save_image(os.environ["IMAGE"], width, height)
print("picture: %s, %d x %d" % (os.environ["IMAGE"], width, height))
