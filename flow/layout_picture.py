"""Renders a GDS with the kit's layer colours into a small PNG."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, layer_properties, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# M3 and M4 show the routing; the grid has only the short pieces of its
# rail-to-M5 via stacks there, which draw as the fine vertical lines at the
# strap pitch. The layers are drawn solid, since the kit's stipples fade to white at this
# scale.
colours = {"M3": 0x3060c0, "M4": 0xc03030}
shown = re.compile(r"\s(M3|M4) drawing$")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    match = shown.search(properties.name)
    properties.visible = bool(match)
    if match:
        properties.dither_pattern = 0
        properties.fill_color = colours[match.group(1)]
        properties.frame_color = colours[match.group(1)]
    view.set_layer_properties(layers, properties)
    layers.next()

view.save_image(png_path, 1000, 640)
