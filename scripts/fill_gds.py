# ============================================================================
# fill_gds.py   Kit fill of the block's GDS, keep-out left empty
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--macro", action="append", default=[],
                    help="macro cell that gets no fill over it on --macro-layers")
parser.add_argument("--macro-layers", default="1 5 8 10 30 50",
                    help="GDS layers that the macros' abstracts obstruct, and the front end")
parser.add_argument("--work", required=True, help="folder for the scratch copies and logs")
parser.add_argument("--jobs", type=int, default=3, help="kit fill runs at once")
parser.add_argument("--tile", type=float, default=600.0, help="Activ and GatPoly tile in um")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one kit fill run")
args = parser.parse_args()

started = time.time()
faults = []


def fail(text):
    faults.append(text)
    print("FAIL: " + text, flush=True)


def finish():
    if faults:
        print(f"fill_gds FAIL: {len(faults)} faults in {args.output}")
        sys.exit(1)


# ----------------------------------------------------------------------------
# Kit scripts
# ----------------------------------------------------------------------------

kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
filler = os.path.join(kit, "tech", "scripts", "filler.py")
density_deck = os.path.join(kit, "tech", "drc", "rule_decks", "density.drc")
for path in (filler, density_deck):
    if not os.path.isfile(path):
        fail(f"kit file {path} not found (PDK_ROOT={os.environ.get('PDK_ROOT')})")
finish()

# Every layer whose filler (datatype 22) the density rules count must get fill
with open(density_deck) as stream:
    density_layers = sorted({int(layer) for layer in
                             re.findall(r"get_polygons\((\d+),\s*22\)", stream.read())})
if not density_layers:
    fail(f"no filler layers read from {density_deck}")
finish()

LAYER_NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3",
               50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FRONT_END = [(1, 0), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21),
             (14, 0), (26, 0), (28, 0), (31, 0), (46, 21)]
EDGE_SEAL = (39, 0)
NO_FILL = 23

# The macros fill only inside an EdgeSeal ring. The scratch ring's hole is
# the die less 1.5 um, half the TopMetal fill spacing, so that two filled
# blocks may abut.
EDGE_INSET = 1.5

# Each tile's ring lies this far outside the tile, further than a fill
# pitch, and the shapes reach beyond it by more than the widest exclusion
# (1.5 um around PWell blocks), so the fill that a tile keeps is the fill
# that one run over the whole die would make.
TILE_MARGIN = 10.0
TILE_CONTEXT = 5.0

os.makedirs(args.work, exist_ok=True)
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)

# ----------------------------------------------------------------------------
# Block and scratch copy
# ----------------------------------------------------------------------------

block = db.Layout()
block.read(args.input)
if len(block.top_cells()) != 1:
    fail(f"{args.input} has {len(block.top_cells())} top cells, not one")
finish()
top = block.top_cell()
dbu = block.dbu
die = top.dbbox()
inner = die.enlarged(-EDGE_INSET, -EDGE_INSET)

keep_x0, keep_y0, keep_x1, keep_y1 = (float(value) for value in args.keepout.split())
keepout = db.DBox(keep_x0, keep_y0, keep_x1, keep_y1)
if not die.contains(keepout.p1) or not die.contains(keepout.p2):
    fail(f"the keep-out {args.keepout} does not lie in the die {die}")

# The scratch layers are taken out of the output by starting from the
# input, so the input must not carry them
for spec in [EDGE_SEAL] + [(layer, NO_FILL) for layer in density_layers]:
    index = block.find_layer(*spec)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        fail(f"the input already has shapes on {spec[0]}/{spec[1]}")
finish()


# The memories' abstracts obstruct Metal1 to Metal4 over the whole macro,
# and the router's check counts fill there as a short, so those layers and
# the front end get no fill over a macro
macro_layers = [int(layer) for layer in args.macro_layers.split()]
macro_boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name in args.macro]
missing = set(args.macro) - {instance.cell.name for instance in top.each_inst()}
if missing:
    fail(f"no instance of the macros {sorted(missing)} in {args.input}")
finish()


def macro_markers():
    return [(layer, NO_FILL) for layer in density_layers if layer in macro_layers]


def ring(box):
    return db.Region(box.enlarged(2.0, 2.0).to_itype(dbu)) - db.Region(box.to_itype(dbu))


def marker_layers():
    return [(layer, NO_FILL) for layer in density_layers]


# Full die for the metal layers
framed = os.path.join(args.work, "framed.gds")
top.shapes(block.layer(*EDGE_SEAL)).insert(ring(inner))
for spec in marker_layers():
    top.shapes(block.layer(*spec)).insert(keepout.to_itype(dbu))
for spec in macro_markers():
    for box in macro_boxes:
        top.shapes(block.layer(*spec)).insert(box.to_itype(dbu))
block.write(framed)
for spec in [EDGE_SEAL] + marker_layers():
    top.shapes(block.layer(*spec)).clear()

# ----------------------------------------------------------------------------
# Kit fill runs
# ----------------------------------------------------------------------------

# One job is the metal and top metal fill over the whole die. Activ and
# GatPoly are filled tile by tile: their macro works flat, and over the
# whole die its copies of 13 million contacts and 7 million Activ shapes
# outgrow the machine's memory.
columns = math.ceil(die.width() / args.tile)
rows = math.ceil(die.height() / args.tile)
tiles = []
for row in range(rows):
    for column in range(columns):
        x0 = die.left + die.width() * column / columns
        y0 = die.bottom + die.height() * row / rows
        x1 = die.left + die.width() * (column + 1) / columns
        y1 = die.bottom + die.height() * (row + 1) / rows
        tiles.append(db.DBox(x0, y0, x1, y1))


def write_tile(number, tile):
    hole = tile.enlarged(TILE_MARGIN, TILE_MARGIN) & inner
    context = hole.enlarged(TILE_CONTEXT, TILE_CONTEXT).to_itype(dbu)
    part = db.Layout()
    part.dbu = dbu
    cell = part.create_cell(top.name)
    for spec in FRONT_END:
        index = block.find_layer(*spec)
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, context)) & db.Region(context)
        cell.shapes(part.layer(*spec)).insert(shapes)
    cell.shapes(part.layer(*EDGE_SEAL)).insert(ring(hole))
    clipped = keepout & hole.enlarged(TILE_CONTEXT, TILE_CONTEXT)
    if not clipped.empty():
        for spec in marker_layers():
            cell.shapes(part.layer(*spec)).insert(clipped.to_itype(dbu))
    for box in macro_boxes:
        clipped = box & hole.enlarged(TILE_CONTEXT, TILE_CONTEXT)
        if not clipped.empty():
            for spec in macro_markers():
                cell.shapes(part.layer(*spec)).insert(clipped.to_itype(dbu))
    path = os.path.join(args.work, f"tile_{number:03d}.gds")
    part.write(path)
    return path


def command(source, result, skipped):
    options = []
    for name in skipped:
        options += ["-rd", name]
    return ["klayout", "-n", "sg13g2", "-zz", "-r", filler,
            "-rd", f"output_file={result}"] + options + [source]


jobs = [("metal", framed, os.path.join(args.work, "metal.gds"), ["no_activ"], None)]
for number, tile in enumerate(tiles):
    jobs.append((f"tile_{number:03d}", None, os.path.join(args.work, f"tile_{number:03d}_fill.gds"),
                 ["no_metal", "no_topmetal"], (number, tile)))

running = []
finished = {}
waiting = list(jobs)
while waiting or running:
    while waiting and len(running) < args.jobs:
        name, source, result, skipped, part = waiting.pop(0)
        if part is not None:
            source = write_tile(*part)
        if os.path.exists(result):
            os.remove(result)
        log = open(os.path.join(args.work, name + ".log"), "w")
        # The kit's cell library writes and then deletes one file of a fixed
        # name in the temporary folder, which jobs side by side raced for
        scratch = os.path.join(os.path.abspath(args.work), name + ".tmp")
        os.makedirs(scratch, exist_ok=True)
        process = subprocess.Popen(command(source, result, skipped), env=dict(environment, TMPDIR=scratch),
                                   stdout=log, stderr=subprocess.STDOUT)
        running.append((name, result, part, process, log, time.time()))
    time.sleep(1)
    for entry in list(running):
        name, result, part, process, log, begun = entry
        elapsed = time.time() - begun
        if process.poll() is None and elapsed < args.timeout:
            continue
        if process.poll() is None:
            process.kill()
            process.wait()
            fail(f"kit fill {name} timed out after {args.timeout} s")
        running.remove(entry)
        log.close()
        with open(log.name) as stream:
            errors = [line.strip() for line in stream if line.startswith("ERROR")]
        if process.returncode != 0 or errors or not os.path.isfile(result):
            fail(f"kit fill {name} failed (exit {process.returncode}): "
                 f"{errors[0] if errors else 'no output'}, see {log.name}")
        finished[name] = (result, part, elapsed)
        print(f"kit fill {name}: {elapsed:.0f} s", flush=True)
finish()

metal_time = finished["metal"][2]
tile_times = [finished[name][2] for name in finished if name.startswith("tile_")]
print(f"metal and top metal over the die: {metal_time:.0f} s; Activ and GatPoly in "
      f"{len(tile_times)} tiles: {sum(tile_times):.0f} s together, longest {max(tile_times):.0f} s")

# ----------------------------------------------------------------------------
# Fill into the block's top cell
# ----------------------------------------------------------------------------

design_cells = {cell.name for cell in block.each_cell()}
fill_cells = {}


def fill_cell(source_layout, source_cell):
    if source_cell.name not in fill_cells:
        if source_cell.name in design_cells:
            fail(f"fill cell {source_cell.name} has the name of a design cell")
        target = block.create_cell(source_cell.name)
        for index in source_layout.layer_indexes():
            target.shapes(block.layer(source_layout.get_info(index))).insert(source_cell.shapes(index))
        fill_cells[source_cell.name] = target.cell_index()
    return fill_cells[source_cell.name]


def is_fill(source_cell):
    return source_cell.name not in design_cells and source_cell.child_cells() == 0


for name, (result, part, elapsed) in sorted(finished.items()):
    filled = db.Layout()
    filled.read(result)
    filled_top = filled.top_cells()
    filled_top = [cell for cell in filled_top if cell.name == top.name]
    if not filled_top:
        fail(f"{result} has no top cell {top.name}")
        continue
    # A tile keeps the fill whose origin lies in it, each lower and left edge
    # included, so that no instance is placed twice
    owned = part[1].to_itype(dbu) if part else None
    for instance in filled_top[0].each_inst():
        if not is_fill(instance.cell):
            continue
        target = fill_cell(filled, instance.cell)
        if owned is None:
            array = instance.cell_inst.dup()
            array.cell_index = target
            top.insert(array)
            continue
        for trans in instance.cell_inst.each_trans():
            origin = trans.disp
            if owned.left <= origin.x < owned.right and owned.bottom <= origin.y < owned.top:
                top.insert(db.CellInstArray(target, trans))
finish()

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
block.write(args.output)

# ----------------------------------------------------------------------------
# Checks of the written GDS
# ----------------------------------------------------------------------------

result = db.Layout()
result.read(args.output)
result_tops = [cell for cell in result.top_cells()]
if len(result_tops) != 1 or result_tops[0].name != top.name:
    fail(f"{args.output} has top cells {[cell.name for cell in result_tops]}, not {top.name} alone")
finish()
result_top = result_tops[0]
square = keepout.to_itype(result.dbu)

print(f"{'layer':10s} {'fill shapes':>12s} {'fill um2':>12s}")
for layer in density_layers:
    name = LAYER_NAMES.get(layer, str(layer))
    index = result.find_layer(layer, 22)
    count = 0
    area = 0
    if index is not None:
        shapes = result_top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            area += shapes.shape().bbox().transformed(shapes.trans()).area()
            shapes.next()
        inside = db.Region(result_top.begin_shapes_rec_overlapping(index, square)) & db.Region(square)
        if not inside.is_empty():
            box = inside.bbox().to_dtype(result.dbu)
            fail(f"{name} fill ({layer}/22) has {inside.count()} shapes in the keep-out "
                 f"within ({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g})")
        if layer in macro_layers:
            for box in macro_boxes:
                over = db.Region(result_top.begin_shapes_rec_overlapping(index, box.to_itype(result.dbu)))
                over &= db.Region(box.to_itype(result.dbu))
                if not over.is_empty():
                    fail(f"{name} fill ({layer}/22) has {over.count()} shapes over the macro at {box}")
    print(f"{name:10s} {count:12d} {area * result.dbu ** 2:12.0f}")
    if count == 0:
        fail(f"no fill on {name} ({layer}/22), which the density rules cover")

for spec in [EDGE_SEAL] + marker_layers():
    index = result.find_layer(*spec)
    if index is not None and not result_top.begin_shapes_rec(index).at_end():
        fail(f"the scratch layer {spec[0]}/{spec[1]} is left in {args.output}")
finish()

print(f"fill_gds PASS: {len(density_layers)} layers filled by the kit's macros, none in the keep-out "
      f"({args.keepout}), {len(fill_cells)} fill cells in {top.name}, {time.time() - started:.0f} s")
