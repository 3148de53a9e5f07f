# ----------------------------------------------------------------------------
# slice_floorplan_check.py    Slice macros, pins and taps against the plan
# ----------------------------------------------------------------------------

import bisect
import os
import sys

import odb

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def microns(value):
    return round(float(value) * 1000)


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
grid = tech.getManufacturingGrid()

# ============================================================================
# Macros
# ============================================================================

channel = microns(os.environ["SLICE_FP_SRAM_CHANNEL"])
site_width = block.getRows()[0].getSite().getWidth()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
boxes = {macro.getName(): macro.getBBox() for macro in macros}

for macro in macros:
    name = macro.getName()
    box = boxes[name]
    if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fault(f"macro {name} is {macro.getPlacementStatus()}, not fixed")
    if macro.getOrient() not in ("R0", "MY"):
        fault(f"macro {name} stands in {macro.getOrient()}")
    if box.xMin() % grid or box.yMin() % grid:
        fault(f"macro {name} is off the manufacturing grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fault(f"macro {name} leaves the core")
    for other in macros:
        if other.getName() <= name:
            continue
        them = boxes[other.getName()]
        if min(box.xMax(), them.xMax()) > max(box.xMin(), them.xMin()) and \
                min(box.yMax(), them.yMax()) > max(box.yMin(), them.yMin()):
            fault(f"macros {name} and {other.getName()} overlap")

    # The pin edge is where the signal pins lie, and it must face a channel
    pins = [iterm.getBBox() for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
    west = sum(pin.xMin() - box.xMin() < box.xMax() - pin.xMax() for pin in pins) > len(pins) // 2
    if west:
        neighbours = [boxes[n].xMax() for n in boxes if n != name and boxes[n].xMax() <= box.xMin()
                      and boxes[n].yMax() > box.yMin() and boxes[n].yMin() < box.yMax()]
        free = box.xMin() - max(neighbours, default=core.xMin())
    else:
        neighbours = [boxes[n].xMin() for n in boxes if n != name and boxes[n].xMin() >= box.xMax()
                      and boxes[n].yMax() > box.yMin() and boxes[n].yMin() < box.yMax()]
        free = min(neighbours, default=core.xMax()) - box.xMax()
    if free < channel - site_width:
        fault(f"macro {name} has its pins {'west' if west else 'east'} on a gap of {free / 1000:.3f} um")
    shared = neighbours and free < 2 * channel
    if shared and free > channel:
        fault(f"macro {name} shares a channel of {free / 1000:.3f} um")
    print(f"macro {name:32} {macro.getOrient():3} pins {'west' if west else 'east'}, channel {free / 1000:.3f} um")

# ============================================================================
# Pins
# ============================================================================

layers = os.environ["SLICE_FP_PIN_LAYERS"].split()
placed = {layer: [] for layer in layers}
signal_ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_ports += 1
    shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not shapes:
        fault(f"port {bterm.getName()} has no pin")
    for box in shapes:
        layer = box.getTechLayer().getName()
        if layer not in layers:
            fault(f"port {bterm.getName()} is on {layer}")
            continue
        if box.yMax() != die.yMax() or box.xMin() < die.xMin() or box.xMax() > die.xMax():
            fault(f"port {bterm.getName()} is off the north edge")
        origin, _, step = block.findTrackGrid(box.getTechLayer()).getGridPatternX(0)
        centre = (box.xMin() + box.xMax()) // 2
        if (centre - origin) % step:
            fault(f"port {bterm.getName()} is off the {layer} tracks")
        placed[layer].append(centre)

for layer, centres in placed.items():
    centres.sort()
    pitch = tech.findLayer(layer).getPitch()
    for left, right in zip(centres, centres[1:]):
        if right - left < pitch:
            fault(f"two {layer} pins {(right - left) / 1000:.3f} um apart at x {left / 1000:.3f}")
print(f"pins: {signal_ports} signal ports, " + ", ".join(f"{len(c)} on {layer}" for layer, c in placed.items()))

# ============================================================================
# Taps
# ============================================================================

# A cell must be within reach of a tap along both wells, and a row shares
# one well with the row above and the other with the row below
reach = microns(os.environ["KIT_TAP_REACH"])
tap_master = os.environ["TAP_CELL"]
height = block.getRows()[0].getSite().getHeight()
taps = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == tap_master:
        box = inst.getBBox()
        taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) // 2)
for centres in taps.values():
    centres.sort()


# Greatest distance from a point of the row to its nearest tap
def farthest(low, high, centres):
    if not centres:
        return None
    worst = 0
    middles = [(a + b) // 2 for a, b in zip(centres, centres[1:]) if low <= (a + b) // 2 <= high]
    for x in [low, high] + middles:
        index = bisect.bisect_left(centres, x)
        worst = max(worst, min(abs(x - centres[i]) for i in (index - 1, index) if 0 <= i < len(centres)))
    return worst


rows = block.getRows()
beyond = 0
for row in rows:
    box = row.getBBox()
    for side in (height, -height):
        centres = sorted(taps.get(box.yMin(), []) + taps.get(box.yMin() + side, []))
        distance = farthest(box.xMin(), box.xMax(), centres)
        if distance is None or distance > reach:
            beyond += 1
            away = "no tap" if distance is None else f"{distance / 1000:.1f} um from a tap"
            fault(f"row {row.getName()} at y {box.yMin() / 1000:.3f} has a well {away}")
            break
print(f"taps: {sum(len(c) for c in taps.values())} in {len(rows)} rows, {beyond} rows beyond {reach / 1000:.0f} um")

# ============================================================================
# Verdict
# ============================================================================

if faults:
    sys.exit(f"slice_floorplan_check: {len(faults)} faults")
print("slice_floorplan_check: clean")
