# ============================================================================
# handoff_keepout.py   Fuse keep-out in the abstract and the GDS
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--layers", required=True, help="layers that must carry obstructions")
parser.add_argument("--macro", default="fws_top")
parser.add_argument("--gds", help="GDS of the block, checked as well")
parser.add_argument("--layer-names", help="KLayout layer properties of the kit")
args = parser.parse_args()

keep_x0, keep_y0, keep_x1, keep_y1 = (float(value) for value in args.keepout.split())
required_layers = args.layers.split()

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


# ----------------------------------------------------------------------------
# Shapes of the abstract
# ----------------------------------------------------------------------------

# Each shape is (owner, layer, x0, y0, x1, y1); a polygon counts by its
# bounding box, which can only add to what the check sees
shapes = []
size = None
in_macro = False
owner = None
layer = None
pending = []

# Block lines (MACRO, PIN, PORT, OBS, END) carry no semicolon, and only a
# shape may run over several lines
with open(args.lef) as stream:
    for line in stream:
        words = line.replace(";", " ; ").split()
        if pending or (words and words[0] in ("RECT", "POLYGON") and ";" not in words):
            pending.extend(words)
            if ";" not in words:
                continue
            words, pending = pending, []
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == args.macro
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            owner = "pin " + words[1]
        elif keyword == "OBS":
            owner = "obstruction"
        elif keyword == "END" and len(words) > 1 and words[1] == args.macro:
            in_macro = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            points = words[3:] if words[1] == "MASK" else words[1:]
            numbers = [float(word) for word in points if word != ";"]
            xs = numbers[0::2]
            ys = numbers[1::2]
            shapes.append((owner, layer, min(xs), min(ys), max(xs), max(ys)))

if size is None:
    fault(f"no macro {args.macro} with a SIZE in {args.lef}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if not (0 <= keep_x0 < keep_x1 <= size[0] and 0 <= keep_y0 < keep_y1 <= size[1]):
    fault(f"the keep-out {args.keepout} does not lie in the outline {size[0]} x {size[1]}")

# Shapes may touch the keep-out's edges, never reach inside
inside = [shape for shape in shapes
          if shape[2] < keep_x1 and keep_x0 < shape[4] and shape[3] < keep_y1 and keep_y0 < shape[5]]
for owner, layer, x0, y0, x1, y1 in inside[:20]:
    fault(f"{owner} on {layer} at ({x0:g} {y0:g}) ({x1:g} {y1:g}) lies in the keep-out")
if len(inside) > 20:
    fault(f"{len(inside) - 20} more shapes lie in the keep-out")

obstructed = {shape[1] for shape in shapes if shape[0] == "obstruction"}
for layer in required_layers:
    if layer not in obstructed:
        fault(f"no obstruction on {layer}")

pins = {shape[0] for shape in shapes if shape[0].startswith("pin ")}
if not pins:
    fault("the abstract has no pin shapes")

# ----------------------------------------------------------------------------
# Shapes of the GDS
# ----------------------------------------------------------------------------

# Every layer counts, implants and wells included. The prBoundary outline
# spans the whole die, as the abstract's SIZE does, and is not a shape of
# the layout.
gds_layers = 0
if args.gds:
    import xml.etree.ElementTree as ElementTree

    import klayout.db as db

    names = {}
    if args.layer_names:
        for entry in ElementTree.parse(args.layer_names).iter("properties"):
            source = (entry.findtext("source") or "").split("@")[0].strip()
            if source:
                names.setdefault(source, entry.findtext("name") or source)

    layout = db.Layout()
    layout.read(args.gds)
    cells = [cell for cell in layout.top_cells() if cell.name == args.macro]
    if not cells:
        fault(f"no top cell {args.macro} in {args.gds}")
    else:
        top = cells[0]
        square = db.DBox(keep_x0, keep_y0, keep_x1, keep_y1).to_itype(layout.dbu)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            source = f"{info.layer}/{info.datatype}"
            name = names.get(source, source)
            if name.startswith("prBoundary"):
                continue
            gds_layers += 1
            found = db.Region(top.begin_shapes_rec_overlapping(index, square)) & db.Region(square)
            found.merge()
            if found.is_empty():
                continue
            box = found.bbox().to_dtype(layout.dbu)
            depth = min(keep_x1 - box.left, keep_y1 - box.bottom)
            text = (f"GDS layer {name} ({source}) has {found.count()} shapes in the keep-out "
                    f"within ({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g}), "
                    f"up to {depth:.2f} um from its inner edges")
            fault(text)

if faults:
    print(f"handoff_keepout FAIL: {len(faults)} faults, keep-out ({keep_x0:g} {keep_y0:g}) ({keep_x1:g} {keep_y1:g})")
    sys.exit(1)

pin_shapes = sum(1 for shape in shapes if shape[0] != "obstruction")
checked = f" and shapes on {gds_layers} GDS layers" if args.gds else ""
print(f"handoff_keepout PASS: {pin_shapes} pin shapes of {len(pins)} pins, "
      f"{len(shapes) - pin_shapes} obstructions on {len(obstructed)} layers{checked}, "
      f"none in the keep-out ({keep_x0:g} {keep_y0:g}) ({keep_x1:g} {keep_y1:g})")
