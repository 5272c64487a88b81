# ============================================================================
# stream.py : DEF to GDS with the kit's layer map
# ============================================================================
import os
import re
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
top = os.environ["DESIGN_TOP"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
technology = os.path.join(kit, "libs.tech/klayout/tech")
macros = os.environ["MACROS"].split()

lefs = [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "libs.ref/sg13g2_sram/lef", macro + ".lef") for macro in macros]
cell_gds = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "libs.ref/sg13g2_sram/gds", macro + ".gds") for macro in macros]

# LEF paths
# The technology file names LEF files relative to the DEF's folder, and vias
# from a LEF that is not found are dropped with a warning only. Every LEF
# is therefore given here by its absolute path.
technology_file = db.Technology()
technology_file.load(os.path.join(technology, "sg13g2.lyt"))
options = technology_file.load_layout_options
options.lefdef_config.map_file = os.path.join(technology, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs

layout = db.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top_index = layout.cell(top).cell_index()

# Cell views
# The DEF reader leaves each cell as its LEF outline. Those are emptied and
# the kit's layouts read over them, the vias excepted.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts hold a few bit-cell frames that are empty by design.
frames = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA_") and not frames.match(cell.name)]
if empty:
    print("stream: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

output.write(os.path.join(flow_dir, "final.gds"))
print(f"stream: {output.cells()} cells written to final.gds")
