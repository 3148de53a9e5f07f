# ----------------------------------------------------------------------------
# layout_image.py    Picture of a placed layout from its DEF
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file, image = sys.argv[1:3]

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), os.environ["SRAM_LEF"]]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_via_geometry = False
config.produce_pins = True

# No GDS is read, so every cell is drawn from its LEF
config.macro_resolution_mode = 1

view = klay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()

# The die and the SRAMs move to layers of their own, so that they stand
# apart from the standard cells
outline = layout.layer(200, 0)
macro = layout.layer(201, 0)
die = layout.layer(202, 0)
top = view.active_cellview().cell
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

view.clear_layers()
styles = [
    (die, 0xffffff, 0x000000, 1),
    (outline, 0x4a7fd4, 0x2050a0, 0),
    (macro, 0xb0b0b0, 0x303030, 1),
]
for layer in os.environ["PIN_LAYERS"].split():
    styles.append((layout.layer(f"{layer}.PIN"), 0xe02020, 0xe02020, 0))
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
view.save_image(image, 1400, 1300)
print(f"layout_image: {image}")
