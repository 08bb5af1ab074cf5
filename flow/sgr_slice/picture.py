# ==============================================================================
# picture.py
# Layout picture of the routed slice
# ==============================================================================
# Run as: klayout -zz -r flow/sgr_slice/picture.py -rd gds=G -rd lyp=P
#         -rd out=IMAGE
# OpenROAD's save_image wrote no file on this machine, so KLayout draws it.

import sys

import pya

settings = {name: globals().get(name) for name in ("gds", "lyp", "out")}
for name, value in settings.items():
    if not value:
        sys.exit(f"picture: -rd {name}= is missing")

view = pya.LayoutView()
view.load_layout(settings["gds"], True)
view.load_layer_props(settings["lyp"])
view.max_hier()

# Only the routing layers M2 to M5 are drawn, each in a colour of its own, so
# that the macro row, the pin channels and the signal routes show. The cells'
# own layers fill the picture at this scale.
colours = {20: 0x4060ff, 30: 0x30c030, 40: 0xff6060, 50: 0xffd040}
layout = view.cellview(0).layout()
for node in view.each_layer():
    index = node.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    shown = info is not None and info.datatype == 0 and info.layer in colours
    node.visible = shown
    if shown:
        node.fill_color = colours[info.layer]
        node.frame_color = colours[info.layer]
        node.dither_pattern = 0

view.zoom_fit()
view.save_image_with_options(settings["out"], 1000, 510, 0, 0, 0, pya.DBox(), False)
print(f"picture: {settings['out']}")
