# ----------------------------------------------------------------------------
# slice_floorplan.py    SRAM row and north-edge pins of the slice
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb


def setting(name):
    return os.environ[name]


def microns(value):
    return round(float(value) * 1000)


def snap_up(value, grid):
    return -(-value // grid) * grid


def bus_order(bterm):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bterm.getName())
    if match:
        return (match.group(1), int(match.group(2)))
    return (bterm.getName(), -1)


input_db, output_db = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()

# ============================================================================
# SRAM row
# ============================================================================

# Two SRAMs share each channel, the one on the west mirrored (MY) so that its
# pin edge faces east. Pairs stand back to back, and an odd last SRAM is
# mirrored too and faces the open core to the east.
srams = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == setting("SLICE_FP_SRAM_MASTER")),
    key=lambda inst: inst.getName(),
)
if not srams:
    sys.exit("slice_floorplan: no SRAM found")

site_width = block.getRows()[0].getSite().getWidth()
channel = microns(setting("SLICE_FP_SRAM_CHANNEL"))
back = microns(setting("SLICE_FP_SRAM_BACK"))
halo = microns(setting("SLICE_FP_SRAM_HALO"))

# 2.16 um is the least step that keeps the macro on the rows and its M4 pins
# on the M4 tracks. In x a channel is rounded down to the sites, so that it
# never exceeds its limit, and the gap between backs is rounded up.
row_y = snap_up(core.yMin(), 2160)
x = core.xMin()
orientations = []
for index, sram in enumerate(srams):
    orient = "MY" if index % 2 == 0 else "R0"
    sram.setOrient(orient)
    sram.setLocation(x, row_y)
    sram.setPlacementStatus("FIRM")
    if sram.getHalo() is None:
        odb.dbBox_create(sram, halo, halo, halo, halo)
    orientations.append(orient)
    right = x + sram.getMaster().getWidth()
    if orient == "MY":
        x = core.xMin() + (right + channel - core.xMin()) // site_width * site_width
    else:
        x = core.xMin() + snap_up(right + back - core.xMin(), site_width)

last = srams[-1].getBBox()
open_east = core.xMax() - last.xMax()
if orientations[-1] == "MY" and open_east < channel:
    sys.exit(f"slice_floorplan: {open_east / 1000:.2f} um east of the last SRAM, less than a channel")
if last.xMax() > core.xMax() or last.yMax() > core.yMax():
    sys.exit("slice_floorplan: the SRAM row does not fit the core")

for sram in srams:
    box = sram.getBBox()
    print(f"sram {sram.getName():32} {sram.getOrient():3} x {box.xMin() / 1000:8.3f} .. {box.xMax() / 1000:8.3f}"
          f"  y {box.yMin() / 1000:7.3f} .. {box.yMax() / 1000:7.3f}")
channels = [srams[i + 1].getBBox().xMin() - srams[i].getBBox().xMax() for i in range(0, len(srams) - 1, 2)]
print("sram channels " + ", ".join(f"{width / 1000:.3f}" for width in channels)
      + f" um, open core east of the row {open_east / 1000:.3f} um")

# ============================================================================
# Pins
# ============================================================================

groups = setting("SLICE_FP_PIN_GROUPS").split()
members = {group: [] for group in groups}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((group for group in groups if bterm.getName().startswith(group)), None)
    if group is None:
        sys.exit(f"slice_floorplan: port {bterm.getName()} belongs to no pin group")
    members[group].append(bterm)

sequence = []
for group in groups:
    sequence.extend((group, bterm) for bterm in sorted(members[group], key=bus_order))

layers = [tech.findLayer(name) for name in setting("SLICE_FP_PIN_LAYERS").split()]
pitch = microns(setting("SLICE_FP_PIN_PITCH"))
gap = microns(setting("SLICE_FP_PIN_GAP"))
depth = microns(setting("SLICE_FP_PIN_DEPTH"))

offsets = []
offset = 0
for position, (group, bterm) in enumerate(sequence):
    if position and sequence[position - 1][0] != group:
        offset += gap
    offsets.append(offset)
    offset += pitch

# core_clk sits at the middle of the edge, so that the top's clock trunk
# enters every copy at the same point
clock_index = next(index for index, (_, bterm) in enumerate(sequence) if bterm.getName() == "core_clk")
start = (die.xMin() + die.xMax()) // 2 - offsets[clock_index]
if start + offsets[0] < die.xMin() + pitch or start + offsets[-1] > die.xMax() - pitch:
    sys.exit("slice_floorplan: the pins do not fit the north edge")

for position, (group, bterm) in enumerate(sequence):
    layer = layers[position % len(layers)]
    origin, _, step = block.findTrackGrid(layer).getGridPatternX(0)
    centre = origin + round((start + offsets[position] - origin) / step) * step
    half = layer.getWidth() // 2
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, centre - half, die.yMax() - depth, centre + half, die.yMax())
    pin.setPlacementStatus("FIRM")

first = start + offsets[0]
print(f"pins {len(sequence)} on the north edge, x {first / 1000:.3f} .. {(start + offsets[-1]) / 1000:.3f} um")
for group in groups:
    print(f"  {group:12} {len(members[group]):4}")

odb.write_db(db, output_db)
