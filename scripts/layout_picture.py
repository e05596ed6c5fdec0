"""Routed layout picture of a GDS, M1 to M6 only (klayout).

usage: layout_picture.py GDS PNG [WIDTH]
"""
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

view = lay.LayoutView()
view.load_layout(gds, True)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# ASAP7 GDS layers of M1 to M6. The top's M7 to M9 supply mesh would hide
# everything below it.
metals = {19: 0x9090ff, 20: 0xff6060, 30: 0x60c060, 40: 0xc0a000, 50: 0x40c0ff,
          60: 0xff80ff}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    source = props.source_layer
    props.visible = source in metals
    if source in metals:
        props.fill_color = metals[source]
        props.frame_color = metals[source]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

outline = view.active_cellview().cell.dbbox()
height = int(width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(png, width, height)
print(f"{png}: {width} x {height}")
