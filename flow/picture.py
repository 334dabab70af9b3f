# Layout picture of a database: macros and partitions in blue, standard cells
# in grey, flip-flops in green, pins in yellow. Taps and endcaps are left out.
# Run as: openroad -python -exit flow/picture.py DATABASE PICTURE.png [WIDTH]
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray(b"\x10\x10\x18" * width * height)


def fill(box, colour, frame=None):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = frame and (x in (x0, x1) or y in (y0, y1))
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = frame if edge else colour


for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("TAPCELL"):
        continue
    if master.isBlock():
        fill(inst.getBBox(), b"\x20\x38\x80", b"\x60\x90\xff")
    elif name.startswith(("SDF", "DFF")):
        fill(inst.getBBox(), b"\x40\xb0\x60")
    else:
        fill(inst.getBBox(), b"\x90\x98\xa8")

for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
            fill(grown, b"\xff\xd0\x40")

rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")):
        picture.write(struct.pack(">I", len(data)) + kind + data)
        picture.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
