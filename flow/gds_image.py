# Routed layout picture

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=820)
arguments = parser.parse_args()

# Draw the metal layers of the whole hierarchy in KLayout's own colours
# Only M2 to M9 stay visible, since the wells, implants and cell outlines
# would cover the routing.
METALS = {20, 30, 40, 50, 60, 70, 80, 90}
view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.add_missing_layers()
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in METALS and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(arguments.out, arguments.width, arguments.height)
print(f"image: wrote {arguments.out}")
