#!/usr/bin/env python3
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.environ["OUT"]
level = os.environ["LEVEL"]
part_dir = os.environ.get("PART_DIR", "")

# lef and gds of every cell that the layout can place
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
gds = []
for vt in ("R", "L", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
if level == "ldpc_part":
    lefs += [os.path.join(platform, "lef", f"fakeram_{size}.lef") for size in ("256x128", "256x64")]
    black_boxes = {"fakeram_256x128", "fakeram_256x64"}
else:
    lefs.append(os.path.join(part_dir, "6_final.lef"))
    gds.append(os.path.join(part_dir, "6_final.gds"))
    black_boxes = set()
for path in lefs + gds:
    if not os.path.isfile(path):
        sys.exit(f"Error: {path} is missing")

# the platform's technology gives the layer map and the reader settings; its
# relative lef path is replaced, since it would count from the def's folder
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_layout_files = gds
config.macro_resolution_mode = 0
config.paths_relative_to_cwd = True
# the reader would also take every LEF beside the DEF, the partition's abstract
# among them, and stop on a second ldpc_part macro
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)

# a cell that the partition's GDS brings in again arrives renamed (NAME$1);
# its instances go back to the kit's cell so that each cell stays the library's
for cell in list(layout.each_cell()):
    base, _, suffix = cell.name.rpartition("$")
    original = layout.cell(base) if base and suffix.isdigit() else None
    if original is None or original.bbox() != cell.bbox():
        continue
    for parent_index in list(cell.each_parent_cell()):
        for inst in list(layout.cell(parent_index).each_inst()):
            if inst.cell_index == cell.cell_index():
                inst.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
top = layout.top_cell()
if top is None or top.name != level:
    sys.exit(f"Error: top cell is {top.name if top else 'missing'}, not {level}")

# every placed cell has its drawn layout, the fakeram macros excepted, which
# the kit ships without one
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"Error: cells without layout: {' '.join(sorted(empty)[:20])}")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(os.path.join(out, "6_final.gds"), writer)

counts = {}
for inst in top.each_inst():
    name = inst.cell.name
    counts[name] = counts.get(name, 0) + 1
print(f"{level}: {sum(counts.values())} instances of {len(counts)} cells written to 6_final.gds")
