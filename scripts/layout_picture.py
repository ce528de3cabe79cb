import struct
import sys
import zlib

import numpy as np
import odb

UNIT_COLOURS = {
    "u_capture": (31, 119, 180),
    "u_fft": (255, 127, 14),
    "u_specbuf": (44, 160, 44),
    "u_xspec": (214, 39, 40),
    "u_regress": (148, 103, 189),
    "u_packet": (140, 86, 75),
}
OTHER = (190, 190, 190)
MACRO = (90, 90, 90)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
scale = width / die.dx()
height = int(die.dy() * scale)
image = np.full((height, width, 3), 255, dtype=np.uint8)

# CELLS, THEN MACROS ON TOP
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
for inst in instances:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    y0 = min(y1 - 1, height - int((box.yMax() - die.yMin()) * scale))
    master = inst.getMaster()
    if master.isBlock():
        colour = MACRO
    elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        unit = inst.getName().split("/")[0].split(".")[0]
        colour = UNIT_COLOURS.get(unit, OTHER)
    image[max(y0, 0):y1, max(x0, 0):x1] = colour

write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]} ({width} x {height})")
