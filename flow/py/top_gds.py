# ----------------------------------------------------------------------------
# top_gds.py    GDS of prec_top with kit cells and slices
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--slice-gds", default="",
                    help="the routed slice's GDS; empty keeps the slice's abstract, for viewing only")
parser.add_argument("--allow-empty", default="fakeram_",
                    help="prefix of macros that have no layout and stay black boxes")
args = parser.parse_args()

if args.slice_gds and not os.path.isfile(args.slice_gds):
    sys.exit(f"top_gds: no slice GDS {args.slice_gds}")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "prec_top"
slice_name = "prec_slice"

# ============================================================================
# Routed top from its DEF
# ============================================================================

# The kit's technology file names its LEF relative to the DEF's folder, and a
# DEF read from anywhere else loses its vias with only a warning, so every
# LEF is given here by its full path
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefs.append(os.path.join(os.environ["TOP_VIEWS_DIR"], "prec_slice.lef"))
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(top_name):
    sys.exit(f"top_gds: {args.def_file} holds no cell {top_name}")
top_index = layout.cell(top_name).cell_index()

# Cells of the LEF views are emptied and filled again from the GDS, vias
# aside. The slice keeps its abstract only when no GDS of it is given.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA"):
        continue
    if cell.name == slice_name and not args.slice_gds:
        continue
    cell.clear()

# ============================================================================
# Cell and slice GDS
# ============================================================================

for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# The slice GDS replaces the slice cell and repeats the kit cells it uses,
# which it overwrites with the same layout
if args.slice_gds:
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.slice_gds, merge)
    print(f"top_gds: {slice_name} from {args.slice_gds}")
else:
    print(f"top_gds: {slice_name} is its abstract, so this GDS is for viewing only")

# ============================================================================
# Checks and output
# ============================================================================

stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith(args.allow_empty):
        print(f"top_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"top_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"top_gds: {errors} errors")

stream.write(args.gds_file)
print(f"top_gds: {stream.cells()} cells written to {args.gds_file}")
