"""Stream the final DEF to GDS with the platform's KLayout technology and layer map.

Standard cells stay instances of the kit's GDS cells. The fakeram macros have no GDS
in the kit, so they stay empty cells with their LEF outline.
"""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="sundress_rre")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
macro_names = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"]

# The technology's LEF path is relative to the DEF's folder, so every LEF is named in full
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")
] + [os.path.join(lef_dir, f"{name}.lef") for name in macro_names]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell views from the DEF are abstracts: empty them, keep the vias, then read the real cells
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
macro_pattern = re.compile("|".join(macro_names))
for cell in result.each_cell():
    if cell.is_empty() and not macro_pattern.fullmatch(cell.name):
        print(f"stream_gds: cell {cell.name} has no GDS")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"stream_gds: {result.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream_gds: no via cells, so the LEFs were not read")
    errors += 1

result.write(args.gds_file)
sys.exit(1 if errors else 0)
