# ============================================================================
# merge_gds.py   GDS of the block from its DEF and the cells' GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--front-fill", help="filled GDS whose Activ and GatPoly fill cells are added")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = args.def_file, args.gds_file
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

# ----------------------------------------------------------------------------
# Front-end fill
# ----------------------------------------------------------------------------

# Activ and GatPoly fill has no layer in the technology LEF, so the database
# holds only the metal fill. The kit's front-end fill cells are placed in the
# top cell as the filled GDS places them.
FRONT_FILL = {(1, 22), (5, 22)}
if args.front_fill:
    filled = db.Layout()
    filled.read(args.front_fill)
    if filled.dbu != block.dbu or filled.top_cell().name != top.name:
        print(f"FAIL: {args.front_fill} is not a GDS of {top.name} at {block.dbu} um")
        sys.exit(1)
    design_cells = {cell.name for cell in block.each_cell()}
    copies = {}
    placed = 0
    for instance in filled.top_cell().each_inst():
        source = instance.cell
        if source.name in design_cells or source.child_cells() != 0:
            continue
        layers = {(filled.get_info(index).layer, filled.get_info(index).datatype)
                  for index in filled.layer_indexes() if not source.shapes(index).is_empty()}
        if not layers or not layers <= FRONT_FILL:
            continue
        if source.name not in copies:
            target = block.create_cell(source.name)
            for index in filled.layer_indexes():
                target.shapes(block.layer(filled.get_info(index))).insert(source.shapes(index))
            copies[source.name] = target.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copies[source.name]
        top.insert(array)
        placed += instance.size()
    if placed == 0:
        print(f"FAIL: {args.front_fill} has no Activ or GatPoly fill")
        sys.exit(1)
    print(f"front-end fill: {placed} shapes in {len(copies)} cells from {args.front_fill}")

block.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(list(top.each_child_cell()))} cells")
