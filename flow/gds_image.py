"""Draw the final GDS as a small PNG with the platform's layer colours."""
import argparse
import os

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Routing layers M3 to M7 only, so the wires show over the cells and the M2 rails
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
cell = view.active_cellview().layout().top_cell()
box = cell.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"gds_image: {args.png} {args.width} x {height}")
