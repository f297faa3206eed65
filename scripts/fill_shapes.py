# ============================================================================
# fill_shapes.py   Metal fill of a filled GDS as boxes in um
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--keepout", required=True, help="x0 y0 x1 y1 in um")
args = parser.parse_args()

# Fill (datatype 22) of the routing layers; Activ and GatPoly fill has no
# layer in the technology LEF and stays in the GDS alone
ROUTING_FILL = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                126: "TopMetal1", 134: "TopMetal2"}

layout = db.Layout()
layout.read(args.gds)
if len(layout.top_cells()) != 1:
    print(f"fill_shapes FAIL: {args.gds} has {len(layout.top_cells())} top cells, not one")
    sys.exit(1)
top = layout.top_cell()
keep_x0, keep_y0, keep_x1, keep_y1 = (float(value) / layout.dbu for value in args.keepout.split())

counts = {}
faults = []
with open(args.output, "w") as stream:
    for layer, name in ROUTING_FILL.items():
        index = layout.find_layer(layer, 22)
        counts[name] = 0
        if index is None:
            faults.append(f"no {name} fill ({layer}/22)")
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                faults.append(f"{name} fill shape {shape} is not a box")
            box = shape.bbox().transformed(shapes.trans())
            if box.left < keep_x1 and keep_x0 < box.right and box.bottom < keep_y1 and keep_y0 < box.top:
                faults.append(f"{name} fill at {box} lies in the keep-out")
            um = box.to_dtype(layout.dbu)
            stream.write(f"{name} {um.left:.3f} {um.bottom:.3f} {um.right:.3f} {um.top:.3f}\n")
            counts[name] += 1
            shapes.next()
        if counts[name] == 0:
            faults.append(f"no {name} fill ({layer}/22)")

for text in faults[:20]:
    print("FAIL: " + text)
summary = ", ".join(f"{name} {count}" for name, count in counts.items())
if faults:
    print(f"fill_shapes FAIL: {len(faults)} faults; {summary}")
    sys.exit(1)
print(f"fill_shapes PASS: {sum(counts.values())} boxes in {args.output} ({summary}), "
      f"in um")
