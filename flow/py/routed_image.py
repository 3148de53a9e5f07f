# ----------------------------------------------------------------------------
# routed_image.py    Picture of a routed block from its DEF
# ----------------------------------------------------------------------------

import argparse

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--macro", default="fakeram", help="name prefix of the macros drawn as boxes")
args = parser.parse_args()

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.macro_resolution_mode = 1

view = klay.LayoutView()
view.load_layout(args.def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# The die and the macros get layers of their own
outline = layout.layer(200, 0)
macro = layout.layer(201, 0)
die = layout.layer(202, 0)
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in layout.each_cell():
    if cell.name.startswith(args.macro):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

# Signal wires by layer; the supply grid is left out so that they show
colours = {"M2": 0x4a7fd4, "M3": 0x2fa34a, "M4": 0xd48a1e, "M5": 0xb03ab0, "M6": 0xd43a3a}
styles = [(die, 0xffffff, 0x000000, 1), (outline, 0xe8e8e8, 0xc8c8c8, 0), (macro, 0xb0b0b0, 0x303030, 1)]
for info in layout.layer_infos():
    name = info.name.split(".")[0] if info.name else ""
    if name in colours:
        styles.append((layout.layer(info), colours[name], colours[name], 0))

view.clear_layers()
for layer, fill, frame, dither in styles:
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(args.image, 1400, 1300)
print(f"routed_image: {args.image}")
