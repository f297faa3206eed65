# ============================================================================
# activ_budget.py   Where the filled layout's Activ lies, and what the kit's
#                   Activ density minimums would ask of the rest of the die
# ============================================================================
#
# The kit's density rules (Process specification section 5.6, AFil.g and
# AFil.g2) judge Activ over the whole die and over every window of 800 um
# stepped by half a window. This script does not judge those rules: the
# sign-off run does. It splits the Activ of a filled GDS into three parts,
# the fuse keep-out, the memories and the rest of the die (rows and
# channels), and for each rule's minimum gives the density that the rest
# would need. It also lists the rows' filler and decap cells, and gives the
# most that their sites could hold if each held Activ at the density of the
# kit's densest decap cell, or of its densest cell of any kind (an upper
# bound, since such a site only takes filler or decap cells).
#
# It fails when an input is missing or empty: no Activ, no memory or no
# filler or decap instance in the layout, a keep-out outside the die, a kit cell
# library without cells, or a rule value missing from the kit's rule file.

import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="filled GDS of the block")
parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--macro", action="append", default=[], help="memory cell name")
parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
parser.add_argument("--filler-prefix", default="sg13g2_fill_")
parser.add_argument("--decap-prefix", default="sg13g2_decap_")
args = parser.parse_args()
SITE_PREFIXES = (args.filler_prefix, args.decap_prefix)

ACTIV = [(1, 0), (1, 20), (1, 22)]   # drawing, mask and filler, as the kit's deck joins them
BOUNDARY = (189, 4)                  # cell outline


def fail(text):
    print(f"FAIL: {text}")
    print("activ_budget FAIL")
    sys.exit(1)


for path in (args.gds, args.cells, args.rules):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
if not args.macro:
    fail("no memory cell named (--macro)")

try:
    rules = json.load(open(args.rules))["drc_rules"]
    global_min = float(rules["AFil_g"])
    global_max = float(rules["AFil_g1"])
    window_min = float(rules["AFil_g2"])
    window = float(rules["AFil_g_w"])
except (KeyError, ValueError, json.JSONDecodeError) as error:
    fail(f"the rule file {args.rules} gives no AFil.g, AFil.g1, AFil.g2 or window value ({error})")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def area(region):
    return region.area() * dbu * dbu


def activ_of(cell, source=layout):
    region = db.Region()
    for layer, datatype in ACTIV:
        index = source.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()


def outline_of(cell, source=layout):
    index = source.find_layer(*BOUNDARY)
    if index is None:
        return None
    region = db.Region(cell.begin_shapes_rec(index)).merged()
    return region if not region.is_empty() else None


boundary = outline_of(top)
die = boundary if boundary is not None else db.Region(top.bbox())
die_box = die.bbox()
try:
    x0, y0, x1, y1 = (float(value) for value in args.keepout.split())
except ValueError:
    fail(f"the keep-out '{args.keepout}' is not four numbers")
keepout = db.Region(db.DBox(x0, y0, x1, y1).to_itype(dbu))
if x1 <= x0 or y1 <= y0 or not (keepout - die).is_empty():
    fail(f"the keep-out {args.keepout} is empty or reaches outside the die")

activ = activ_of(top)
if activ.is_empty():
    fail("the layout holds no Activ")

# Memories and fillers, from the top cell's instances
memories = db.Region()
fillers = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in args.macro:
        memories.insert(instance.bbox())
    elif name.startswith(SITE_PREFIXES):
        fillers.setdefault(name, [0, instance.cell])[0] += 1
memories = memories.merged()
if memories.is_empty():
    fail(f"no instance of {', '.join(args.macro)} in the layout")
if not fillers:
    fail(f"no filler or decap cell ({args.filler_prefix}*, {args.decap_prefix}*) in the layout")

rest = die - memories - keepout
parts = [("keep-out", keepout), ("memories", memories), ("rest", rest)]
die_area = area(die)
activ_area = area(activ)

print(f"activ_budget: {args.gds}")
print(f"kit rule values: AFil.g {global_min:.0%} global minimum, AFil.g1 {global_max:.0%} "
      f"global maximum, AFil.g2 {window_min:.0%} minimum in every {window:g} um window")
print(f"die {die_area:,.0f} um2, Activ {activ_area:,.0f} um2 ({activ_area / die_area:.2%})")
print(f"{'part':10} {'area um2':>12} {'of die':>7} {'Activ um2':>12} {'Activ':>7}")
split = {}
for name, region in parts:
    part_activ = area(activ & region)
    split[name] = (area(region), part_activ)
    print(f"{name:10} {area(region):>12,.0f} {area(region) / die_area:>7.1%} "
          f"{part_activ:>12,.0f} {part_activ / max(area(region), 1e-9):>7.1%}")

# AFil.g: what the rest would need with the keep-out empty and the memories as they are
need = global_min * die_area - split["memories"][1] - split["keep-out"][1]
short = need - split["rest"][1]
print(f"AFil.g: for {global_min:.0%} the rest would need {need:,.0f} um2 of Activ, "
      f"{need / split['rest'][0]:.1%} of its area, against {split['rest'][1] / split['rest'][0]:.1%} now "
      + (f"({short:,.0f} um2 short)" if short > 0 else f"({-short:,.0f} um2 to spare)"))

# The kit's cells: Activ over the cell outline
cells = db.Layout()
cells.read(args.cells)
density = {}
for cell in cells.each_cell():
    outline = outline_of(cell, cells)
    if outline is None or not cell.name.startswith("sg13g2_"):
        continue
    density[cell.name] = area(activ_of(cell, cells) & outline) * (cells.dbu / dbu) ** 2 \
        / (area(outline) * (cells.dbu / dbu) ** 2)
if not density:
    fail(f"no cell with an outline ({BOUNDARY[0]}/{BOUNDARY[1]}) in {args.cells}")
densest = max(density, key=density.get)
decaps = sorted(name for name in density if name.startswith(args.decap_prefix))
print(f"kit cells read: {len(density)}; densest in Activ: {densest} at {density[densest]:.1%} "
      f"of its outline; decap cells: "
      + (", ".join(f"{name} {density[name]:.1%}" for name in decaps) or "none"))

# Filler and decap cells: their sites, their Activ, and the upper bound
site_area = 0.0
filler_activ = 0.0
print(f"{'site cell':16} {'count':>8} {'site um2':>9} {'Activ um2':>10} {'Activ':>7}")
for name in sorted(fillers):
    count, cell = fillers[name]
    outline = outline_of(cell)
    if outline is None:
        fail(f"the cell {name} has no outline ({BOUNDARY[0]}/{BOUNDARY[1]}) in the layout")
    site = area(outline)
    own = area(activ_of(cell) & outline)
    site_area += count * site
    filler_activ += count * own
    print(f"{name:16} {count:>8,} {site:>9.2f} {own:>10.2f} {own / site:>7.1%}")
print(f"filler and decap sites: {site_area:,.0f} um2 ({site_area / die_area:.1%} of the die) "
      f"holding {filler_activ:,.0f} um2 of Activ ({filler_activ / site_area:.1%})")
for label, fraction in [(f"the densest decap cell ({decaps[-1] if decaps else 'none'})",
                         max((density[name] for name in decaps), default=0.0)),
                        (f"the densest kit cell ({densest})", density[densest])]:
    gain = max(0.0, fraction * site_area - filler_activ)
    print(f"bound: every such site at {label}'s {fraction:.1%} adds at most {gain:,.0f} um2, "
          f"global {(activ_area + gain) / die_area:.2%} against {global_min:.0%}")

# AFil.g2: the windows that the keep-out reaches, on the kit's grid from the die's corner
print(f"AFil.g2: {window:g} um windows stepped by {window / 2:g} um that the keep-out reaches")
step = window / 2
x = die_box.left * dbu
while x < x1:
    y = die_box.bottom * dbu
    while y < y1:
        box = db.Region(db.DBox(x, y, x + window, y + window).to_itype(dbu)) & die
        window_area = area(box)
        if window_area > 0 and not (box & keepout).is_empty():
            in_keepout = area(box & keepout)
            window_activ = area(activ & box)
            fixed = area(activ & box & memories) + area(activ & box & keepout)
            free = area(box & rest)
            wanted = (window_min * window_area - fixed) / free if free > 0 else float("inf")
            print(f"window ({x:g},{y:g}): keep-out {in_keepout / window_area:.1%}, "
                  f"memories {area(box & memories) / window_area:.1%}, Activ {window_activ / window_area:.2%}; "
                  f"for {window_min:.0%} its rest would need {wanted:.1%} Activ, "
                  f"against {area(activ & box & rest) / free:.1%} now")
        y += step
    x += step
print("activ_budget done")
