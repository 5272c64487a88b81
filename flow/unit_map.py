# ============================================================================
# unit_map.py : placement picture coloured by unit
# ============================================================================
import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

COLOURS = [
    ("u_pcm_port",      (255, 255, 255)),
    ("u_warp_line",     (230, 60, 60)),
    ("u_warp_fir",      (250, 150, 40)),
    ("u_band_analysis", (240, 220, 40)),
    ("u_coef_unit",     (60, 190, 90)),
    ("u_nn_engine",     (60, 140, 240)),
    ("g_lane",          (150, 90, 230)),
    ("u_weight_path",   (230, 90, 200)),
    ("u_cfg_port",      (60, 220, 220)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
BACKGROUND = (0, 0, 0)
OUTSIDE = (25, 25, 25)
PIXEL_UM = 2.5


def colour_of(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


database, picture = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / PIXEL_UM) + 1
height = int(die.dy() / dbu / PIXEL_UM) + 1
image = [[OUTSIDE] * width for _ in range(height)]

# Rows mark the L
for row in block.getRows():
    box = row.getBBox()
    for y in range(int(box.yMin() / dbu / PIXEL_UM), int(box.yMax() / dbu / PIXEL_UM)):
        for x in range(int(box.xMin() / dbu / PIXEL_UM), int(box.xMax() / dbu / PIXEL_UM)):
            image[y][x] = BACKGROUND

# Instances, macros last so that they stay on top
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    colour = MACRO if master.isBlock() else colour_of(inst.getName())
    x0 = int(box.xMin() / dbu / PIXEL_UM)
    x1 = max(x0 + 1, int(box.xMax() / dbu / PIXEL_UM))
    y0 = int(box.yMin() / dbu / PIXEL_UM)
    y1 = max(y0 + 1, int(box.yMax() / dbu / PIXEL_UM))
    for y in range(y0, min(y1, height)):
        for x in range(x0, min(x1, width)):
            image[y][x] = colour

rows = [[channel for pixel in line for channel in pixel] for line in reversed(image)]
write_png(picture, width, height, rows)
print(f"unit map {picture}: {width} x {height} pixels of {PIXEL_UM} um")
