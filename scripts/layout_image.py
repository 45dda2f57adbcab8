# Picture of a routed block from its GDS, run as:
#   $PYTHON_EXE scripts/layout_image.py GDS PNG [PIXELS]
# Only the routing layers M1 to M5 are drawn, each in a solid colour.

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# GDS layers of M1 to M5 and their colours, drawing datatype
colours = {19: 0x606060, 20: 0x3060ff, 30: 0x30c030, 40: 0xff8020, 50: 0xd040d0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

for layer in view.each_layer():
    layer.visible = layer.source_layer in colours and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
        layer.transparent = False
view.zoom_fit()
view.save_image(png_file, pixels, pixels)
print(f"layout_image: {png_file}, {os.path.getsize(png_file)} bytes")
