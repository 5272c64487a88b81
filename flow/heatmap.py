# ============================================================================
# heatmap.py : routing congestion map from an OpenROAD heat-map dump
# ============================================================================
import csv
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = 2.0

tiles = []
with open(source) as handle:
    for row in csv.reader(handle):
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
        except ValueError:
            continue
        tiles.append((x0, y0, x1, y1, value))
if not tiles:
    sys.exit("heatmap: no tiles in " + source)

width = int(max(tile[2] for tile in tiles) / scale) + 1
height = int(max(tile[3] for tile in tiles) / scale) + 1
peak = max(max(tile[4] for tile in tiles), 100.0)


# Blue below half the capacity, through green and yellow to red at full.
def colour(value):
    share = min(value / peak, 1.0)
    if share < 0.5:
        return (0, int(255 * share * 2), int(255 * (1 - share * 2)))
    return (int(255 * (share - 0.5) * 2), int(255 * (1 - (share - 0.5) * 2)), 0)


pixels = [[(255, 255, 255)] * width for _ in range(height)]
for x0, y0, x1, y1, value in tiles:
    rgb = colour(value)
    for y in range(int(y0 / scale), min(int(y1 / scale) + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(int(x0 / scale), min(int(x1 / scale) + 1, width)):
            row[x] = rgb

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"heatmap: {len(tiles)} tiles, peak {peak:.0f}%, {width} x {height} pixels")
