"""Draw the final GDS as a small PNG with the platform's layer colours."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
view = lay.LayoutView()
view.load_layout(args.gds, True)
layout = view.active_cellview().layout()

# The fakeram macros have no GDS, so their outlines come from their LEF
outline = layout.layer(235, 0)
for cell in layout.each_cell():
    lef = os.path.join(platform, "lef", f"{cell.name}.lef")
    if cell.name.startswith("fakeram") and os.path.exists(lef):
        with open(lef) as file:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
        cell.shapes(outline).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
        cell.ghost_cell = False
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Routing layers M3 to M7 only, so the wires show over the cells and the M2 rails,
# and the macro outlines. The platform's colours are pale at this size, so each layer
# gets a stronger one.
colours = {(30, 0): 0xE89090, (40, 0): 0x90D098, (50, 0): 0x98B0F0, (60, 0): 0xF2C890, (70, 0): 0xA060D0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in colours
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
    view.set_layer_properties(layer, properties)
    layer.next()

macro_properties = lay.LayerPropertiesNode()
macro_properties.source = "235/0"
macro_properties.frame_color = 0x2050C0
macro_properties.fill_color = 0x2050C0
macro_properties.dither_pattern = 1
macro_properties.width = 2
view.insert_layer(view.end_layers(), macro_properties)

view.max_hier()
cell = view.active_cellview().layout().top_cell()
box = cell.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"gds_image: {args.png} {args.width} x {height}")
