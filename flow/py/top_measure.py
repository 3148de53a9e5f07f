# ----------------------------------------------------------------------------
# top_measure.py    Outline, channels and pin edges of prec_top
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--compare", help="the other revision's database, for the kept pin edges")
parser.add_argument("--max-channel", type=float, default=12.0)
# About a fifth of the bounding rectangle
parser.add_argument("--notch-share", type=float, nargs=2, default=(0.18, 0.22))
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = open_block(args.database)
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ============================================================================
# Outline and notch
# ============================================================================

die = block.getDieArea()
points = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
inner = [(x, y) for x, y in points if 0 < x < die.xMax() and 0 < y < die.yMax()]
if len(points) != 6 or len(inner) != 1:
    sys.exit(f"top_measure: outline is not an L with one inner corner: {sorted(points)}")
notch_x, notch_y = inner[0]
if (die.xMax(), notch_y) not in points or (notch_x, die.yMax()) not in points:
    fail("the notch is not at the north-east corner")
notch = (notch_x, notch_y, die.xMax(), die.yMax())
notch_width, notch_height = die.xMax() - notch_x, die.yMax() - notch_y
share = notch_width * notch_height / (die.dx() * die.dy())
print(f"rectangle     {um(die.dx()):8.3f} x {um(die.dy()):7.3f} um")
print(f"notch         {um(notch_width):8.3f} x {um(notch_height):7.3f} um from ({um(notch_x):.3f}, {um(notch_y):.3f}), "
      f"{100 * share:.2f}% of the rectangle")
if not args.notch_share[0] <= share <= args.notch_share[1]:
    fail(f"notch share {100 * share:.2f}% outside {args.notch_share}")

for row in block.getRows():
    if overlap(corners(row.getBBox()), notch):
        fail(f"row {row.getName()} reaches into the notch")
for inst in block.getInsts():
    if overlap(corners(inst.getBBox()), notch):
        fail(f"instance {inst.getName()} lies in the notch")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if overlap(corners(shape), notch):
                fail(f"{net.getName()} has a supply shape in the notch")
                break

obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if corners(obstruction.getBBox()) == notch}
routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and corners(blockage.getBBox()) == notch]
print(f"notch         obstructed on {len(routing & obstructed)} of {len(routing)} routing layers, "
      f"{len(hard)} hard placement blockage")
if routing - obstructed:
    fail(f"notch not obstructed on {sorted(routing - obstructed)}")
if not hard:
    fail("no hard placement blockage over the notch")

# ============================================================================
# Slices, columns and channels
# ============================================================================

slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "prec_slice"]
slices.sort(key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(slices) != 8:
    sys.exit(f"top_measure: {len(slices)} prec_slice instances")
row1, row2 = slices[:5], slices[5:]
for inst in slices:
    box = inst.getBBox()
    print(f"{inst.getName():12}  {inst.getOrient():3}  ({um(box.xMin()):8.3f}, {um(box.yMin()):7.3f}) "
          f"to ({um(box.xMax()):8.3f}, {um(box.yMax()):7.3f})")
site = block.getRows()[0].getSite()
for inst in slices:
    box = inst.getBBox()
    if box.xMin() % site.getWidth() or box.yMin() % site.getHeight():
        fail(f"{inst.getName()} is off the site and row grid")
for inst in row1:
    if inst.getOrient() != "R0" or inst.getBBox().yMin() != 0:
        fail(f"{inst.getName()} is not in row 1 in R0")
for inst in row2:
    if inst.getOrient() != "MX" or inst.getBBox().yMax() != die.yMax():
        fail(f"{inst.getName()} is not in row 2 in MX")

for name, row in (("row 1", row1), ("row 2", row2)):
    for left, right in zip(row, row[1:]):
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        print(f"channel       {left.getName()} to {right.getName()}  {channel:7.3f} um ({name})")
        if not 0 < channel <= args.max_channel:
            fail(f"channel {left.getName()} to {right.getName()} is {channel:.3f} um")

west_x = min(inst.getBBox().xMin() for inst in slices)
row1_top = row1[0].getBBox().yMax()
row2_bottom = row2[0].getBBox().yMin()
west_column = um(west_x)
spine = um(row2_bottom - row1_top)
spine_under_notch = um(notch_y - row1_top)
read_column = um(notch_x - row2[-1].getBBox().xMax())
print(f"west column   {west_column:7.3f} um")
print(f"spine         {spine:7.3f} um, {spine_under_notch:.3f} um under the notch")
print(f"read column   {read_column:7.3f} um")
if row1[-1].getBBox().xMax() != die.xMax():
    fail("u_slice_4 does not reach the east edge")

# ============================================================================
# Cells by region
# ============================================================================

regions = {"west column": [(0, 0, west_x, die.yMax())],
           "spine": [(west_x, row1_top, die.xMax(), min(row2_bottom, notch_y))],
           "read column": [(row2[-1].getBBox().xMax(), notch_y, notch_x, die.yMax())],
           "channels": []}
if row2_bottom > notch_y:
    regions["spine"].append((west_x, notch_y, notch_x, row2_bottom))
for row in (row1, row2):
    for left, right in zip(row, row[1:]):
        left_box = left.getBBox()
        regions["channels"].append((left_box.xMax(), left_box.yMin(), right.getBBox().xMin(), left_box.yMax()))

counts = {name: [0, 0.0] for name in regions}
stray_cells = []
channel_logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE" or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for name, boxes in regions.items():
        if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes):
            counts[name][0] += 1
            counts[name][1] += master.getWidth() * master.getHeight() / unit ** 2
            if name == "channels" and not master.getName().startswith(("BUF", "INV")):
                channel_logic.append(inst.getName())
            break
    else:
        stray_cells.append(inst.getName())
for name, (count, area) in counts.items():
    room = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in regions[name]) / unit ** 2
    print(f"cells         {count:6} in the {name:11} {area:8.0f} um2 of {room:7.0f} um2 ({100 * area / room:4.1f}%)")
print(f"cells         {sum(count for count, _ in counts.values()):6} placed in all")
if stray_cells:
    fail(f"{len(stray_cells)} cells outside the columns, spine and channels, first {stray_cells[0]}")
if channel_logic:
    fail(f"{len(channel_logic)} logic cells in the channels, first {channel_logic[0]}")

# ============================================================================
# Pin edges
# ============================================================================


def edge_of(box):
    if box[0] == 0:
        return "west"
    if box[1] == 0:
        return "south"
    if box[2] == notch_x and box[1] >= notch_y:
        return "notch"
    return "elsewhere"


def wanted_edge(name):
    if name.startswith("in_") or name in ("core_clk", "core_rst_n"):
        return "west"
    if name.startswith("ifft_"):
        return "notch"
    if name.startswith(("ahb_", "scan_")) or name == "fabric_clk":
        return "south"
    return "none"


def signal_pins(pin_block):
    found = {}
    for term in pin_block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{term.getName()} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        found[term.getName()] = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


pins = signal_pins(block)
counts = {}
for name, (layer, x1, y1, x2, y2) in pins.items():
    edge = edge_of((x1, y1, x2, y2))
    counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    if edge != wanted_edge(name):
        fail(f"pin {name} on the {edge} edge, wanted {wanted_edge(name)}")
for (edge, layer), count in sorted(counts.items()):
    print(f"pins          {count:4} on the {edge} edge, {layer}")

ifft = sorted((name for name in pins if name.startswith("ifft_")), key=lambda name: pins[name][2])
steps = {pins[upper][2] - pins[lower][2] for lower, upper in zip(ifft, ifft[1:])}
print(f"ifft pitch    {', '.join(f'{um(step):.3f}' for step in sorted(steps))} um, "
      f"{ifft[0]} lowest, {ifft[-1]} highest")
if len(steps) != 1:
    fail("IFFT pins are not at one pitch")

# ============================================================================
# Revision comparison
# ============================================================================

if args.compare:
    other_block = open_block(args.compare)
    other = signal_pins(other_block)
    shifts = set()
    moved = 0
    for name, shape in sorted(pins.items()):
        if name not in other:
            fail(f"pin {name} missing from {args.compare}")
            continue
        if wanted_edge(name) == "notch":
            layer, x1, y1, x2, y2 = shape
            other_layer, ox1, oy1, ox2, oy2 = other[name]
            if (layer, y1, y2, x2 - x1) != (other_layer, oy1, oy2, ox2 - ox1):
                fail(f"pin {name} changed layer, height or length")
            shifts.add(x1 - ox1)
        elif shape != other[name]:
            moved += 1
            fail(f"pin {name} moved on a kept edge: {other[name]} to {shape}")
    print(f"compare       {len(pins) - len(ifft) - moved} kept pins unchanged, IFFT pins shifted by "
          f"{', '.join(f'{um(shift):.3f}' for shift in sorted(shifts))} um")
    if len(shifts) != 1:
        fail("IFFT pins did not move as one")

# openroad -python turns even sys.exit(0) into a failure, so exit only on one
if failures:
    sys.exit(f"top_measure: {len(failures)} failures")
print("top_measure: clean")
