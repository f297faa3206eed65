# ============================================================================
# fill_gaps.py   Fill of the gaps that the kit's fill leaves, to the kit's rules
# ============================================================================
#
# The kit's fill places its squares on fixed pitches (3.5 um squares every
# 5 um on Metal1 and Metal2, 4 um every 6 um above, 1 um squares in what is
# left, 3.4 um Activ squares every 5 um), and only where a whole pitch box
# is free. Between the supply rails of the cell rows, between routes and
# between the wells' edges it leaves the gaps empty, and the block stays
# under the kit's density minimums. This script runs after the kit's fill,
# on its output, and fills what is left with boxes of the sizes that the
# kit's fill rules allow, each aligned to the free area it lies in:
#
#   metal (Metal1 to Metal5), Process specification section 5.18:
#     boxes of 1.0 to 5.0 um (MFil.a1, MFil.a2), 0.42 um from any other
#     fill (MFil.b) and from drawn metal (MFil.c), 0.6 um from metal wider
#     than 10 um (Mn.f), 1.0 um from TRANS (MFil.d); on Metal4 and Metal5
#     1.0 um from the routes, for timing
#   Activ, section 5.6:
#     boxes of 1.0 to 5.0 um (AFil.a1, AFil.a), 0.42 um from any other
#     Activ (AFil.b, AFil.c1), 1.1 um from Cont and GatPoly (AFil.c),
#     1.0 um from NWell and nBuLay edges on both sides (AFil.d), 1.0 um
#     from TRANS (AFil.e), 1.5 um from PWell:block edges (AFil.i), none
#     inside a PWell:block
#
# Like the kit's fill it keeps the fuse keep-out empty, leaves the layers
# that the memories' abstracts obstruct empty over the memories, and keeps
# 1.5 um inside the die edge. Its boxes are cells of one box each, placed in
# the top cell, so that the metal fill is read into the database as the
# kit's is and the Activ fill goes to the GDS as the kit's does.

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input", help="GDS filled by the kit's fill")
parser.add_argument("output")
parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--macro", action="append", default=[],
                    help="macro cell that gets no fill over it on --macro-layers")
parser.add_argument("--macro-layers", default="1 5 8 10 30 50",
                    help="GDS layers that the macros' abstracts obstruct, and the front end")
parser.add_argument("--first", metavar="X0 Y0 X1 Y1",
                    help="fill this box alone, before the kit's fill: for the density window "
                         "that the keep-out takes more than half of")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

started = time.time()
faults = []


def fail(text):
    faults.append(text)


def finish():
    if faults:
        for text in faults[:20]:
            print("FAIL: " + text)
        print(f"fill_gaps FAIL: {len(faults)} faults")
        sys.exit(1)


FILL = 22
EDGE_INSET = 1.5
METAL = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
ACTIV = 1
NAMES = {**METAL, ACTIV: "Activ"}
TRANS = (26, 0)

# Box sizes, largest first; each size fills what the larger ones left.
# Each is tried lying and standing.
SIZES = [(5.0, 5.0), (5.0, 2.5), (5.0, 1.5), (2.5, 2.5), (3.0, 1.0), (1.0, 1.0)]

METAL_SPACE = 0.42        # MFil.b, MFil.c
WIDE_METAL = 10.0         # Mn.f
# On Metal4 and Metal5, which carry the long routes and the clock trees,
# the gap fill keeps 1.0 um from every route outside the south-west window,
# more than the rules ask, so that its coupling on them stays small; there
# the density has room for it.
# On Metal2 and Metal3 the density needs the rules' distance.
ROUTE_WIDTH = 1.0
ROUTE_SPACE = {50: 1.0, 67: 1.0}
WIDE_SPACE = 0.60
TRANS_SPACE = 1.0         # MFil.d, AFil.e
ACTIV_SPACE = 0.42        # AFil.b, AFil.c1
ACTIV_POLY_SPACE = 1.10   # AFil.c
ACTIV_WELL_SPACE = 1.0    # AFil.d
ACTIV_PWB_SPACE = 1.5     # AFil.i

layout = db.Layout()
layout.read(args.input)
if len(layout.top_cells()) != 1:
    fail(f"{args.input} has {len(layout.top_cells())} top cells, not one")
finish()
top = layout.top_cell()
dbu = layout.dbu
die = top.dbbox()
inner = die.enlarged(-EDGE_INSET, -EDGE_INSET)

keepout = db.DBox(*(float(value) for value in args.keepout.split()))
if not die.contains(keepout.p1) or not die.contains(keepout.p2):
    fail(f"the keep-out {args.keepout} does not lie in the die {die}")
macro_layers = [int(layer) for layer in args.macro_layers.split()]
macro_boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name in args.macro]
missing = set(args.macro) - {instance.cell.name for instance in top.each_inst()}
if missing:
    fail(f"no instance of the macros {sorted(missing)} in {args.input}")
first = db.DBox(*(float(value) for value in args.first.split())) if args.first else None
# Ahead of the kit's fill only the metal is filled: the kit's Activ fill
# runs in tiles that read the front end without Activ fill
LAYERS = list(METAL) if first is not None else list(NAMES)
if first is None:
    for layer in NAMES:
        if layout.find_layer(layer, FILL) is None:
            fail(f"no kit fill on {NAMES[layer]} ({layer}/{FILL}): run the kit's fill first")
elif not die.contains(first.p1) or not die.contains(first.p2):
    fail(f"the box {args.first} does not lie in the die {die}")
finish()


def um(value):
    return int(round(value / dbu))


# The die is filled tile by tile: over the whole die the front end's
# shapes, flat, outgrow the machine's memory. Each tile reads the shapes
# within CONTEXT of it, more than the widest spacing and half the wide-metal
# width, and keeps its boxes half the fill spacing inside its edges, so that
# boxes of two tiles stand the fill spacing apart.
# Every edge and box lies on the drawing grid of 5 nm (Process
# specification, section 3.1), so tile edges are rounded to it.
TILE = 400.0
CONTEXT = 12.0
GRID = 0.005
columns = max(1, round(die.width() / TILE))
rows = max(1, round(die.height() / TILE))


def on_grid(value):
    return round(value / GRID) * GRID


tiles = []
for row in range(rows):
    for column in range(columns):
        tiles.append(db.DBox(on_grid(die.left + die.width() * column / columns),
                             on_grid(die.bottom + die.height() * row / rows),
                             on_grid(die.left + die.width() * (column + 1) / columns),
                             on_grid(die.bottom + die.height() * (row + 1) / rows)))


def layer_region(layer, window, datatypes=None):
    """Polygons of a GDS layer touching the window, all datatypes unless named."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and (datatypes is None or info.datatype in datatypes):
            region.insert(db.Region(top.begin_shapes_rec_touching(index, window)))
    region &= db.Region(window)
    region.merge()
    return region


def edge_band(region, distance):
    """Area within distance of the region's outline, on both sides."""
    return region.sized(um(distance)) - region.sized(-um(distance))


def blocked(layer, window):
    """Area in the window where no box of this layer may lie, spacings included."""
    # The keep-out and the memories' outlines, which their abstracts
    # obstruct to the edge, are kept at the fill spacing like any shape
    space = METAL_SPACE if layer in METAL else ACTIV_SPACE
    region = db.Region(keepout.enlarged(space, space).to_itype(dbu))
    if layer in macro_layers:
        for box in macro_boxes:
            region.insert(box.enlarged(space, space).to_itype(dbu))
    region.insert(layer_region(TRANS[0], window, [TRANS[1]]).sized(um(TRANS_SPACE)))
    if layer in METAL:
        metal = layer_region(layer, window)
        region.insert(metal.sized(um(METAL_SPACE)))
        # The south-west window, which the keep-out takes 55% of, needs the
        # rules' distance on these layers too to reach 25% Metal4
        if layer in ROUTE_SPACE and first is None:
            # Routes and their vias are the shapes under 1 um wide; straps,
            # the memories' pins and fill are wider
            wide_shapes = metal.sized(-um(ROUTE_WIDTH / 2)).sized(um(ROUTE_WIDTH / 2)) & metal
            region.insert((metal - wide_shapes).sized(um(ROUTE_SPACE[layer])))
        wide = metal.sized(-um(WIDE_METAL / 2)).sized(um(WIDE_METAL / 2)) & metal
        region.insert(wide.sized(um(WIDE_SPACE)))
    else:
        region.insert(layer_region(ACTIV, window).sized(um(ACTIV_SPACE)))
        # Cont lies in Activ or GatPoly: both grown by the Cont spacing
        # hold it, and the GatPoly spacing
        front = layer_region(5, window) + layer_region(ACTIV, window, [0])
        region.insert(front.sized(um(ACTIV_POLY_SPACE)))
        wells = layer_region(31, window, [0]) + layer_region(32, window, [0])
        wells.merge()
        region.insert(edge_band(wells, ACTIV_WELL_SPACE))
        pwell_block = layer_region(46, window, [21])
        region.insert(pwell_block.sized(um(ACTIV_PWB_SPACE)))
    region.merge()
    return region


def fill_tile(task):
    """Boxes of one layer in one tile as (width, height, x, y) in database units."""
    layer, number = task
    begun = time.time()
    tile = tiles[number]
    space = um(METAL_SPACE if layer in METAL else ACTIV_SPACE)
    window = tile.enlarged(CONTEXT, CONTEXT).to_itype(dbu)
    owned = tile & inner
    if first is not None:
        owned &= first
    if owned.empty() or owned.width() < 2 * space * dbu or owned.height() < 2 * space * dbu:
        return layer, [], time.time() - begun
    owned = owned.to_itype(dbu).enlarged(-(space // 2), -(space // 2))
    area = db.Region(owned) - blocked(layer, window)
    # A box lies wholly in the free area; each size's pattern keeps the
    # fill spacing between its boxes, and what a size leaves for the next
    # is the free area less its boxes grown by that spacing
    work = db.Layout()
    work.dbu = dbu
    cell = work.create_cell("fill")
    boxes = []
    # The pattern keeps its spacing within one alignment, but where it aligns
    # a polygon's parts apart two boxes can come closer: a box is kept only
    # if it stands the fill spacing clear of every box kept before it
    bucket = um(6.0)
    grid = {}

    def keep(box):
        w, h, x, y = box
        cells = [(bx, by) for bx in range((x - space) // bucket, (x + w + space) // bucket + 1)
                 for by in range((y - space) // bucket, (y + h + space) // bucket + 1)]
        for key in cells:
            for ow, oh, ox, oy in grid.get(key, ()):
                if x - space < ox + ow and ox < x + w + space and y - space < oy + oh and oy < y + h + space:
                    return
        for key in cells:
            grid.setdefault(key, []).append(box)
        boxes.append(box)
    for width, height in SIZES:
        for w, h in sorted({(width, height), (height, width)}, reverse=True):
            if area.is_empty():
                break
            size = work.create_cell(f"box_{w}_{h}")
            left = db.Region()
            unfilled = db.Region()
            cell.fill_region(area, size.cell_index(), db.Box(0, 0, um(w), um(h)),
                             db.Vector(um(w) + space, 0), db.Vector(0, um(h) + space),
                             None, left, db.Vector(space, space), unfilled)
            for instance in cell.each_inst():
                for trans in instance.cell_inst.each_trans():
                    keep((um(w), um(h), trans.disp.x, trans.disp.y))
            cell.clear_insts()
            # The pattern returns the part of a polygon that it filled in
            # part, and the polygons where no box fitted, apart
            area = left + unfilled
    return layer, boxes, time.time() - begun


def check_layer(layer):
    """Faults of one layer's fill, read in hierarchical mode, since flat the
    cells' own shapes take minutes a layer."""
    name = NAMES[layer]
    found = []
    index = layout.find_layer(layer, FILL)
    if index is None:
        return [] if layer not in LAYERS else [f"no {name} fill ({layer}/{FILL}) after the fill"]
    store = db.DeepShapeStore()
    fill = db.Region(top.begin_shapes_rec(index), store)
    if not (fill & db.Region(keepout.to_itype(dbu))).is_empty():
        found.append(f"{name} fill ({layer}/{FILL}) lies in the keep-out")
    if layer in macro_layers:
        for box in macro_boxes:
            if not (fill & db.Region(box.to_itype(dbu))).is_empty():
                found.append(f"{name} fill ({layer}/{FILL}) lies over the macro at {box}")
    offgrid = fill.grid_check(um(GRID), um(GRID))
    if not offgrid.is_empty():
        found.append(f"{name} fill has {offgrid.count()} corners off the {GRID * 1000:g} nm grid, such as "
                     f"{list(offgrid.each())[0].first.bbox().to_dtype(dbu)}")
    wide = fill.with_bbox_max(um(5.0) + 1, None)
    if not wide.is_empty():
        found.append(f"{name} fill has {wide.count()} boxes over 5 um, such as {list(wide.each())[0].bbox().to_dtype(dbu)}")
    narrow = fill.width_check(um(1.0))
    if not narrow.is_empty():
        found.append(f"{name} fill has {narrow.count()} places under 1 um wide")
    space = um(METAL_SPACE if layer in METAL else ACTIV_SPACE)
    close = fill.space_check(space)
    if not close.is_empty():
        found.append(f"{name} fill has {close.count()} places closer than {space * dbu} um to other fill, "
                     f"such as {list(close.each())[0].first.bbox().to_dtype(dbu)}")
    drawn = None
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer == layer and info.datatype != FILL:
            shapes = db.Region(top.begin_shapes_rec(info_index), store)
            drawn = shapes if drawn is None else drawn + shapes
    near = drawn.separation_check(fill, space) if drawn is not None else db.Region()
    if not near.is_empty():
        found.append(f"{name} fill has {near.count()} places closer than {space * dbu} um to drawn "
                     f"{name}, such as {list(near.each())[0].first.bbox().to_dtype(dbu)}")
    return found


if __name__ == "__main__":
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        parts = pool.map(fill_tile, [(layer, number) for layer in LAYERS for number in range(len(tiles))],
                         chunksize=1)
    results = []
    for layer in LAYERS:
        mine = [part for part in parts if part[0] == layer]
        results.append((layer, [box for part in mine for box in part[1]], sum(part[2] for part in mine)))

    cells = {}
    print(f"{'layer':8s} {'boxes':>8s} {'um2':>12s} {'seconds':>8s}")
    for layer, boxes, seconds in results:
        target = layout.layer(layer, FILL)
        area = 0
        for w, h, x, y in boxes:
            key = (layer, w, h)
            if key not in cells:
                # A cell of the same box made by an earlier run is used again
                name = f"fws_fill_{NAMES[layer]}_{w}x{h}"
                cell = layout.cell(name) or layout.create_cell(name)
                if cell.is_empty():
                    cell.shapes(target).insert(db.Box(0, 0, w, h))
                elif cell.bbox() != db.Box(0, 0, w, h) or cell.shapes(target).size() != 1:
                    fail(f"the input's cell {name} is not one {NAMES[layer]} box of {w} x {h}")
                    finish()
                cells[key] = cell.cell_index()
            top.insert(db.CellInstArray(cells[key], db.Trans(db.Vector(x, y))))
            area += w * h
        print(f"{NAMES[layer]:8s} {len(boxes):8d} {area * dbu * dbu:12.0f} {seconds:8.0f}")
        if not boxes and first is None:
            fail(f"no gap fill on {NAMES[layer]}")
    if first is not None and not any(boxes for _, boxes, _ in results):
        fail(f"no fill at all in {args.first}")
    finish()
    # ------------------------------------------------------------------------
    # Checks of the filled layout, a layer a job: no fill box in the
    # keep-out or over a memory on its obstructed layers, none over 5 um or
    # under 1 um wide, none closer than the fill spacing to other fill or to
    # a drawn shape of its layer
    # ------------------------------------------------------------------------

    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(NAMES))) as pool:
        for found in pool.map(check_layer, LAYERS):
            faults.extend(found)
    finish()
    layout.write(args.output)
    finish()
    total = sum(len(boxes) for _, boxes, _ in results)
    where = f"in {args.first} ahead of the kit's fill" if first is not None else "in the kit fill's gaps"
    print(f"fill_gaps PASS: {total} boxes {where} on {len(LAYERS)} layers, none in the "
          f"keep-out ({args.keepout}), {time.time() - started:.0f} s")
