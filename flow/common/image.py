# Picture of a stage's database (openroad -python; environment: BUILD_DIR, STAGE, IMAGE)
#
# Drawn by hand into a PNG, because openroad's save_image wrote no file here,
# with a virtual display or without one.
import os
import struct
import zlib

import odb
from openroad import Design, Tech

WIDTH = 800
BACKGROUND = (255, 255, 255)
COLOURS = {
    "cell": (120, 150, 200),
    "flop": (40, 80, 160),
    "tap": (200, 200, 200),
    "memory": (230, 170, 60),
    "pin": (210, 30, 30),
    "outline": (0, 0, 0),
}

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["BUILD_DIR"], os.environ["STAGE"] + ".odb"))
block = design.getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * WIDTH) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, grow=0):
    left = max(0, int((x0 - die.xMin()) * scale) - grow)
    right = min(WIDTH - 1, int((x1 - die.xMin()) * scale) + grow)
    top = max(0, height - 1 - int((y1 - die.yMin()) * scale) - grow)
    bottom = min(height - 1, height - 1 - int((y0 - die.yMin()) * scale) + grow)
    for row in range(top, bottom + 1):
        line = pixels[row]
        for column in range(left, right + 1):
            line[3 * column:3 * column + 3] = bytes(colour)


# Cells first, memories over them, pins last
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        continue
    name = master.getName()
    kind = "tap" if name.startswith("TAP") else "flop" if name.startswith("SDF") else "cell"
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[kind])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["outline"])
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["memory"], grow=-1)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["pin"], grow=1)
for row in (0, height - 1):
    pixels[row][:] = bytes(COLOURS["outline"] * WIDTH)
for line in pixels:
    line[0:3] = line[-3:] = bytes(COLOURS["outline"])

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["IMAGE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"image: {os.environ['IMAGE']}, {WIDTH} x {height}")
