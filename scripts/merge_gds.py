# ============================================================================
# merge_gds.py   GDS of the block from its DEF and the cells' GDS
# ============================================================================

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cell_layouts = []
for name in ["sg13g2_stdcell"] + macros:
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", name + ".gds"))
    cell_layouts.append(layout)

# ----------------------------------------------------------------------------
# Block from DEF
# ----------------------------------------------------------------------------

# The LEF gives only the cells' outlines and pins: with resolution mode 2
# every cell takes its drawn layout from the GDS files above.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef")
                    for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

block = db.Layout()
block.read(def_file, options)
top = block.top_cell()

# Every cell that the block places must have drawn shapes of its own or in
# its children
empty = []
for index in top.each_child_cell():
    cell = block.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"FAIL: {len(empty)} placed cells have no layout, such as {empty[:5]}")
    sys.exit(1)

block.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(list(top.each_child_cell()))} cells")
