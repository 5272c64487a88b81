# ============================================================================
# handoff_gds.py : GDS of the block read back in KLayout
# ============================================================================
import sys

import klayout.db as db

path, top = sys.argv[1], sys.argv[2]


def result(verdict, text):
    print(f"{'gds':<14} {verdict}  {text}")


try:
    layout = db.Layout()
    layout.read(path)
except Exception as error:
    result("FAIL", f"{path}: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    result("FAIL", f"top cells {', '.join(tops) or 'none'}, expected {top}")
    sys.exit(1)

box = layout.top_cell().dbbox()
if box.empty():
    result("FAIL", f"{top} is empty")
    sys.exit(1)
result("PASS", f"{top}.gds: top cell {top}, {layout.cells()} cells, "
       f"extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")
