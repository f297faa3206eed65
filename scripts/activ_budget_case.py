# ============================================================================
# activ_budget_case.py   Small layouts for the bad-input runs of activ_budget.py
# ============================================================================
#
# A 200 x 100 um die with an Activ box, one memory (cell MEM) and one
# sg13g2_fill_8 instance, each cell with its outline and Activ. Arguments
# after the output name leave parts out: no-filler, no-activ.

import sys

import klayout.db as db

output, leave_out = sys.argv[1], set(sys.argv[2:])
layout = db.Layout()
outline, activ = layout.layer(189, 4), layout.layer(1, 0)
top = layout.create_cell("case_top")
top.shapes(outline).insert(db.DBox(0, 0, 200, 100).to_itype(layout.dbu))
if "no-activ" not in leave_out:
    top.shapes(activ).insert(db.DBox(60, 60, 70, 70).to_itype(layout.dbu))


def cell(name, width, height, activ_box):
    new = layout.create_cell(name)
    new.shapes(outline).insert(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    if "no-activ" not in leave_out:
        new.shapes(activ).insert(db.DBox(*activ_box).to_itype(layout.dbu))
    return new


memory = cell("MEM", 50, 40, (5, 5, 45, 35))
top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(120, 40))))
if "no-filler" not in leave_out:
    filler = cell("sg13g2_fill_8", 3.84, 3.78, (0.2, 0.15, 3.64, 1.03))
    top.insert(db.DCellInstArray(filler.cell_index(), db.DTrans(db.DVector(80, 10))))
layout.write(output)
