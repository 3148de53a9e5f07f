# ----------------------------------------------------------------------------
# top_floorplan.py    L-shaped prec_top outline, slices and pins
# ----------------------------------------------------------------------------

import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def setting(name):
    return float(os.environ[name])


def snap_down(value, grid):
    return value // grid * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def microns(value):
    return f"{value / block.getDbUnitsPerMicron():.3f}"


def bus_key(name):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    return (match.group(1), int(match.group(2) or 0))


def track_pattern(block, layer):
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        origin, _, step = grid.getGridPatternY(0)
    else:
        origin, _, step = grid.getGridPatternX(0)
    return origin, step


def place_edge(block, names, layer, pitch, first, side, edge):
    # The pin body lies east of a west edge, west of the notch edge and
    # north of the south edge
    origin, step = track_pattern(block, layer)
    if pitch % step:
        sys.exit(f"top_floorplan: pin pitch {pitch} is not a multiple of the {layer.getName()} tracks")
    first = origin + snap_near(first - origin, step)
    half_width = layer.getWidth() // 2
    length = design.micronToDBU(setting("TOP_FP_PIN_LENGTH"))
    for index, name in enumerate(names):
        term = block.findBTerm(name)
        track = first + index * pitch
        if side == "west":
            box = (edge, track - half_width, edge + length, track + half_width)
        elif side == "notch":
            box = (edge - length, track - half_width, edge, track + half_width)
        else:
            box = (track - half_width, edge, track + half_width, edge + length)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    return first, first + (len(names) - 1) * pitch


# ============================================================================
# Design
# ============================================================================

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + [os.path.join(os.environ["TOP_VIEWS_DIR"], "prec_slice.lef")]:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(os.path.join(os.environ["TOP_DIR"], "1_synth.v"))
design.link("prec_top")
block = design.getBlock()
database = design.getDb()

# ============================================================================
# Outline
# ============================================================================

site = None
for library in database.getLibs():
    site = site or library.findSite(os.environ["SITE"])
site_width = site.getWidth()
row_height = site.getHeight()

slice_master = database.findMaster("prec_slice")
slice_width = slice_master.getWidth()
slice_height = slice_master.getHeight()

west_column = snap_near(design.micronToDBU(setting("TOP_FP_WEST_COLUMN")), site_width)
row1_channel = design.micronToDBU(setting("TOP_FP_ROW1_CHANNEL"))
row2_channel = design.micronToDBU(setting("TOP_FP_ROW2_CHANNEL"))

# A slice's pins lie on its own tracks of their vertical layers, and the top
# can reach them only where those tracks are its own as well, so a slice's
# origin is a common multiple of the site width and of those layers' pitches
slice_grid = site_width
for mterm in slice_master.getMTerms():
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is not None and layer.getDirection() == "VERTICAL":
                slice_grid = math.lcm(slice_grid, layer.getPitchX() or layer.getPitch())

# Slice origins are rounded down to that grid, so that no channel grows past
# its setting
west_column = snap_down(west_column, slice_grid)
row1_x = [west_column]
for _ in range(4):
    row1_x.append(snap_down(row1_x[-1] + slice_width + row1_channel, slice_grid))
row2_x = [west_column]
for _ in range(2):
    row2_x.append(snap_down(row2_x[-1] + slice_width + row2_channel, slice_grid))

# The reduced revision narrows both row-2 channels by half the notch shift,
# each rounded up to the grid, so that the strip is never short
notch_shift = design.micronToDBU(setting("TOP_FP_NOTCH_SHIFT"))


def snap_up(value, grid):
    return -(-value // grid) * grid


row2_x = [x - snap_up(notch_shift * index // 2, slice_grid) for index, x in enumerate(row2_x)]

row2_y = snap_near(slice_height + design.micronToDBU(setting("TOP_FP_SPINE_HEIGHT")), row_height)
die_width = row1_x[-1] + slice_width
die_height = row2_y + slice_height

# The notch edge lies a read column east of row 2 as the base revision places
# it, and moves west with u_slice_7, so that the read column keeps its width
moved = snap_up(notch_shift, slice_grid)
read_column = design.micronToDBU(setting("TOP_FP_READ_COLUMN"))
notch_x = snap_down(row2_x[-1] + moved + slice_width + read_column, site_width) - moved
notch_y = snap_near(slice_height + design.micronToDBU(setting("TOP_FP_SPINE_UNDER_NOTCH")), row_height)
if not (row2_x[-1] + slice_width < notch_x < die_width and slice_height < notch_y < row2_y):
    sys.exit("top_floorplan: the notch does not fit the slice rows")

outline = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y), (notch_x, die_height), (0, die_height)]

# The core stops one row short of the south edge and of the notch floor,
# since the followpin rails there would lie half outside the die and lose
# their vias
core = [(0, row_height), (die_width, row_height), (die_width, notch_y - row_height),
        (notch_x, notch_y - row_height), (notch_x, die_height), (0, die_height)]

# Given a polygon, initialize_floorplan makes rows only inside the L and
# covers the notch with a placement blockage and an obstruction on every
# layer. The obstructions matter, because the global router works on the
# bounding rectangle.
die_points = " ".join(f"{microns(x)} {microns(y)}" for x, y in outline)
core_points = " ".join(f"{microns(x)} {microns(y)}" for x, y in core)
design.evalTclString(f"initialize_floorplan -site {site.getName()} -die_area {{{die_points}}} -core_area {{{core_points}}}")
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

print(f"outline  {microns(die_width)} x {microns(die_height)} um, notch from ({microns(notch_x)}, {microns(notch_y)}), "
      f"slices on a {microns(slice_grid)} um grid")

# ============================================================================
# Slices
# ============================================================================

slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "prec_slice"]
slices.sort(key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(slices) != 8:
    sys.exit(f"top_floorplan: expected 8 prec_slice instances, found {len(slices)}")

# Row 1 faces its pins north to the spine, and row 2 is mirrored to face south
placements = [(x, 0, "R0") for x in row1_x] + [(x, row2_y, "MX") for x in row2_x]
for inst, (x, y, orient) in zip(slices, placements):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName():12} {orient}  ({microns(x)}, {microns(y)})")

# Channels between slices carry routing and repair buffers only
for row in (slices[:5], slices[5:]):
    for left, right in zip(row, row[1:]):
        left_box, right_box = left.getBBox(), right.getBBox()
        channel = odb.dbBlockage_create(block, left_box.xMax(), left_box.yMin(), right_box.xMin(), left_box.yMax())
        channel.setSoft()

# ============================================================================
# Pins
# ============================================================================

vertical_layer = database.getTech().findLayer(os.environ["TOP_FP_LAYER_VERTICAL_EDGE"])
south_layer = database.getTech().findLayer(os.environ["TOP_FP_LAYER_SOUTH_EDGE"])

names = sorted((term.getName() for term in block.getBTerms()), key=bus_key)
west_names = [name for name in names if name.startswith("in_") or name in ("core_clk", "core_rst_n")]
ifft_names = [name for name in names if name.startswith("ifft_")]
south_names = [name for name in names if name.startswith(("ahb_", "scan_")) or name == "fabric_clk"]
stray = set(names) - set(west_names) - set(ifft_names) - set(south_names)
if stray:
    sys.exit(f"top_floorplan: no edge for {sorted(stray)}")

# West edge: the symbol input bus is split around the clock, reset and
# descriptor pins, which sit at the spine where the input logic turns east
in_data = [name for name in west_names if name.startswith("in_data[")]
in_control = [name for name in west_names if name not in in_data and name not in ("core_clk", "core_rst_n")]
half = len(in_data) // 2
west_order = in_data[:half] + in_control + ["core_rst_n", "core_clk"] + in_data[half:]
west_pitch = design.micronToDBU(setting("TOP_FP_WEST_PIN_PITCH"))
spine_middle = (slice_height + row2_y) // 2
west_first = spine_middle - west_order.index("core_clk") * west_pitch
span = place_edge(block, west_order, vertical_layer, west_pitch, west_first, "west", 0)
print(f"west     {len(west_order)} pins, y {microns(span[0])} to {microns(span[1])}")

# Notch edge: the request pins nearest the spine, then the output beat
# lane by lane, at one pitch centred on the edge
ifft_request = [name for name in ifft_names if name.startswith("ifft_req_")]
ifft_order = ifft_request + ["ifft_valid"] + [name for name in ifft_names if name.startswith("ifft_data[")]
if sorted(ifft_order) != sorted(ifft_names):
    sys.exit("top_floorplan: unexpected IFFT pin names")
ifft_pitch = design.micronToDBU(setting("TOP_FP_IFFT_PIN_PITCH"))
ifft_first = (notch_y + die_height) // 2 - (len(ifft_order) - 1) * ifft_pitch // 2
span = place_edge(block, ifft_order, vertical_layer, ifft_pitch, ifft_first, "notch", notch_x)
if span[0] < notch_y or span[1] > die_height:
    sys.exit("top_floorplan: IFFT pins do not fit the notch edge")
print(f"notch    {len(ifft_order)} pins, x {microns(notch_x)}, y {microns(span[0])} to {microns(span[1])}")

# South edge: the register port sits at the south end of the west column,
# which takes the AHB pins, fabric_clk, the scan controls and the top's own
# chains. A slice chain leaves through the opening west of its slice column
# (the west column or a row-1 channel), next to the slice's scan pins, which
# keeps 32 scan wires out of the spine. The opening goes by column and not by
# distance, so that the reduced revision keeps every south pin in place.
openings = [(0, row1_x[0])] + [(x + slice_width, following) for x, following in zip(row1_x, row1_x[1:])]
column = {inst.getName(): index for row in (slices[:5], slices[5:]) for index, inst in enumerate(row)}


def chain_slice(name):
    net = block.findBTerm(name).getNet()
    found = {iterm.getInst().getName() for iterm in (net.getITerms() if net else [])
             if iterm.getInst().getMaster().getName() == "prec_slice"}
    return found.pop() if len(found) == 1 else None


groups = {opening: [] for opening in openings}
south_order = [name for name in south_names if name.startswith("ahb_")] + ["fabric_clk"]
south_order += [name for name in south_names if name.startswith("scan_")]
for name in south_order:
    owner = chain_slice(name) if name.startswith(("scan_in[", "scan_out[")) else None
    groups[openings[column[owner] if owner else 0]].append(name)

south_pitch = design.micronToDBU(setting("TOP_FP_SOUTH_PIN_PITCH"))
for (left, right), members in groups.items():
    if not members:
        continue
    first = (left + right) // 2 - (len(members) - 1) * south_pitch // 2
    span = place_edge(block, members, south_layer, south_pitch, first, "south", 0)
    if span[0] < left + south_pitch or span[1] > right - south_pitch:
        sys.exit(f"top_floorplan: {len(members)} south pins do not fit between {microns(left)} and {microns(right)}")
    print(f"south    {len(members)} pins, x {microns(span[0])} to {microns(span[1])}")

design.writeDb(os.path.join(os.environ["TOP_RUN_DIR"], "2_1_floorplan.odb"))
