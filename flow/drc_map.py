# ============================================================================
# drc_map.py : router violations binned over the die
# ============================================================================
import collections
import re
import sys

report, tiles_csv = sys.argv[1], sys.argv[2]
bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0

box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
kind = re.compile(r"violation type: (.+)")

bins = collections.Counter()
layers = collections.Counter()
kinds = collections.Counter()
current = None
count = 0
with open(report) as handle:
    for line in handle:
        found = kind.search(line)
        if found:
            current = found.group(1).strip()
            continue
        found = box.search(line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
        key = (int((x0 + x1) / 2 // bin_um), int((y0 + y1) / 2 // bin_um))
        bins[key] += 1
        layers[found.group(5)] += 1
        kinds[current] += 1
        count += 1
if count == 0:
    sys.exit("drc_map: no violations read from " + report)

with open(tiles_csv, "w") as handle:
    for (column, row), value in bins.items():
        handle.write(f"{column * bin_um},{row * bin_um},{(column + 1) * bin_um},{(row + 1) * bin_um},{value}\n")

print(f"violations: {count}")
print("by layer: " + ", ".join(f"{name} {value}" for name, value in layers.most_common()))
print("by type: " + ", ".join(f"{name} {value}" for name, value in kinds.most_common()))
print(f"densest {bin_um:g} um bins (x, y of the lower-left corner in um):")
for (column, row), value in bins.most_common(15):
    print(f"  {column * bin_um:8.1f} {row * bin_um:8.1f}  {value}")
