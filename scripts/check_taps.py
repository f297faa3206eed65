# ============================================================================
# check_taps.py   Supply taps and the fuse keep-out on a layout
# ============================================================================

import os
import sys
from collections import defaultdict

import odb

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

TAP_LAYER   = "TopMetal2"
CUT_LAYER   = "TopVia2"
NORTH_TAPS  = 3
SOUTH_TAPS  = 2
MIN_WIDTH   = 10.0
MIN_CUTS    = 10
# The fuse bank is a fifth of the block width on a side, with a 10 um halo
KEEPOUT_SHARE = 0.2
KEEPOUT_HALO  = 10.0

PLATFORM = os.environ.get("PLATFORM_DIR", "")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def give_up(text):
    print("FAIL: " + text)
    print("check_taps FAIL: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if len(sys.argv) != 2:
    give_up("usage: check_taps.py LAYOUT.def")
def_file = sys.argv[1]

db = odb.dbDatabase.create()
for lef in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in MACROS]:
    path = os.path.join(PLATFORM, "lef", lef)
    if not os.path.isfile(path):
        give_up(f"no {lef} under PLATFORM_DIR ({PLATFORM or 'not set'})")
    odb.read_lef(db, path)
if not os.path.isfile(def_file):
    give_up(f"no layout {def_file}")
if odb.read_def(db.getTech(), def_file) is None:
    give_up(f"cannot read {def_file}")
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / unit


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


width = um(die.xMax() - die.xMin())
side = KEEPOUT_SHARE * width + KEEPOUT_HALO
keepout = (um(die.xMin()), um(die.yMin()), um(die.xMin()) + side, um(die.yMin()) + side)
print(f"die {width:.2f} x {um(die.yMax() - die.yMin()):.2f} um, "
      f"keep-out {keepout[0]:.0f} to {keepout[2]:.0f} by {keepout[1]:.0f} to {keepout[3]:.0f} um")

rails = defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        rails[net.getSigType()].append(net)
for kind in ("POWER", "GROUND"):
    if len(rails[kind]) != 1:
        fault(f"{len(rails[kind])} nets of USE {kind}, not one")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

print(f"{'net':<5} {'edge':<6} {'x0':>9} {'x1':>9} {'width':>7} {'cuts':>5}")
for kind in ("POWER", "GROUND"):
    for net in rails[kind]:
        name = net.getName()
        straps, cuts = [], []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    for shape in via.getBoxes():
                        if shape.getTechLayer().getName() == CUT_LAYER:
                            cuts.append((um(x + shape.xMin()), um(y + shape.yMin()),
                                         um(x + shape.xMax()), um(y + shape.yMax())))
                elif sbox.getTechLayer().getName() == TAP_LAYER:
                    straps.append((um(sbox.xMin()), um(sbox.yMin()), um(sbox.xMax()), um(sbox.yMax())))

        pins = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.append((box.getTechLayer().getName(),
                                 (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))))
        if not pins:
            fault(f"{name} has no pin")

        edges = defaultdict(int)
        for layer, box in pins:
            if box[3] == um(die.yMax()):
                edge = "north"
            elif box[1] == um(die.yMin()):
                edge = "south"
            else:
                edge = "other"
            # A tap is fed only through its own cuts, which must lie under
            # metal of the net at the pin
            backing = [strap for strap in straps if overlap(strap, box)]
            under = [cut for cut in cuts
                     if any(strap[0] <= cut[0] and cut[2] <= strap[2] and
                            strap[1] <= cut[1] and cut[3] <= strap[3] for strap in backing)]
            tap_width = box[2] - box[0]
            print(f"{name:<5} {edge:<6} {box[0]:9.2f} {box[2]:9.2f} {tap_width:7.2f} {len(under):5d}")
            if layer != TAP_LAYER:
                fault(f"{name} pin at x {box[0]:.2f} is on {layer}, not {TAP_LAYER}")
                continue
            if edge == "other":
                fault(f"{name} pin at ({box[0]:.2f}, {box[1]:.2f}) is on neither the north nor the south edge")
                continue
            edges[edge] += 1
            if tap_width < MIN_WIDTH:
                fault(f"{name} {edge} tap at x {box[0]:.2f} is {tap_width:.2f} um wide, under {MIN_WIDTH} um")
            if edge == "south" and box[0] < keepout[2]:
                fault(f"{name} south tap at x {box[0]:.2f} starts west of the keep-out's edge at {keepout[2]:.0f} um")
            if not backing:
                fault(f"{name} {edge} tap at x {box[0]:.2f} has no {TAP_LAYER} wire of its net")
            elif len(under) < MIN_CUTS:
                fault(f"{name} {edge} tap at x {box[0]:.2f} has {len(under)} {CUT_LAYER} cuts, under {MIN_CUTS}")
        for edge, wanted in (("north", NORTH_TAPS), ("south", SOUTH_TAPS)):
            if edges[edge] != wanted:
                fault(f"{name} has {edges[edge]} taps on the {edge} edge, not {wanted}")

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

inside = defaultdict(int)
first = {}
for kind in ("POWER", "GROUND"):
    for net in rails[kind]:
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (um(sbox.xMin()), um(sbox.yMin()), um(sbox.xMax()), um(sbox.yMax()))
                if overlap(box, keepout):
                    layer = "via" if sbox.isVia() else sbox.getTechLayer().getName()
                    inside[(net.getName(), layer)] += 1
                    first.setdefault((net.getName(), layer), box)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if overlap((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())), keepout):
                        inside[(net.getName(), "pin")] += 1
for (name, layer), count in sorted(inside.items()):
    box = first.get((name, layer))
    where = f", first at ({box[0]:.2f}, {box[1]:.2f})" if box else ""
    fault(f"{count} {name} shapes on {layer} inside the keep-out{where}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if faults:
    print(f"check_taps FAIL: {len(faults)} faults, first: {faults[0]}")
    sys.exit(1)
print(f"check_taps PASS: {NORTH_TAPS} north and {SOUTH_TAPS} south taps on each rail, "
      f"none under {MIN_WIDTH:.0f} um or {MIN_CUTS} cuts, keep-out clear")
