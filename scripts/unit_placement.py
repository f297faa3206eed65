# ============================================================================
# unit_placement.py   Where each unit's cells lie in a layout
# ============================================================================

import os
import re
import sys

import odb

PLATFORM = os.environ["PLATFORM_DIR"]
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

if len(sys.argv) != 2:
    print("usage: unit_placement.py LAYOUT.def")
    sys.exit(1)

db = odb.dbDatabase.create()
for lef in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in MACROS]:
    odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
if not os.path.isfile(sys.argv[1]) or odb.read_def(db.getTech(), sys.argv[1]) is None \
        or db.getChip() is None:
    print("FAIL: cannot read " + sys.argv[1])
    sys.exit(1)
block = db.getChip().getBlock()
unit = float(block.getDbUnitsPerMicron())

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Synthesis keeps the unit in the names of registers and clock gates only,
# so those mark where a unit lies; banks and channels are grouped as arrays
# and the remaining logic is counted apart
UNIT = re.compile(r"^\\?(g_bank|g_chan|u_[a-z_]+)")
SKIP = re.compile(r"sg13g2_(fill|decap|antenna)")

cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or SKIP.match(master.getName()):
        continue
    match = UNIT.match(inst.getName())
    name = match.group(1) if match else "(unnamed logic)"
    x, y = inst.getLocation()
    area = master.getWidth() * master.getHeight() / unit / unit
    cells.setdefault(name, []).append((x / unit, y / unit, area))

if not cells:
    print("FAIL: no placed cells in " + sys.argv[1])
    sys.exit(1)


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


print(f"{'unit':<20} {'cells':>6} {'area_um2':>9} {'x_um':>7} {'y_um':>7}   "
      f"{'x from':>7} {'to':>7} {'y from':>7} {'to':>7}")
for name in sorted(cells, key=lambda key: -len(cells[key])):
    entries = cells[name]
    area = sum(entry[2] for entry in entries)
    xs = [entry[0] for entry in entries]
    ys = [entry[1] for entry in entries]
    print(f"{name:<20} {len(entries):>6} {area:>9.0f} {sum(xs) / len(xs):>7.0f} {sum(ys) / len(ys):>7.0f}   "
          f"{quantile(xs, 0.1):>7.0f} {quantile(xs, 0.9):>7.0f} {quantile(ys, 0.1):>7.0f} {quantile(ys, 0.9):>7.0f}")
print("x and y are the mean position of the named cells; the spans hold the middle 80% of them")
