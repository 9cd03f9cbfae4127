# Placement picture by unit: each standard cell drawn as a dot in its unit's
# colour, the SRAMs in grey, written as a PNG without any imaging library.
# Cells from ABC take the unit of the nearest named cell that they feed
# (flow/cell_units.py).
#
# usage: openroad -python unit_map.py ODB PNG [WIDTH]
import struct
import sys
import zlib

import odb

from cell_units import cell_units

COLOURS = {
    "u_hscale": (0, 150, 0),
    "u_vaccum": (220, 0, 0),
    "u_ctrl": (0, 90, 255),
    "u_rowbuf": (255, 140, 0),
    "u_vinterp": (150, 0, 200),
    "u_hinterp": (200, 0, 140),
    "u_normalize": (0, 180, 180),
    "u_pack": (140, 110, 60),
    "u_regfile": (120, 120, 120),
}
OTHER = (200, 200, 200)
SRAM = (60, 60, 60)

input_odb, output_png = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
db = odb.dbDatabase.create()
odb.read_db(db, input_odb)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


unit = cell_units(block, r"(?:gen_lane\[\d+\]\.u_lane\.)?(u_\w+)")


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[y]
        for x in range(x0, x1 + 1):
            row[x] = colour


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), SRAM)
    elif not master.isFiller() and inst.isPlaced():
        fill(inst.getBBox(), COLOURS.get(unit.get(inst.getId()), OTHER))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output_png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("unit map: " + ", ".join(f"{name} {colour}" for name, colour in COLOURS.items()))
