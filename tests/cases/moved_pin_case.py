# ----------------------------------------------------------------------------
# moved_pin_case.py    Top database with one pin moved along its edge
# ----------------------------------------------------------------------------

import sys

import odb

if len(sys.argv) != 5:
    sys.exit("usage: moved_pin_case.py INPUT OUTPUT PIN TRACKS")
source, target, pin_name, tracks = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

term = block.findBTerm(pin_name)
if term is None:
    sys.exit(f"moved_pin_case: no pin {pin_name}")
boxes = [(pin, box) for pin in term.getBPins() for box in pin.getBoxes()]
if len(boxes) != 1:
    sys.exit(f"moved_pin_case: {pin_name} has {len(boxes)} shapes")
pin, box = boxes[0]
layer = box.getTechLayer()
x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()

# Step along the edge
grid = block.findTrackGrid(layer)
if grid is None:
    sys.exit(f"moved_pin_case: no tracks on {layer.getName()}")
on_vertical_edge = x1 == die.xMin() or x2 == die.xMax()
positions = sorted(set(grid.getGridY() if on_vertical_edge else grid.getGridX()))
if len(positions) < 2:
    sys.exit(f"moved_pin_case: fewer than two tracks on {layer.getName()}")
step = tracks * (positions[1] - positions[0])
dx, dy = (0, step) if on_vertical_edge else (step, 0)

# Replace the shape
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
odb.write_db(db, target)
print(f"moved_pin_case: {pin_name} on {layer.getName()} moved by {step / block.getDbUnitsPerMicron():.3f} um "
      f"({tracks} tracks) along the {'vertical' if on_vertical_edge else 'horizontal'} edge")
