# ----------------------------------------------------------------------------
# stream_gds.py    GDS of a routed block from its DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--layouts", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--black-boxes", default="", help="regular expression of cells that have no layout")
args = parser.parse_args()

# The platform's technology file carries the layer map. Its LEF paths count
# from the DEF's folder, where they find nothing, and the DEF's vias would
# then be lost with only a warning, so the LEFs are named here in full.
technology = kdb.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]

layout = kdb.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cells come in from the LEFs as abstracts. They are emptied here and filled
# from the kit's GDS, so that each stays an instance of the library's layout.
# The DEF's own vias keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.layouts:
    layout.read(path)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(layout.cell(args.top))

errors = 0
black_box = re.compile(args.black_boxes) if args.black_boxes else None
for cell in final.each_cell():
    if not cell.is_empty():
        continue
    if black_box and black_box.fullmatch(cell.name):
        print(f"stream_gds: {cell.name} is a black box")
    else:
        print(f"stream_gds: {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")

final.write(args.gds_file)
print(f"stream_gds: {args.gds_file}, {sum(1 for _ in final.each_cell())} cells")
