# ----------------------------------------------------------------------------
# top_picture.py    PNG of the placed prec_top by unit
# ----------------------------------------------------------------------------

import struct
import sys
import zlib

import odb

database_path, picture_path = sys.argv[1:3]
microns_per_pixel = 0.5

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron() * microns_per_pixel
die = block.getDieArea()
width = int(die.xMax() / scale) + 1
height = int(die.yMax() / scale) + 1

# Colours
background = (255, 255, 255)
outside = (205, 205, 205)
colours = {
    "slice": (150, 160, 175),
    "u_input": (40, 110, 200),
    "u_read": (215, 110, 30),
    "u_regs": (40, 160, 70),
    "other": (140, 60, 170),
    "physical": (235, 235, 225),
    "clock": (20, 20, 20),
    "pin": (220, 20, 20),
}

pixels = [bytearray(bytes(background) * width) for _ in range(height)]


def fill(box, colour):
    x1 = max(0, int(box.xMin() / scale))
    x2 = min(width - 1, max(x1, int((box.xMax() - 1) / scale)))
    y1 = max(0, int(box.yMin() / scale))
    y2 = min(height - 1, max(y1, int((box.yMax() - 1) / scale)))
    for y in range(y1, y2 + 1):
        row = pixels[height - 1 - y]
        row[3 * x1:3 * (x2 + 1)] = bytes(colour) * (x2 - x1 + 1)


# Notch, from its obstructions
for obstruction in block.getObstructions():
    fill(obstruction.getBBox(), outside)

# Cells by unit, with taps, fill and decaps faint and drawn first, and the
# clock trunk, taps and leaf buffers drawn last
def is_physical(master):
    return master.getType().startswith(("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")) or \
        master.getName().startswith(("FILLER", "DECAP"))


def is_clock(inst):
    return inst.getName().startswith(("clock_", "clkbuf_"))


def drawing_order(inst):
    return (not is_physical(inst.getMaster()), is_clock(inst))


for inst in sorted(block.getInsts(), key=drawing_order):
    master = inst.getMaster()
    if master.getName() == "prec_slice":
        colour = colours["slice"]
    elif is_physical(master):
        colour = colours["physical"]
    elif is_clock(inst):
        colour = colours["clock"]
    else:
        colour = colours.get(inst.getName().split(".")[0], colours["other"])
    fill(inst.getBBox(), colour)

# Signal pins, widened to stay visible
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        grown = odb.Rect(box.xMin() - int(scale), box.yMin() - int(scale), box.xMax() + int(scale), box.yMax() + int(scale))
        fill(grown, colours["pin"])

# PNG, eight-bit RGB without filtering
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
